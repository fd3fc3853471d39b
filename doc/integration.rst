Integrating Chiton-DMD
======================

`dmd_engine` is one tile's event engine, placed as a hard block beside the
tile's mesh router. The router fills the notch at the northeast corner of
the block's L-shaped outline, and the engine is joined to the rest of the
chip only through that router, the configuration ring, its clocks and
resets, the test pins and the supply grid. The views that you place it
from are described in the hand-off document, "Hand-off views". The block
is signed off as release 1.2 (tag `v1.2`, run record release-1.2.3),
and `signoff/pending` lists what stays open: the clock
tree's skew and insertion aims, the router's memory aim, the commit span
read from the head read, and the planned size.

Layout figures below are release 1.2's, from its sign-off run
release-1.2.3 (see its run record), unless another run is named.

Outline
-------

The die is an L polygon in a square bounding box of 223.83 um. The notch
is a third of the box's width and two fifths of its height, rounded to
placement sites and rows, and the router is placed in it. The outline is
made by `flow/outline.tcl` from `BOX_WIDTH` and `BOX_HEIGHT` in
`flow/config.mk`, and its derivation is in the floorplan document.

.. list-table::
   :header-rows: 1

   * - Item
     - Coordinates (um)
   * - Die polygon, clockwise from the origin
     - (0, 0), (0, 223.83), (149.202, 223.83), (149.202, 134.19),
       (223.83, 134.19), (223.83, 0)
   * - Notch for the router
     - (149.202, 134.19) to (223.83, 223.83), 74.628 um by 89.64 um
   * - Core, inset on every edge
     - 2.16 um from each edge of the L, notch edges included
   * - Abstract `SIZE`
     - 223.83 by 223.83, the bounding box

Nothing of the engine is placed or routed in the notch on any layer, and
the abstract obstructs every layer over the L alone, from the implants to
M9 and Pad. Because a LEF macro has only a rectangular size, a tool that
checks overlap by `SIZE` will report the router as an overlap. Judge that
report against the obstructions. The engine routes its signals on M1 to
M7 and its supply on M1, M2 and M5 to M9, and the whole L is obstructed,
so the chip routes nothing over the block.

Router pins
-----------

The router's ports meet the engine's pins on the notch's two inner edges.
`flow/pins.tcl` places them, and `make check-floorplan` fails on a pin on
the wrong edge or out of order. Each pin is drawn inside the die against
its edge, centred on a track of its layer.

.. list-table::
   :header-rows: 1

   * - Ports, in order from the notch's inner corner
     - Edge
     - Layer
     - Span (um) and pitch
   * - `mesh_in_valid`, `mesh_in_ready`, `mesh_in_data[0]` to `[127]`
     - vertical inner edge, x = 149.202, upward
     - M4
     - y = 137.19 to about 192.9, 0.432
   * - `mesh_out_valid`, `mesh_out_ready`, `mesh_out_data[0]` to `[127]`
     - horizontal inner edge, y = 134.19, eastward
     - M5
     - x = 152.20 to about 201.7, 0.384

Each row starts 3 um from the inner corner, and its positions are snapped to
the layer's tracks. Put the router's matching pins on its west and south
edges in the same order, on the same layer and pitch, so that all 260
connections run straight across the boundary without crossing. Both
directions are registered inside the engine.

The other pins stand on the outer edges.

.. list-table::
   :header-rows: 1

   * - Ports, in order
     - Edge
     - Layer
     - Span (um) and pitch
   * - `ring_in_data[0]` to `[31]`, `ring_clk`, `ring_rst_n`, `ring_in_valid`
     - west, upward
     - M4
     - y = 4 to about 23.6, 0.576
   * - `ring_out_valid`, `ring_out_data[0]` to `[31]`
     - east (south wing), upward
     - M4
     - y = 4 to about 22.4, 0.576
   * - `scan_in[0]` to `[15]`, `scan_enable`, `test_mode`, `clk`, `rst_n`,
       `scan_out[0]` to `[15]`
     - south, west to east, centred
     - M5
     - x = about 91.2 to 131.5, 1.152 (`clk` at about 111.9)

Port timing
-----------

The constraints are `constraints/func.sdc`, `bist.sdc` and `shift.sdc`, each
of which sets its mode and reads `constraints/engine.sdc`. In `func` and
`bist`, `clk` has a period of 1,111 ps and `ring_clk` 10,000 ps, and the two
are asynchronous. In `shift` both run at 10,000 ps from one tester source
and are timed together. Setup uncertainty is 35 ps and hold uncertainty
8 ps on every clock, and every input is driven by a BUFx4_ASAP7_75t_R.

