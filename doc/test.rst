Test of dmd_engine
==================

`dmd_engine` has two test structures. A memory BIST controller (`u_bist`)
runs March C- on all 22 SRAM macros at the core clock through a collar in
each SRAM wrapper, and it is started and read over the configuration ring.
Every flop of the core except the four reset synchronizer flops is a scan
flop on one of 16 scan chains, shifted from the south-edge test pins at
10 ns. Two generated files go with this document:

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - `doc/test/dmd_engine_scan_chains.txt`
     - the scan cells of every chain in order from `scan_in` to `scan_out`, with instance, clock and inversion, and the lockup latch
   * - `doc/test/dmd_engine_bist_map.txt`
     - every macro with its BIST result bit, depth, width and collar flop

Both are written by `scripts/write_test_files.tcl` from a database of the
flow (see "Writing the test files" below). The committed files and the
chain figures in this document come from release 1.2, the final database
of run release-1.2.3's ECO (`eco/6_final.odb`, tag `v1.2`), which is the
signed-off layout (run record release-1.2.3). Release 1.1's files are in
its commit (2e4794b) and release 1.0's in its own (c63886e). Any later
layout must write them again before patterns are made from it.

Memory BIST
-----------

Modes and clocks
~~~~~~~~~~~~~~~~

BIST runs in the `bist` mode of the constraints (`constraints/bist.sdc`):
`test_mode` and `scan_enable` at 0, `clk` at 900 MHz and `ring_clk` at
100 MHz, as in operation. The collar select is a register of `u_bist`, so
BIST needs no test pin.

Starting BIST
~~~~~~~~~~~~~

You start BIST by writing core register CONTROL with bit 2 set. The core
registers are reached through the ring registers CORE_WADDR, CORE_WDATA,
CORE_READ and CORE_RDATA, as the interface specification describes. The
ring words below are for the engine at hop count 0. For engine `n` of a
ring, put `n` in bits 29:24. Leave 4 ring cycles between two requests to
one engine.

.. list-table:: Ring sequence for one BIST run
   :header-rows: 1

   * - Step
     - Ring word
     - Meaning
   * - 1
     - `0x4003_0000`
     - write CORE_WADDR = 0x00 (CONTROL)
   * - 2
     - `0x4004_0004`
     - write CORE_WDATA = 0x0004, which starts BIST with `run` = 0
   * - 3
     - `0x4001_0002`
     - write CORE_READ = 0x02, a read of STATUS
   * - 4
     - `0x8000_0000`
     - read RING_STATUS until bit 1 (read data valid) is 1 and bit 0 (busy) is 0
   * - 5
     - `0x8002_0000`
     - read CORE_RDATA, and repeat from step 3 until STATUS bit 4 (BIST done) is 1
   * - 6
     - `0x4001_0004`, `0x4001_0005`
     - read BIST_FAIL, low and high word, each as in steps 3 to 5

Write the start with `run` at 0, as in step 2. Start BIST only while the
engine is idle (STATUS bit 6) and its outbound messages have been taken by
the router. The march itself does not stop the mesh port's output, but the
clear at its end empties the output queue, so a message still waiting then
is lost and `mesh_out_valid` falls without a transfer. `mesh_in_ready` is
held low from the start of BIST until the core has been initialised again.
A start while BIST runs is ignored.

March sequence
~~~~~~~~~~~~~~

The controller runs March C- with a solid background: every bit of a word
is written with the same value, and a read compares every bit of the word
with that value. One operation is issued in every `clk` cycle, on all 22
macros at once.

.. list-table:: March C- as run
   :header-rows: 1

   * - Element
     - Addresses
     - Operations
     - Operation numbers
   * - 0
     - 0 to 255
     - write 0
     - 0 to 255
   * - 1
     - 0 to 255
     - read 0, write 1
     - 256 to 767
   * - 2
     - 0 to 255
     - read 1, write 0
     - 768 to 1,279
   * - 3
     - 255 to 0
     - read 0, write 1
     - 1,280 to 1,791
   * - 4
     - 255 to 0
     - read 1, write 0
     - 1,792 to 2,303
   * - 5
     - 0 to 255
     - read 0
     - 2,304 to 2,559

The address runs over 256 words for every macro. The 32-word queue
register files take only addresses 0 to 31, and their collars drop the
operations on the other addresses, so those macros see the same march over
their own words with idle cycles between the elements.

