Project checks
==============

`dmd_engine` is signed off by the `signoff` command together with four checks
of the project's own. They cover the scan chains, the state of the outputs
after reset, the threshold-voltage mix and the clock tree, which the command
does not measure. Each check prints its progress, ends with a PASS or FAIL
line and exits non-zero on any failure. A missing input file, a missing tool,
a missing report section, an unparsed line, a crash or a time-out is a
failure.

.. list-table::
   :header-rows: 1

   * - Check
     - Command
     - Limit
   * - Four-state reset
     - `tests/fourstate/run.sh [NETLIST or DB]`
     - no control output unknown after reset
   * - Scan shift
     - `tests/scan/run_scan_shift.sh [NETLIST or DB]`
     - 16 chains, lengths within 10% of the longest, each shifts its traced length
   * - SLVT share
     - `ODB=DB openroad -exit -no_init scripts/vt_share.tcl`
     - at most 35% of the standard cells
   * - Clock tree
     - `ODB=DB SDC=SDC [SPEF=SPEF] [RC_TCL=RC] openroad -exit -no_init scripts/clock_tree_report.tcl`
     - skew within `clk` at most 40 ps at the slow and fast corners; also prints the latency of each unit, macro type and tenth of the die at SS
   * - Hand-off views
     - `make views-check VIEWS=VIEWS [FROM=RESULTS VIEWS_STAGE=STAGE]`
     - abstract, GDS cells and timing models as in the hand-off document, "Checking the views"
   * - Drop map
     - `python3 scripts/ir_map.py NET VOLTAGE_CSV 0.7 PNG`
     - none: reports the worst static drop under each macro group and over the cells, and draws the map; the limit is the sign-off command's
   * - Step times
     - `python3 scripts/stage_times.py [--samples SAMPLES] LOG_FOLDER`
     - every step's log has the flow's closing line of wall time and peak memory (a step left as a `.tmp.log` fails); the project's own steps (`4_2_cts_shift`, the ECO steps) have no such line and fail unless SAMPLES, the output of `scripts/sample_memory.sh` run beside the flow, holds samples of them, whose rows are then marked `sampled`

Run every command from the repository's root. Results and logs go to
`build/checks/`.

Four-state reset
----------------

The testbench `tests/fourstate/tb_fourstate.v` runs `dmd_engine` in Icarus
with `clk` at 1.111 ns and `ring_clk` at 10 ns, started 3.7 ns late so that
the two clocks never share an edge. Every input other than the clocks and
resets is held at 0. Each reset is held for its minimum length, counted in
rising edges while it is asserted: `rst_n` for 32 edges of `clk` and 3 of
`ring_clk`, and `ring_rst_n` for 3 edges of `ring_clk`. The resets are
applied in three orders: together, the ring reset after the core has left
reset, and the core reset after the ring has left reset.

Eight `clk` cycles and four `ring_clk` cycles after both resets have ended,
the outputs are sampled at every falling edge for 2,000 `clk` cycles.
`mesh_in_ready`, `mesh_out_valid` and `ring_out_valid` must never be X or Z,
and neither may `mesh_out_data` or `ring_out_data` while its valid is 1.
`scan_out` is judged only while `test_mode` is 1, which this check never
sets. Once the chains are stitched, each `scan_out` shows the last flop of its
chain, and 15 of the 16 end on datapath registers that have no reset, so
`scan_out` is unknown in operation by design. The scan shift check shows it
known once a chain has been shifted.

Without an argument the RTL in `rtl/` is simulated. With a netlist, that
netlist is simulated instead, and with a database (`.odb`) its netlist is
written first by `tests/scan/write_netlist.tcl`, without supply pins and
without cells that have only supply pins (taps, fill and decap). In both cases the macros use the models in
`tb/models/` and the kit cells use the kit's own Verilog models. When an
output is unknown, the design's state at that moment is written to a VCD
file, and `tests/fourstate/x_report.py` lists the unknown registers and nets
by instance, which leads you to where the X comes from. For a netlist,
`tests/fourstate/x_cone.py` then walks back from the unknown output through
the Liberty functions of the cells. For each register still unknown when
reset ends, it evaluates the next-state logic over every value of its unknown
inputs (up to 18) and says whether the X is simulation pessimism (the logic
gives a constant), truly unknown (no reset), or undecided.

The check only holds the inputs idle. It does not send traffic or reset in
mid-transfer, which the top-level testbench does.

Scan shift
----------

`tests/scan/trace_chains.py` reads the structural netlist and follows each
chain backwards from `scan_out[k]` to `scan_in[k]`. It passes through
buffers and inverters, through scan flops (SDFH or SDFL, from QN to SI) and
through lockup latches (DLL or DHL, from Q to D). Any other cell on the way,
a loop, or a chain that starts at another port fails the trace. With
`--rtl`, the tracer also finds every `sync_bit` instance in the RTL and
fails when a chain ends on a synchronizer's first stage, or when such a
stage is missing from the netlist. The self-check's small netlists have no
synchronizers, so it runs them with `SCAN_SYNC_RULE=off`. The rule was seen
to fail on a copy of the place-2 netlist in which the core reset
synchronizer's first stage was moved to the end of chain 0. The length
of a chain is its number of flops. Because the ASAP7 scan flops have only an
inverted output, the tracer also counts the inversions along each chain.

The trace fails when the 16 lengths differ by more than 10% of the longest,
when a flop's clock does not lead back to a port, or when a chain passes
from one clock root to another without a lockup latch between them. This
rule is applied in both directions between `ring_clk` and `clk`. Scan flops
that lie on no chain are counted and listed. Add `--all-flops` to make them
a failure.