Input and output delays count from the port's clock as it arrives at the
engine's registers (a reference register at the tree's mean arrival), not
from the clock pin. In release 1.2's final database that mean is 370.7 ps
after the `clk` pin at the slow corner and 226.0 ps at the fast corner,
and 367.8 ps and 207.9 ps after the `ring_clk` pin, which the flow
balances to `clk` for shift (`make clock-tree` in run release-1.2.3).
Balance the router's clock to the engine's register clock, or the skew
comes out of the budgets below.

.. list-table:: Port budgets in ps (maximum, minimum external delay)
   :header-rows: 1

   * - Ports
     - Clock
     - `func` and `bist`
     - `shift`
   * - `mesh_in_valid`, `mesh_in_data`, `mesh_out_ready` (in)
     - `clk`
     - 500, 0
     - 4,000, 0
   * - `mesh_in_ready`, `mesh_out_valid`, `mesh_out_data` (out)
     - `clk`
     - 500, 0 with 3 fF
     - 4,000, 0 with 10 fF
   * - `ring_in_valid`, `ring_in_data` (in)
     - `ring_clk`
     - 4,000, 0
     - 4,000, 0
   * - `ring_out_valid`, `ring_out_data` (out)
     - `ring_clk`
     - 4,000, 0 with 10 fF
     - 4,000, 0 with 10 fF
   * - `scan_in`, `scan_enable`, `test_mode` (in)
     - `clk`
     - 500, 0 (`scan_enable` and `test_mode` held at 0)
     - 4,000, 0 (`scan_enable` and `test_mode` held at 1)
   * - `scan_out` (out)
     - `clk`
     - 500, 0 with 10 fF
     - 4,000, 0 with 10 fF
   * - `rst_n` (in)
     - asynchronous
     - at most 1,111 from the pin, no hold check
     - 4,000, 0 against `clk`
   * - `ring_rst_n` (in)
     - asynchronous
     - at most 10,000 from the pin, no hold check
     - 4,000, 0 against `ring_clk`

On the mesh port the router therefore has 500 ps of each 1,111 ps cycle:
its clock-to-output and wire into the engine, or its wire and setup out of
it. The engine's hold is met with no delay outside when each input is
driven as the constraints assume (a BUFx4, `clk` included), so the router
needs no hold padding when the clocks are balanced. With ideal edges on
the inputs and on `clk` and no delay outside, the worst input,
`mesh_in_data[126]`, misses hold by 0.04 ps at the slow corner (the
hand-off document, "Views of release 1.2"); any clock-to-output delay of
the router's register covers it. The reset budgets bound the path
from the pin through the reset synchronizers to the gates that hold
`mesh_in_ready`, `mesh_out_valid` and `ring_out_valid` low, so the router
and the next engine on the ring see the port drop within one cycle of
their clock. The views hold a timing model of each mode at both corners,
described in the hand-off document under "Timing models".

The ring clock
--------------

`ring_clk` runs at 10 ns and has no phase or frequency relation to `clk`
in operation. It clocks the two ring register stages and the ring side of
the register handshake, 130 clock sinks in release 1.2, and enters on the west
edge beside the ring input stage. Every crossing to the core goes through a
toggle handshake whose request and acknowledge bits, and each side's view
of the other side's reset, pass through two-flop synchronizers. The
crossings are bounded to one core period and have no hold check, so the
chip needs no timing relation between the two clocks. A core request is
busy for 3 ring cycles, 4 at most, so a ring controller must leave 4 ring
cycles between requests to one engine. It addresses engine `n` of the
chain by hop count `n`, and every word comes out two ring cycles after it
went in.

Resets
------

Both resets are active low and asynchronous at the pins, and each may be
asserted at any time. Each passes through its domain's synchronizer, which
asserts at once and releases two edges of its clock after the pin rises.
Every other register has a synchronous reset, so the clocks must run while
a reset is held.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - What it does alone
   * - `rst_n`
     - 32 cycles of `clk` and 3 of `ring_clk`, whichever is longer
       (35.6 ns at 1.111 ns and 10 ns)
     - clears the queue, the walk FIFO, the pipelines, every particle, the
       error flags and every core register, the interaction table
       included, then clears every cell and time word (about 260 cycles,
       until STATUS.init_done). The ring keeps passing words. A core
       request that reaches the ring side while it sees the core in reset
       is refused and sets the overrun bit, and RING_STATUS bit 3 shows the
       reset.
   * - `ring_rst_n`
     - 3 cycles of `ring_clk` (30 ns)
     - clears the two ring stages and the ring side of the handshake. The
       core keeps running with its registers and particles. The words in
       the two stages are lost, a write whose ring side went into reset
       before the core executed it is skipped, and no request is executed
       twice. A core request in the first two ring cycles after the reset
       ends is held until the core's reset state has crossed.