The march issues 10 operations per address, 2,560 in all, one on each
`clk` edge after the edge that takes the start. Three more edges take the
last read through the macro, the collar compare and the controller's fail
register, and one loads the result, so `done` is set 2,564 `clk` cycles
after the start edge. At 900 MHz that is 2.85 us. The clear of the core
takes effect at the edge that sets `done`, and the core then initialises
its cell and time words again, which takes another 256 cycles before
STATUS bit 0 (init done) returns.

These counts were checked in the testbench's `bist` run (`+test=bist`,
RTL simulation in Verilator) with a monitor on `u_bist` beside the
testbench: the collars saw 2,560 accesses, `done` rose 2,564 edges after
the start edge, and init done 256 edges after that. The run itself
reports 2,778 cycles from the end of its ring write to the STATUS read
that found BIST done. The difference is the ring crossing of the start
and the polling over the 10 ns ring.

Results
~~~~~~~

.. list-table:: BIST status
   :header-rows: 1

   * - Register
     - Bit
     - Meaning
   * - STATUS (0x02)
     - 3
     - BIST running
   * -
     - 4
     - BIST done, set when the march ends
   * -
     - 5
     - BIST pass: done and no fail bit set
   * - BIST_FAIL (0x04)
     - 15:0
     - fail bits of macros 0 to 15
   * - BIST_FAIL (0x05)
     - 5:0
     - fail bits of macros 16 to 21

A fail bit is 1 when at least one read of its macro returned a word that
differed from the expected value in any bit. The bits are cleared at the
start of a run and by a core reset. They and the done and pass bits are
kept through the core's initialisation after BIST, until the next start
or core reset. Once the core is initialised again, STATUS bits 0, 4 and 5
read 1 after a passing run, and bit 5 reads 0 after a failing one.

.. list-table:: BIST result bits
   :header-rows: 1

   * - Bit
     - Macro instance
     - Cell
     - Use
   * - 0
     - `u_store.u_state0.u_macro`
     - `fakeram_256x128`
     - particle state, bank 0
   * - 1
     - `u_store.u_state1.u_macro`
     - `fakeram_256x128`
     - particle state, bank 1
   * - 2
     - `u_store.u_time0.u_macro`
     - `fakeram7_256x32`
     - particle time, bank 0
   * - 3
     - `u_store.u_time1.u_macro`
     - `fakeram7_256x32`
     - particle time, bank 1
   * - 4
     - `u_store.u_cells0.u_macro`
     - `fakeram7_256x34`
     - cell lists, bank 0
   * - 5
     - `u_store.u_cells1.u_macro`
     - `fakeram7_256x34`
     - cell lists, bank 1
   * - 6 + k
     - `u_queue.node[k].u_node.u_sram.u_macro`
     - `fakeregfile_32x46`
     - queue node k, k = 0 to 15

The generator finds this order in the database itself. It follows each
result flop `u_bist.fail_flags[k]` back to `u_bist.fail_q[k]` and from
there to the one collar flop that feeds it, and it fails when the trace is
not one to one.

Finding the failing address
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The controller keeps one sticky fail bit per macro and no address. To find
where a macro fails, repeat BIST on a tester that controls `clk`, stop the
clock after a chosen number of edges, set `test_mode` and `scan_enable` to
1 and unload the chains. The collar's flag is the flop `bist_fail` of the
macro's wrapper, and its chain and position are in the BIST map. Counting
the edge that takes the start as edge 0, operation i of the march (its
number in the table above) reaches the macros at edge i + 2 and sets a
failing macro's flag at edge i + 3. The first stop at which the flag is
set gives the first failing read. In the elements of two operations the
read comes first, and the address moves by one every two operations.

The flag's timing was checked in RTL simulation of the testbench's
`bist_fault` run, with the model's stuck-at-0 bit placed in word 5 and
then in word 200 of the cell-list macros
(`+sram_fault=fakeram7_256x34 +sram_fault_address=N`). The flag of
`u_store.u_cells0` was set at edges 781 and 1,171, which are reads 778 and
1,168, the read 1 of element 2 at addresses 5 and 200. Stopping the clock
and unloading the flags through the chains has not been simulated.

Collars
~~~~~~~

