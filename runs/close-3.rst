close-3: the lane sum mapped on its own, state encodings kept
===============================================================

Main at commit de4084f taken from synthesis to the detailed route, with
the flow of close-2 unchanged apart from two synthesis settings. Steps at
8 threads, the detailed route at 12 (`ROUTE_CORES`). A sign-off run on the
ECO's database of close-2 ran beside the first steps (6 threads).

Cause
-----

close-2's worst setup path ran from a commit lane's product register to
`u_commit.u_datapath.q[25]`, the sum of the three lanes' carry-save pairs
(six 30-bit rows). Synthesis maps the whole flat netlist in one ABC run,
and its speed script has no delay target of its own: ABC maps the deepest
logic of the netlist for delay and then recovers area on every other path
up to that depth. The lane sum came out as 35 cells, ending in a chain of
majority cells. Read without wires or clock tree on the synthesized
netlist (`scripts/lane_sum_timing.tcl`, slow corner, 1,111 ps clock):

.. code-block:: text

   close-2  u_commit.u_datapath.q[25]  arrival 955.2 ps  slack -34.9 ps
   close-3  u_commit.u_datapath.q[27]  arrival 609.6 ps  slack +310.5 ps

Fix
---

The lane sum is now a module of its own (rtl/commit_lane_total.v, the
same expression), kept apart in synthesis (`SYNTH_KEEP_MODULES`), so that
ABC maps it alone, for its own depth: 731 cells, 94.9 um2, 14 cells deep
from its inputs. The function and the cycle count are unchanged; the unit
bench of the commit datapath passes (`tests/unit/run_commit.sh`).

The same synthesis keeps every state register's encoding (`-nofsm`):
close-2's synthesis had re-encoded `u_queue.state` from 3 bits to 5
registers, and the rtl check could not pair 200 of the RTL's registers.
In close-3's netlist `u_queue.state` is three registers again.

Synthesis, placement and the clock tree
---------------------------------------

Synthesis 10 min; 131,808 cells (close-2: 128,450), 22,016 um2 of cells
(close-2: 21,681). Placement 24 min. Placed timing (`make timing-place`,
slow corner, placement estimates, before the tree):

.. code-block:: text

   timing: setup WNS -29.0 ps, TNS -359.1 ps, 44 failing endpoints (slow)
   timing: hold WNS 8.1 ps (fast, before the clock tree)
   timing:   u_commit             26 endpoints, worst    -29.0 ps
   timing:   u_predict            18 endpoints, worst    -23.8 ps

The worst placed paths are now the dividers' remainder steps (a commit
lane's product into a numerator divider's remainder, and the prediction
divider's stage 1 to stage 2), not the lane sum.

Clock tree 20 min. ring_clk balanced with 7 delay buffers (mean insertion
at SS 393.0 ps against clk's 384.7 ps). The flow's setup repair after the
tree went from -73.6 ps (TNS -9.6 ns, 366 endpoints) to -18.3 ps
(154 endpoints; close-2: -127.3 to -46.3 ps); hold repair inserted 3,008
buffers (close-2: 2,661). The shift-mode session took hold from -48.3 ps
to +10.0 ps with 68 buffers.

Global route
------------

No overflow (30.47% of the resources; close-2 30.12%).