The testbench `tests/scan/tb_scan_shift.v` then holds `test_mode` and
`scan_enable` at 1 and both resets high, and drives `clk` and `ring_clk`
from one 10 ns source. It shifts a pseudo-random bit into every chain on
every cycle, for the longest chain plus 64 cycles, so every chain unloads
at least 64 bits after its first bit arrives. After rising edge m, `scan_out[k]` must show the bit that entered at
edge m - L + 1, inverted when the chain inverts, where L is the traced
length. This proves each length and each inversion exactly.

The kit ships RVT models only, so `tests/scan/kit_cells.py` writes a copy to
the build folder with every module repeated under its LVT and SLVT names.
In that copy the `ifnone` timing paths are removed, because Icarus does not
support them on edges. Flop and latch outputs get a delay of 20 ps. The clock
tree cells have no delay, and without it a flop behind a deeper branch of
the tree would capture its neighbour's new value. The four-state check uses
the same copy. `tests/scan/check_cell_models.py` drives every 0, 1 and X
combination into each cell model in Icarus and compares the output with the
value that the Liberty function gives, so that neither check is misled by a
pessimistic model. `kit_cells.py --liberty` writes two-state models from the
Liberty functions for Verilator.

The default netlist is `build/flow/results/asap7/dmd_engine/base/6_final.v`.
The simulation is zero-delay and covers shift only. It does not check a
capture cycle or the timing of `scan_enable`.

SLVT share
----------

`scripts/vt_share.tcl` reads the database and counts the standard cells by
the suffix of their master name (`_R`, `_L`, `_SL`, `_SRAM`). Fill, tap and
decap cells are left out by their LEF class and name, and so are the macros.
It fails when SLVT cells are more than 35% of the count. The share is of the
number of cells, not of their area or leakage.

Clock tree
----------

`scripts/clock_tree_report.tcl` reads the routed database and the SDC (for
example `constraints/func.sdc`), and a SPEF if you give one. Without a SPEF
the parasitics are estimated from placement with the platform's layer RC
values. The slow and fast corners read the platform's `WC_NLDM_LIB_FILES_T`
and `BC_NLDM_LIB_FILES_T` lists from its `config.mk`, for each threshold
flavour found in the database, and the macros' own Liberty files. The macro
views are typical only, so both corners use the same macro timing.

For `clk` and `ring_clk` at each corner, the sinks are the clock pins of the
registers and the macros. The insertion delay of a sink is its latest rising
clock arrival less the time of the clock edge. The report gives the number
of sinks, the mean insertion delay, its range with the earliest and latest
pin, and the skew, which is the range's width. The check fails when the skew
within `clk` exceeds 40 ps at either corner, or when a sink has no arrival.
The mean insertion delay is compared with the aim of about 300 ps for
information only.

The skew is global, across every pair of sinks, so it is stricter than the
skew between launching and capturing registers. No OCV derate is applied.

Self-check
----------

`tests/selfcheck/run.sh` shows that each check fails on a bad input. It
writes small netlists with `tests/selfcheck/make_fixture.py`, each with the
ports of `dmd_engine`, 16 chains of six SDFH flops, lockup latches, hold
buffers, inverters, a clock gate and one register file macro. It places
three of them with `tests/selfcheck/place_fixture.tcl` and runs the checks
on them. The run takes about five minutes.

.. list-table::
   :header-rows: 1

   * - Case
     - Input
     - Expected
   * - `scan_good`, `scan_skewed_clock`
     - correct chains, the second behind an 8-buffer clock branch
     - pass
   * - `scan_unbalanced`
     - chain 5 has eight flops
     - trace fails on the 10% rule
   * - `scan_crossed`
     - chain 3 continues from chain 4
     - trace fails
   * - `scan_through_logic`
     - a NAND gate on chain 9
     - trace fails
   * - `scan_no_lockup`
     - `ring_clk` to `clk` without a latch
     - trace fails
   * - `scan_tied_enable`
     - one flop of chain 7 with SE tied low
     - simulation fails on chain 7
   * - `scan_wrong_length`
     - chain file with chain 2 one flop longer
     - simulation fails on chain 2
   * - `vt_good`, `vt_slvt`
     - RVT and SLVT netlists
     - pass, fail
   * - `clock_good`, `clock_estimated`
     - clock trees built, with and without a SPEF
     - pass
   * - `clock_skewed`
     - no clock tree, 8-buffer branch
     - fails on skew
   * - `clock_no_ring_clock`
     - SDC without `ring_clk`
     - fails
   * - `fourstate_lost_reset`
     - RTL copy whose `out_valid_q` in `mesh_port` keeps its value in reset
     - fails on `mesh_out_valid`, names the register
   * - `*_missing`, `vt_unset`
     - missing file or variable
     - fails

Drop map
--------

`scripts/ir_map.py` reads the voltage file that the sign-off command's ir
check writes for one supply net (`ir/VDD.voltage.csv` or
`ir/VSS.voltage.csv` in the run's folder), takes the drop from the supply
(VDD) or from ground (VSS) at every supply pin, and prints the worst point
overall and under each group: the queue's register files, the state banks,
the time banks, the cell lists and the standard cells. It draws the worst
drop in each 1 um bin of the die as a PNG, white for none and red for the
worst point, grey where no supply pin lies. It judges nothing against the
3% limit, which the sign-off command holds. It fails on a missing file, a
header it does not know, an unparsed line or an empty file; it was seen to
fail on a line with a voltage field of 'oops' (run record route-2,
"Drop map").
