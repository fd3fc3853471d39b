Floorplan
=========

`dmd_engine` is an L: a square bounding box with the tile's mesh router in
a notch at its northeast corner. The notch is a third of the box's width and
two fifths of its height. Nothing of the engine is placed or routed in the
notch on any layer. The router's ports sit on the notch's two inner edges,
the configuration ring enters on the west edge and leaves on the east edge,
and the clock, reset, scan and test pins are on the south edge.

The floorplan is built by the flow's hook scripts in `flow/`, which find
every object by name, master or net. You run it with `make floorplan`, and
`make check-floorplan` holds the placed result to the rules below.

Size
----

The core of the L is sized for 54% utilization, counted as the standard
cells at synthesis plus the macros over the L's core area. The synthesis of
the frozen RTL (run place-5) gave these figures. Earlier syntheses gave
boxes of 236.52 um (155,789 cells, 19,151 um2) and 217.62 um (123,915
cells, 15,264 um2).

.. list-table::
   :header-rows: 1

   * - Quantity
     - Value
   * - Standard cells at synthesis
     - 131,605 cells, 16,500 um2
   * - Macros (22, LEF outlines)
     - 5,896 um2
   * - Core area needed at 54%
     - 41,474 um2
   * - Core margin on every edge
     - 2.16 um (8 rows)

With a box of side W, the core is the box less the margin on each side, less
the notch (W/3 by 2W/5), so its area is (W - 4.32)^2 - 2W^2/15. Setting that
to 41,474 um2 gives W = 223.75 um. The box is rounded up to 223.83 um, a
whole number of rows (0.27 um) and of placement sites (0.054 um).

.. list-table::
   :header-rows: 1

   * - Item
     - Lower left (um)
     - Upper right (um)
   * - Bounding box
     - 0, 0
     - 223.83, 223.83
   * - Notch
     - 149.202, 134.19
     - 223.83, 223.83
   * - Core bounding box
     - 2.16, 2.16
     - 221.67, 221.67
   * - Core notch corner
     - 147.042, 132.03
     -

The core's area is then 41,495 um2 and the utilization at synthesis 54.0%.
Note that the cell count is about 2.6 times the plan's estimate of
50,000, mostly in the prediction and commit units, so the box is larger than
the planned 165 um. The box follows from `BOX_WIDTH` and `BOX_HEIGHT` in
`flow/config.mk`, which you must recompute when the synthesized area moves
by more than a few percent (the check fails outside 51% to 57%).

The die is drawn as the L polygon itself, so the rows, the tap cells and the
power grid stop at the notch. A hard placement blockage and a routing
obstruction on every routing layer (M1 to M9) cover the notch as well, so
that no later step can use it.

Macros
------

Every macro keeps its pins on a vertical edge. R0 has them on the west
edge and MY on the east edge, and no macro is turned by 90 degrees. A macro
is flush with the core edge or at least 14 um from it, so that no row too
short for a tap cell is left between them, and every macro is at least
20 um from the notch's inner corner, where the router's traffic enters.

.. list-table::
   :header-rows: 1

   * - Macro
     - Instances
     - Place
     - Orientation
   * - `fakeram_256x128`
     - `u_store.u_state0`, `u_state1`
     - top of each bank column, flush with the north edge
     - bank 0 MY, bank 1 R0
   * - `fakeram7_256x32`
     - `u_store.u_time0`, `u_time1`
     - under the state macro of the same bank
     - bank 0 MY, bank 1 R0
   * - `fakeram7_256x34`
     - `u_store.u_cells0`, `u_cells1`
     - north edge between the bank columns, 14 um from each
     - MY, R0 (pins facing each other)
   * - `fakeregfile_32x46`
     - `u_queue.node[k]` (16)
     - nodes 0 to 9 along the south edge, 10 to 15 against the east edge
     - even nodes MY, odd nodes R0

Bank 0 (even particle IDs) stands against the west edge with its pins
facing east. Bank 1 (odd IDs) is a second column 70 um further east with its
pins facing west, so the prediction unit fills the channel between the two
columns and reads both banks from its own side. The channel width follows
from the prediction unit's area (about 6,100 um2 of cells, over 11,000 um2
at 54%) spread over the full core height. The cell-list macros stand at the
north edge between the columns, mirrored as a pair, so that the cell walker
sits between their pin edges. The 14 um channels between them and the bank
columns carry the banks' upper pins.

The queue nodes stand in pairs whose pin edges face one 9 um channel that
holds both nodes' logic, and the pairs abut back to back. The chain starts
16 um from the west edge, which leaves the southwest corner to the ring
input stage, and runs east to node 9. Nodes 10 to 15 stand in three pairs
against the east edge of the south wing, from 24 um above the south edge,
which leaves the ring output pins free, up to 76 um, which leaves the band
under the notch to the mesh port. The commit unit is placed by the tool in
the open area between node 0 and the lower ends of both bank columns, and
the mesh port in the band east of bank 1 along the notch's vertical edge and
under its horizontal edge.

Pins
----

.. list-table::
   :header-rows: 1

   * - Ports
     - Edge
     - Layer
     - Order and pitch
   * - `mesh_in_valid`, `mesh_in_ready`, `mesh_in_data[0:127]`
     - notch, vertical inner edge
     - M4
     - from 3 um above the inner corner upward, 0.432 um
   * - `mesh_out_valid`, `mesh_out_ready`, `mesh_out_data[0:127]`
     - notch, horizontal inner edge
     - M5
     - from 3 um east of the inner corner eastward, 0.384 um
   * - `ring_in_data[0:31]`, `ring_clk`, `ring_rst_n`, `ring_in_valid`
     - west, below bank 0
     - M4
     - from 4 um upward, 0.576 um
   * - `ring_out_valid`, `ring_out_data[0:31]`
     - east, below the queue column
     - M4
     - from 4 um upward, 0.576 um
   * - `scan_in[0:15]`, `scan_enable`, `test_mode`, `clk`, `rst_n`, `scan_out[0:15]`
     - south, centred
     - M5
     - west to east, 1.152 um