Each SRAM wrapper (`sram_state`, `sram_time`, `sram_cells`, `sram_queue`)
holds the collar of its macro.

* While the collar select is on, one multiplexer level on each macro input
  (enable, write enable, address, write data) takes the controller's bus in
  place of the functional one. The read data goes to the functional logic
  unchanged and has no multiplexer.
* The macro's clock gate opens on every BIST access, as it does on a
  functional one. In test mode the gates are open all the time.
* The expected value is registered with the read, and the comparison is
  made on the macro's output in the next cycle. A mismatch sets the
  collar's sticky flag, which the controller registers once more before it
  becomes the result.
* The flags are cleared in the cycle after a start, so a fault that has
  gone away reads clean in the next run without a reset.

Core after BIST
~~~~~~~~~~~~~~~

When the march ends, the controller pulses a clear through the core, which
is then initialised as after a core reset, with the configuration kept.

.. list-table::
   :header-rows: 1

   * - State
     - After BIST
   * - Queue, walk FIFO, pipelines, mesh port queues
     - empty
   * - Particles
     - none (PARTICLES = 0)
   * - Cell words and time words
     - cleared by the initialisation, 256 cycles
   * - State words and queue words
     - 0, as the march left them
   * - ERRORS and the counters
     - 0
   * - CONTROL.run
     - as written with the start (0 in the sequence above)
   * - WINDOW_LOG2, interaction table
     - kept
   * - STATUS bits 4 and 5, BIST_FAIL
     - the result of the run
   * - The ring stage and ring registers
     - unaffected

After BIST you load the particles again with LOAD and HALO_ARRIVE messages.

Scan
----

Ports
~~~~~

.. list-table::
   :header-rows: 1

   * - Port
     - Shift
     - Capture
     - Function
   * - `test_mode`
     - 1
     - 1
     - bypasses the reset synchronizers and opens every clock gate
   * - `scan_enable`
     - 1
     - 0
     - selects the scan input of every scan flop
   * - `scan_in[15:0]`
     - data
     - don't care
     - chain inputs
   * - `scan_out[15:0]`
     - data
     - last cell
     - chain outputs
   * - `clk`, `ring_clk`
     - 10 ns, one source
     - pulsed by the pattern
     - clocks of both domains
   * - `rst_n`, `ring_rst_n`
     - 1
     - 1, or as the pattern drives them
     - reset of each domain, straight to its registers in test mode

Set `test_mode` to 1 before the first shift and keep it there for the whole
test. Every mode holds it by case analysis, so change it only while the
clocks are stopped. In test mode each reset pin drives its domain's
synchronous reset directly, so a 0 on `rst_n` or `ring_rst_n` resets that
domain's registers at the next edge of its clock. Hold both resets at 1
while shifting. A reset does not disturb a shift, because every scan flop
takes its scan input while `scan_enable` is 1, but both must be 1 in a
capture that is not meant to reset. The four reset synchronizer flops
(`u_core_reset` and `u_ring_reset`) have an asynchronous set, are not
scan flops and are bypassed in test mode.

Shift
~~~~~

In shift, `clk` and `ring_clk` come from one tester source at 10 ns and
rise together. The shift constraints (`constraints/shift.sdc`) time the
block for this:

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Period of `clk` and `ring_clk`
     - 10 ns, timed together
   * - `scan_in`, `scan_enable`, `rst_n`: input delay after the rising edge of `clk`
     - 0 to 4 ns
   * - `ring_rst_n`: input delay after the rising edge of `ring_clk`
     - 0 to 4 ns
   * - `scan_out`: output delay before the next rising edge of `clk`
     - 4 ns, 10 fF load
   * - Clock uncertainty, setup and hold
     - 35 ps and 8 ps

Change `scan_in` within 4 ns after a rising edge, and strobe `scan_out` in
the last 4 ns before the next one. The first bit that you apply lands in
the cell at the highest position, next to `scan_out`, once the chain has
shifted its full length. Chains shorter than the longest are padded at
the front of their load. Before the first shift, `scan_out` shows the last cell of
its chain, so the unload of one pattern overlaps the load of the next.

Chains
~~~~~~

