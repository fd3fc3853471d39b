place-5: placement of the frozen RTL
====================================

This run places the RTL that goes to layout. On top of place-4 the commit
datapath's three dividers and its square root now find three quotient or
root bits a cycle (radix 8), the queue groups its tail compares by four
nodes and registers the pop and insert before they step the count, the
commit unit registers the late enables of its counters (so that each counter
shows an event one cycle after it) and compares the partner's counter in the
cycle after it arrives, and the store waits one cycle on a new halo update
or head before it decides. The synthesized area grew from 15,264 to
16,500 um2, which put the 217.62 um L at 57.1%, so the box was recomputed
for 54% (223.83 um, derived in the floorplan document).

From `make timing-place` (commit 7ef33f1, RTL as frozen)::

   timing: setup WNS -63.2 ps, TNS -4803.9 ps, 300 failing endpoints (slow)
   timing: hold WNS 0.3 ps (fast, before the clock tree)
   timing:   u_commit            136 endpoints, worst    -63.2 ps
   timing:   u_predict           110 endpoints, worst    -35.5 ps
   timing:   u_store              54 endpoints, worst    -23.4 ps

.. list-table::
   :header-rows: 1

   * - Figure
     - place-4
     - place-5
   * - Cells at synthesis
     - 128,862
     - 131,605
   * - L box
     - 217.62 um
     - 223.83 um
   * - Setup WNS at SS, no clock tree
     - -119.2 ps
     - -63.2 ps
   * - Setup TNS, failing endpoints
     - -33.9 ns, 1,071
     - -4.8 ns, 300
   * - Hold WNS at FF, no clock tree
     - -6.3 ps
     - +0.3 ps
   * - SLVT share as placed
     - 6.8%
     - 6.4%
   * - Scan chains
     - 966 to 967 flops
     - 987 to 988 flops

The same RTL placed in the old 217.62 um box gave -63.3 ps, with a
prediction square-root stage as the worst path, so the larger box changed
little. The worst path now starts at a carry-save product register of a
commit multiplier lane whose scan flop drives 24.7 fF at a 312 ps slew
(184 ps from clock to output) and ends at `separation_top`. The aim of
-56 ps is missed by 7.2 ps. The remaining paths are single flops with heavy
loads and x1 gates in RVT that the flat mapping left on them, which the
timing repair after the clock tree is expected to size up.

Two flow changes were tried on this RTL and dropped. Mapping each large
unit on its own (SYNTH_HIERARCHICAL with the units kept) gave -2,194 ps
at the floorplan, because combinational paths that cross a unit boundary
were mapped to the full period on each side. A delay target for ABC's gate
sizing (upsize and dnsize with -D 650 in an own script) gave a netlist
identical to the stock one: ABC takes a user target only when it lies above
the slowest path it sees, so the target can relax sizing but never tighten
it.

`make check-floorplan` passed every item (utilization 54.0% at synthesis
and 57.2% as placed), `make vt-share` gave 6.4% SLVT, and the testbench and
mutant runs on this RTL are recorded in the README.