Each pin is drawn inside the die against its edge, centred on a track of its
layer, four pitches deep. Signal pins stay within M1 to M7 and the supply
pins are on M9.

Power grid
----------

.. list-table::
   :header-rows: 1

   * - Layer
     - Use
     - Width (um)
     - Pitch (um)
   * - M1, M2
     - rails on every row
     - 0.018
     - 0.54
   * - M5
     - straps
     - 0.12
     - 5.4
   * - M6
     - straps
     - 0.288
     - 5.4
   * - M7
     - straps
     - 0.544
     - 10.8
   * - M8
     - chip grid straps
     - 1.6
     - 12.0
   * - M9
     - chip grid straps, supply pins
     - 1.6
     - 12.0
   * - M5 over macros
     - straps across the macros' M4 supply stripes
     - 0.12
     - 2.7

The grid follows the L, so no strap enters the notch. The vias between M6
and M7 and between M8 and M9 are spread to a cut pitch of 0.078 um and
0.114 um, because pdngen's default arrays break the kit's via spacing rules
there. The flow gives M8 and M9 their resistance from the extraction rules
before its final report, since the platform leaves them at zero.

For the drop analysis the chip's bumps are taken on a 50 um pitch for each
rail, VDD and VSS interleaved on a checkerboard of 25 um. A 16 um pad at
each site feeds every M9 strap of its net that runs under it. The feed
points along those straps are generated from the grid by
`make power-sources` into the table `[power]` of the sign-off
configuration.

Clocks
------

`clk` enters at the middle of the south edge and `ring_clk` on the west
edge beside the ring input stage. Each SRAM wrapper gates its macro's clock
with an ICG cell whose test enable is `test_mode` or `scan_enable`. The
clock tree is built by the flow after placement, from BUFx12 buffers, with
clock wires estimated on M5 (19 mOhm/um) rather than at the platform's
blended 51 mOhm/um.

The tree builder puts every clock gate on a macro tree of its own and
balances it against the register tree only coarsely. So the 38 SRAM access
gates are taken off the clock net before the tree is built, upsized from
ICGx1 to ICGx4 for the 25 fF SRAM clock pin, and hung afterwards on the
nearest register leaf of its own clock's tree. Each gate is then moved up
the tree, one buffer at a time, until its SRAM's clock arrives no later
than the registers' mean at the slow corner (within 10 ps). On the place-2 database
this put the latest SRAM clock at 239 ps against a register mean of 215 ps,
where the gates on leaves gave 408 ps.

In shift mode both clocks come from one tester source, so the ring_clk
tree is delayed at its root by a chain of BUFx4 cells until its mean
insertion reaches clk's (flow/post_cts.tcl), and a shift-mode session
repairs hold after the tree (flow/cts_shift.tcl). After global route the
clk tree's skew is trimmed by the threshold flavour of its buffers, level
by level from the root, against the tree's starting mean, and ring_clk is
brought to clk's mean by the flavour of the buffers that all its sinks
share (flow/post_grt.tcl); the swap-only ECO does the same again with the
extracted wires. A flavour swap moves no pin. Before it, the layout ECO
on the detailed route moves a branch buffer whose leaf buffers stand
across a macro from it to their side, since such a net is routed over or
round the macro (run release-1.2: two branches west of the time bank
`u_store.u_time1` drove 21 leaves east of it through 69 to 77 ps of
wire, and the registers behind them were clocked up to 61 ps after the
mean at SS). The same step gives leaf buffers of failing paths' registers
another drive or flavour for useful skew, and the trim then leaves those
registers out of its balance (doc/handoff.rst, "Layout ECO and swap-only
ECO"), so the tree's skew over all registers includes those offsets
by intent. The aim is 40 ps of skew and
about 300 ps of insertion; the figures of each run are in its record.

The port delays count from the mean clock arrival at the registers, so the
constraints are read again once the tree is built, before timing repair.

Scan
----

Every flop except the four reset synchronizer flops, which have an
asynchronous set, is swapped to the SDFH scan flop of the same drive and
threshold voltage after the floorplan. SDFH has only an inverted output like
the DFFHQN that synthesis maps to, so the logic is unchanged and each chain
inverts at every stage. After global placement the flops are stitched into
16 chains of equal length, within one flop. The chains are cut from one
serpentine order over four vertical stripes of the die, so that each chain
stays local. The `ring_clk` flops come first, and a DLLx1 lockup latch,
clocked by `ring_clk`, sits where a chain passes to `clk` flops. No chain
ends on a synchronizer's first stage. `scan_out` ports, tied low in the RTL,
are moved onto the last flop of their chain.

Checks
------

The flow stops when any of these fails:

* the flow constraints name an object that does not exist, or leave an
  endpoint unconstrained (after the floorplan, and again after stitching)
* a cell or macro has a supply pin on no net, or a supply grid is not
  connected (after the power grid)

`make check-floorplan` reads the placed database and fails when the outline
is not the L, when anything lies in the notch or the notch is open to
placement or routing, when a macro is turned, off grid, too close to an
edge or to the inner corner, or overlaps another, when utilization leaves
the sizing band, when a pin is on the wrong edge or out of order, when a
signal pin or wire is above M7 or a supply pin is not on M9, or when the
chains are not 16 chains within 10% of each other, ending on scan_out,
without a synchronizer first stage at the end and with a lockup latch at
each change of clock.