The flow swaps every flop for the SDFH scan flop of the same drive and
threshold voltage after the floorplan (`flow/scan_swap.tcl`), and stitches
the chains after global placement (`flow/scan_stitch.tcl`). The flops are
ordered in a serpentine over four vertical stripes of the die and cut into
16 chains of equal length, with the `ring_clk` flops at the head of the
first chain or chains. A chain never ends on a synchronizer's first stage.
Each `scan_in` and `scan_out` has a buffer of its own at its pin.

SDFH has only the inverted output QN, so every scan cell inverts. A chain
with an odd number of inversions, counting its cells and any inverters,
shows at `scan_out` the inverse of the bit that entered at `scan_in`. The
chain file gives each cell's inversion on load and on unload.

In release 1.2 the 16,200 scan flops form these chains. Chain 0 carries
all 127 `ring_clk` flops at its head, and the rest of it and all other
chains are `clk` flops.

.. list-table:: Chains of release 1.2
   :header-rows: 1

   * - Chain
     - Length
     - Positions and clocks
     - End to end
   * - 0
     - 1,012
     - 0 to 126 `ring_clk`, lockup latch, 127 to 1,011 `clk`
     - not inverting
   * - 2, 4, 6, 8, 10, 12, 14
     - 1,012 each
     - `clk`
     - not inverting
   * - 1, 3, 5, 7, 9, 11, 13, 15
     - 1,013 each
     - `clk`
     - inverting

The longest chain sets a load of 1,013 shift cycles, 10.13 us at 10 ns.

Lockup latch
~~~~~~~~~~~~

Where a chain passes from its last `ring_clk` flop to its first `clk` flop,
a DLL latch stands between them, clocked by `ring_clk`. It is transparent
while `ring_clk` is low, so it passes the ring flop's new value in the
second half of the cycle and holds it while `clk` rises. It costs no shift
cycle, and it tolerates up to half a shift period of skew between the two
clock trees in either direction. The latch is named `scan_lockup_<chain>`
and is placed at its ring flop.

In release 1.2 there is one, `scan_lockup_0` (DLLx1), between positions
126 and 127 of chain 0. Repair may size it (release 1.1 had DLLx2), so
read the cell from the chain file.

Capture
~~~~~~~

Set `scan_enable` to 0 for the capture and pulse the clocks. No capture
mode is timed: the shift mode holds `scan_enable` at 1, and the `func` and
`bist` modes treat `clk` and `ring_clk` as asynchronous. So neither the
change of `scan_enable` nor a capture between the two domains is checked.
Give `scan_enable` a full 10 ns cycle to settle before and after the
capture pulse, and either pulse one clock per capture or mask the cells
that capture from the other domain. The SRAM macros are not scanned and
their clocks run in test mode, so treat their read data as unknown in the
pattern generator.

The chain order file
~~~~~~~~~~~~~~~~~~~~

`doc/test/dmd_engine_scan_chains.txt` is plain text. Lines that start with
`#` are comments. The example below is the start and end of chain 0 in the
committed file. Each chain starts with a header line and ends with
`end chain <k>`, and between them one line per scan cell or lockup latch
runs from `scan_in` to `scan_out`.

.. code-block:: text

   chain 0 scan_in scan_in[0] scan_out scan_out[0] length 1012 inverting 0 buffers 75 inverters 0
   # position kind instance cell clock output load_inv unload_inv
   0 flop u_config_ring.in_data_q[17]$_SDFF_PP0_ SDFHx1_ASAP7_75t_L ring_clk QN 1 1
   ...
   123 flop u_config_ring.request_data[1]$_DFFE_PP_ SDFHx1_ASAP7_75t_L ring_clk QN 0 0
   - lockup scan_lockup_0 DLLx2_ASAP7_75t_R ring_clk Q 0 0
   124 flop u_queue.node[0].u_node.carry[0]$_DFFE_PP_ SDFHx1_ASAP7_75t_L clk QN 1 1
   ...
   1011 flop u_queue.node[2].u_node.count[5]$_SDFFE_PP0P_ SDFHx1_ASAP7_75t_L clk QN 0 0
   end chain 0

