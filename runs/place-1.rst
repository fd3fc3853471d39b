place-1: first placement of the full design
===========================================

The first run through detailed placement, on the synth-1 netlist, with the
L outline of 236.52 um, the macro and pin placement of the floorplan
document, the full power grid, scan flops and 16 stitched chains. Global
placement is timing and routability driven at a target density of 0.62.

Run times at 8 threads: floorplan with its repair 3 minutes, global
placement with stitching 16 minutes, resizing 2 minutes, detailed placement
3 minutes.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Placed cells (taps and fill aside)
     - 168,848 (SLVT 12.7%, LVT 25.1%, RVT 62.3%)
   * - Cell area, macros, core
     - 21,653 um2, 5,896 um2, 46,466 um2
   * - Utilization as placed
     - 59.3%
   * - Scan chains
     - 16 chains of 981 to 982 flops, one lockup latch
   * - Setup at the slow corner, no clock tree
     - WNS -193.5 ps, TNS -243.6 ns, 3,600 endpoints
   * - Hold at the fast corner, no clock tree
     - -4.2 ps
   * - Global route (trial, 30 extra iterations)
     - 0 overflow, 26% of tracks used, M2 44%, 17 minutes
   * - `signoff run --early`
     - PARTIAL, lock, placement, exceptions, constrained and sdc pass
   * - `make check-floorplan`
     - all passed

The timing at the slow corner, from `make timing-place`::

   timing: setup WNS -193.5 ps, TNS -243599.7 ps, 3600 failing endpoints (slow)
   timing:   u_commit            788 endpoints, worst   -193.5 ps
   timing:   u_predict           832 endpoints, worst   -179.2 ps
   timing:   u_event_min         284 endpoints, worst   -116.6 ps
   timing:   u_walker            231 endpoints, worst   -116.5 ps
   timing:   u_store             554 endpoints, worst   -111.8 ps
   timing:   u_queue             911 endpoints, worst    -88.7 ps

Diagnosis. The worst paths are logic depth inside one cycle, not wire:

* `u_commit.u_datapath.q[11]` to `impulse_axis[1].u_divide.remainder[18]`
  has 37 cells, a ripple of MAJ cells through the divider's subtract and
  select. The source flop drives 17 fF at 220 ps slew.
* `u_predict.u_divide.gen_step[14]` to `gen_step[16]` spans two divider
  steps in one cycle.
* `u_commit.event_time` reaches `u_event_min` and `u_walker` through a
  compare in the same cycle, across the die.
* `u_store.u_alloc.group_free` to `taken` is the free-ID search over 512
  IDs.
* `u_queue.node[1]` from the register file's `rdata_out` to `carry` is the
  node loop (read, compare, select), as the plan expected.

The picture of the placement (`make picture`, units in colour) shows the
queue along the south edge and up the east edge with its logic inboard, the
mesh port in the band along the notch, the walker beside the cell lists and
the commit unit's registers between the bank columns. The prediction
unit's registers spread from the west column to the east side of the south
wing, so its macros' reads and its output to `event_min` cross the die.
The placer's congestion estimate peaked at 1.10 and the global route closed
without overflow, so the arrangement was kept.

Fix. None in this run. The paths above are for the RTL owners: split the
divider steps and the long compares over more stages, register the commit
unit's outputs before they fan out to other units, and search free IDs in
two levels. The flow will then take repair after the clock tree, where the
plan allows WNS above -56 ps before routing.

Not checked in this run: clock tree, hold after the tree, routing, the mode
SDCs' slack (the early run judges constraints only), and the drop analysis.