While a domain is in reset, `mesh_in_ready` and `mesh_out_valid` (core)
and `ring_out_valid` (ring) are held low, so no port takes or gives a
transfer. A transfer ends where the reset falls, including a message that
is half sent. After a core reset of the engine alone, the router must
therefore drop the rest of any message cut by the reset in either
direction, forget the engine's particle IDs, and start again as after
start-up: wait for STATUS.init_done, write the configuration, load the
particles, set `run` and send a HORIZON. The engine takes no head until
that first HORIZON arrives. After a ring reset alone, the ring controller
must send again any request that was on this engine's hop, and read
RING_STATUS to learn whether a request was refused.

Start-up is both resets held for their minimum lengths, then the sequence
above. The testbench covers each reset alone, in mid-traffic, at its
minimum length and across each cycle of a register transfer, as the
verification plan lists.

Time and the horizon
--------------------

Particle IDs are this engine's own, and the router keeps the map between a
particle's IDs in neighbouring engines. A LOAD or HALO_ARRIVE carries a
16-bit tag that the engine returns with the ID that it chose, and every
later message names that ID. The router turns a MIGRATE into a LOAD at the
neighbour that owns the particle's new cell, and sends a HALO_EXPORT to
each neighbour that holds a copy. The neighbour that owns the new cell
already holds the particle as a halo copy, so the router removes that copy
by REMOVE before it sends the LOAD. A copy that leaves a neighbour's frame
is removed there by REMOVE. The engine sends nothing when a particle leaves
a border cell for an inner cell. The router takes that time from the
straight path of the copy's last HALO_EXPORT and then removes the copy
from every neighbour that holds it.

All engines share one time base. Each engine commits the events at or
before its horizon and then reports the time of its first live head by
HEAD_TIME. Give each engine a horizon no later than the earliest time at
which any neighbour may still change a shared particle, so that two
engines that hold the same event across their face both commit it. A
HALO_UPDATE waits inside the engine until its time is earlier than the
engine's head or the queue is empty. An update beyond the horizon therefore
waits for the next HORIZON only while the head is not later than the
update, and that HORIZON must be the next message after it.

The protocol model checks one router rule that meets this. The router
sends a HORIZON to every engine and waits for a HEAD_TIME from each. The
next horizon is then the earliest of these HEAD_TIME values and of the
times of every HALO_UPDATE that it forwarded since the last HORIZON. A
HEAD_TIME equal to the horizon that was sent comes from an empty queue and
is left out. The updates must count, because an engine that applies one
after its report can commit at the horizon and export again, so its report
is out of date. With a time step of zero, a horizon often repeats, and each
repeat must be answered by a HEAD_TIME. The engine answers each HORIZON
once, with the times of the specification's "Head rules" section, and
holds a HORIZON at its port while too many answers are owed (the interface
specification, "Mesh messages"). When no HEAD_TIME and no update gives a
time, the run is over.