.. list-table:: Fields of a cell line
   :header-rows: 1

   * - Field
     - Meaning
   * - position
     - 0 next to `scan_in`, and the highest is unloaded first. A lockup latch has `-`, because it takes no shift cycle.
   * - kind
     - `flop` or `lockup`
   * - instance
     - flat instance name as in the netlist, without Verilog escapes
   * - cell
     - library cell
   * - clock
     - the clock port that the cell's clock pin leads back to
   * - output
     - the pin that drives the chain: QN (inverted) for a scan flop, Q for a latch
   * - load_inv
     - 1 when the cell's output after a load is the inverse of the bit applied at `scan_in`
   * - unload_inv
     - 1 when `scan_out` shows the inverse of the cell's output

The header gives the chain's length in shift cycles, whether it inverts
from end to end (`inverting`), and the buffers and inverters that lie on
the chain between its cells.

The BIST map
~~~~~~~~~~~~

`doc/test/dmd_engine_bist_map.txt` has one line per macro with these
fields: the result bit, the core register (0x04 or 0x05) and the bit in
it, the macro instance and its cell, its depth and width (from the
macro's address and data pins), and the collar's fail flop with its chain
and position.

Writing the test files
----------------------

Write the files from the final database of a run with

.. code-block:: sh

   make test-files FROM=build/flow/results/asap7/dmd_engine/base

This reads `$(FROM)/6_final.odb` and writes the two files into `doc/test/`
(`TEST_FILES` names another folder, `TEST_DB` another database of the run,
and `TEST_RUN` the run name written into the files). With `FROM` left at
the flow's own results, make runs the flow to its final stage first. The
committed files were written from run release-1.2.3's ECO results
(`FROM=<that run's build/flow/results/asap7/dmd_engine/eco>`, with
`TEST_RUN=release-1.2.3`).
The log is `build/checks/test_files.log`.

The script walks each chain back from `scan_out[k]` through buffers,
inverters, scan flops (from QN to SI) and DLL lockup latches (from Q to D)
to `scan_in[k]`, and it traces every clock pin and scan enable back to its
port. It stops with a FAIL line and a non-zero exit when

* a chain passes through any other cell, loops, or starts at another port,
* a chain holds no flop, or a scan flop lies on no chain,
* a scan flop's SE does not lead to `scan_enable`, or a clock pin to a port
  without inversion,
* a chain changes clock without a lockup latch, or a latch does not follow
  a flop of its own clock,
* the database does not hold 22 macros and 22 result flops, or a result bit
  does not lead to exactly one collar flop and one macro.

Chain lengths within 10% of each other and the synchronizer rule are
checked by `make chains` and the scan shift simulation, which the
project checks document describes, not here.

The script was seen to fail on a copy of run base's database in which
the SI pin of the flop at position 500 of chain 5 was left open:

.. code-block:: text

   test files: chain  4    987 flops  0 lockup latches    8 buffers    0 inverters  inverting
   test files: FAIL chain 5: u_commit.now[14]$_SDFFE_PP0P_ has no net on SI
   make: *** [Makefile:195: test-files] Error 1

On a second copy, in which the lockup latch of chain 0 was taken out and
its two flops joined, it stopped with `FAIL chain 0 passes from ring_clk to
clk without a lockup latch before u_queue.node[0].u_node.carry[2]$_DFFE_PP_`.
The old files are deleted before the database is read, so a failed run
leaves no chain file behind.

On release 1.2's ECO database (run release-1.2.3), `make chains` gives 16
chains of 1,012 and 1,013 flops and the scan shift check
(`tests/scan/run_scan_shift.sh` on its `6_final.v`) passed, as on
release 1.1's and on release 1.0's (985 and 986); the comparison of every
chain's last cell with
`tests/scan/trace_chains.py` below was made on run base only.

On run base the chain file agrees with the project's own traces:
`scripts/chain_lengths.tcl` gives the same length and inversion for every
chain, and `tests/scan/trace_chains.py` the same lengths, inversions and
last cell of every chain. The scan shift check
(`tests/scan/run_scan_shift.sh` on run base's `3_place.odb`) then shifted
every chain by its traced length and inversion in Icarus and passed.

The inversions of single cells were checked in Icarus on the self-check
netlist of `tests/selfcheck`, which has 16 chains of six flops with
inverters and lockup latches and was placed with a clock tree. After a
random load through `scan_in`, the output of each of the 96 flops and
each `scan_out` matched the chain file that the script's chain part wrote
for it (that netlist has no BIST, so the map part was left out), and all
96 flops mismatched when the expected values were inverted.