Two more rules apply. Stop sending HORIZONs as soon as any engine shows an
ERRORS bit. An engine that sets `tick_conflict` has found one particle
with two shared events at one tick, which the engines cannot order alike,
and its CONFLICT registers give the tick and the head's IDs.
Restart every engine from your last saved state with horizons before the
earliest such tick, resolve that tick in software and write its result to
every engine that holds the particles, by REMOVE and LOAD (the
specification's "Events at one tick" section). The time of a LOAD or
HALO_ARRIVE must lie at most 2^16 ticks after the receiving engine's
current time (register NOW), because queue entries keep 18 bits of time.

Supply
------

The block's supply pins are its M9 straps, which belong to the chip grid
and run over the whole L. They are vertical, 1.6 um wide and 12 um apart
for each rail, VDD centred on x = 10.16 + 12k um and VSS 6 um east of it,
and they stop at the notch. The grid below them is described in the
floorplan document, and `flow/pdn.tcl` builds it.

The static drop analysis of sign-off feeds each rail at the chip's bump
sites, assumed on a 50 um pitch for each rail with VDD and VSS interleaved
on a 25 um checkerboard. A 16 um pad at each site feeds every M9 strap of
its net under it, at points 4 um apart along the strap. Only sites whose
pad lies wholly over the L's core are used: 27 for VDD and 28 for VSS.
`make power-sources` (`scripts/power_sources.tcl`) writes the feed points
from the grid into the table `[power]` of `signoff/dmd_engine.toml`.

.. list-table:: Assumed bump sites, centre x (um) on each row y (um)
   :header-rows: 1

   * - y
     - VDD
     - VSS
   * - 14.66, 64.66, 114.66
     - 14.66, 64.66, 114.66, 164.66
     - 39.66, 89.66, 139.66, 189.66
   * - 39.66, 89.66
     - 39.66, 89.66, 139.66, 189.66
     - 14.66, 64.66, 114.66, 164.66
   * - 139.66, 189.66
     - 39.66, 89.66
     - 14.66, 64.66, 114.66
   * - 164.66
     - 14.66, 64.66, 114.66
     - 39.66, 89.66

If your bumps sit elsewhere or on a coarser pitch, the drop must be
analysed again with your sites as the feed points.

Static drop
-----------

The specification's limit is 3% of the 0.7 V supply per rail, 21 mV, from
the bump to the cell. The block's analysis starts at the feed points above,
so its drop and the chip's drop from each bump down to the block's M9 add,
and the chip gets what the block leaves. The figures are from the ir check
of run release-1.2.3, release 1.2's sign-off run (static, typical corner,
`func` mode with the workload's activity). What is left for the chip is
rounded down.

.. list-table::
   :header-rows: 1

   * - Rail
     - Block's worst drop
     - Where
     - Left for the chip
   * - VDD
     - 14.83 mV (2.118%)
     - queue node 13's register file, (218.63, 51.50) um
     - 6.17 mV (0.88%)
   * - VSS
     - 12.80 mV (1.829%)
     - queue node 4's register file, (63.52, 9.94) um
     - 8.19 mV (1.17%)

The worst drops lie under the queue's register files, on the east edge
for VDD and the south edge for VSS. The drop map of the same run's
voltage files (`scripts/ir_map.py`) gives the worst drop at each kind of
macro and at the standard cells:

.. list-table::
   :header-rows: 1

   * - Where
     - VDD
     - VSS
   * - queue register files (south and east edges)
     - 14.83 mV (2.12%)
     - 12.80 mV (1.83%)
   * - standard cells
     - 12.30 mV (1.76%)
     - 11.84 mV (1.69%)
   * - time banks (worst at `u_time0`, west edge)
     - 4.93 mV (0.70%)
     - 6.01 mV (0.86%)
   * - cell-list macros (north edge)
     - 4.07 mV (0.58%)
     - 4.92 mV (0.70%)
   * - state banks (worst at `u_state0`, west edge)
     - 4.28 mV (0.61%)
     - 3.82 mV (0.55%)

At 98.54 mW the block draws about 141 mA on each rail, about 5 mA a site
on average. The chip's drop from every bump down to the block's M9
straps, pad and vias included, must stay within the figures in the last
column of the first table.

Power
-----

.. list-table::
   :header-rows: 1

   * - Mode
     - Power
     - Source
   * - `func`
     - 98.54 mW, with the workload's activity at the typical corner,
       including the specification's 44 mW for the 22 macros
     - run release-1.2.3, release 1.2's sign-off run (runs/release-1.2.3.rst)
   * - `bist`
     - not analysed
     -
   * - `shift`
     - not analysed
     -

The power check ran on release 1.2's final netlist with the activity of the
bench run `workload` at 900 MHz, so the figure is the engine committing at
its sustained rate. The macros count at the specification's fixed figure
per macro (5 mW for a 256x128, 2.5 mW for a 256x32 or 256x34 and 1.5 mW for
a 32x46), added to the 9.80 mW that their Liberty views give, 53.80 mW in
all. The clock network takes 17.05 mW and leakage 3.09 mW.

No figure exists for BIST, in which every macro is accessed each cycle, or
for scan shift at 100 MHz, so you must size the chip's grid for those
modes with your own margin.

Test
----

`test_mode` and `scan_enable` are static in operation and must be held
at 0. In scan shift both clocks run at 10 ns from one tester source, and
`test_mode` bypasses the reset synchronizers so that the pins drive the
resets. The committed chain order file and BIST map were written from
release 1.2's final database (run release-1.2.3), whose 16 chains hold
1,012 or 1,013 flops each, 16,200 in all, with one lockup latch on chain
0. Memory BIST is started by CONTROL bit 2 with `run` at 0 and
sets done 2,564 core cycles after the start (2.85 us at 900 MHz). It
reports one fail bit for each of the 22 macros and leaves the core
initialised as after a reset with its configuration kept. The test
document, "Test of dmd_engine", gives the procedures for the test
engineers.
