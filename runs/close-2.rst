close-2: the closure pass from synthesis, with the swap-only ECO
=================================================================

Main at commit d8795d4 (every RTL change after the freeze: the counter
clear, HEAD_TIME for every HORIZON, the partner-stale head at a decision
point; and every flow change of close-1) taken from synthesis through the
clock tree; global route with the hook of commit 0b5a2a4; detailed route at
12 threads (`ROUTE_CORES`); then the swap-only ECO of commit 7fbf68d on the
routed database. Steps at 8 threads unless named. One machine, nothing
heavy beside the detailed route.

Synthesis and placement
-----------------------

128,472 cells at synthesis (close-1: 130,046; route-2's frozen RTL:
131,605). Placement ran with the scan_enable budget of close-1.

Clock tree
----------

.. code-block:: text

   post_cts: mean insertion at SS clk 388.8 ps, ring_clk 175.7 ps
   post_cts: 7 delay buffers ahead of the ring_clk tree, mean insertion at SS now 393.7 ps

The flow's setup repair after the tree started at -127.3 ps (TNS -29.3 ns)
and ended at -46.3 ps (TNS -9.5 ns, 366 endpoints, a commit divider's
remainder worst); close-1 had started at -92.0 ps. Hold repair inserted
2,661 buffers (close-1: 2,659). The shift-mode session took hold from
-56.7 ps at 36 endpoints to +10.0 ps with 86 buffers.

Global route
------------

Pin access 657 s, routing 440 s, no overflow (30.12% of the resources; M2
47.2%, M3 38.5%, M4 37.4%). The flow's repair inserted 880 buffers for slew
and capacitance; its setup repair went from -219.4 to -116.6 ps (TNS
-15.0 ns, 770 endpoints), stuck from the 1,500th pass on
`u_commit.u_datapath.q[25]`; hold repair inserted 82 buffers (RSZ-0064 at
+1.6 ps). The hook (34 minutes) then read, in its own session:

.. code-block:: text

   eco: post_grt before   worst slack max -118.3   min 1.6   tns max -15276.6
   clock trim: clk mean 366.4 ps, range 342.1 to 420.2 ps
   clock trim: clk 1598 buffers swapped, mean 318.7 ps, range 306.1 to 335.5 ps
   clock trim: ring_clk mean 392.1 ps, range 384.4 to 442.8 ps
   clock trim: ring_clk 28 buffers swapped, mean 261.8 ps, range 257.0 to 304.0 ps
   eco: post_grt after    worst slack max -106.8   min 4.3   tns max -2342.6

A new session on the written database with the same guides read back
(5_1_grt.odb, route.guide) read something else:

.. code-block:: text

   worst slack max -24.0   min -51.9   tns max -65.9
   clk      mean 276.0 ps, range 251.6 to 300.1 ps
   ring_clk mean 286.3 ps

Threshold swaps through OpenDB leave the session's timing off
-------------------------------------------------------------------

The hook, the ECO and the clock trims swap cells to another threshold
flavour through OpenDB, and measured the result in the same session. A
trial on close-2's tree database settled which reading is right: 400 cells
of the worst setup paths to a faster flavour read setup -40.0 ps and hold
-17.0 ps in the session, and -40.5 and +4.0 ps both after a new placement
estimate in the same session and in a new session on the written database.
The swap through the timer's own `replace_cell` gave the same -17.0 ps,
and invalidating the delays alone, or another parasitics source, did not
change it; only estimating the parasitics again did. So the nets of the
swapped cells keep parasitics that a fresh estimate does not give, and
every measurement after a swap, until the next estimate, was off: the
trim's levels, its ring_clk target, the setup rounds after the first, and
the resizer's hold repair after the swaps. That explains the trim's
"falling mean" of close-1 (95 ps) and close-2 (48 ps) and the ring_clk
overshoot above, and the hold buffers that close-2's hook inserted (620 and
293) against a timing that a new session does not see.

The repair procedures (flow/eco_moves.tcl) now read the parasitics again
after every round of swaps: the flow's global-route hook estimates from
placement and then from the routes; the ECO reads its extraction again,
the clock nets' part only during the clock trims. ring_clk is brought to
clk's mean by the buffers that all its sinks share, one swap at a time
(`balance_clock_mean`). On close-2's tree database with placement
estimates the trim step then read the same figures in its session and in a
new one:

.. code-block:: text

   clock trim: clk mean 388.8 ps, range 367.0 to 413.1 ps
   clock trim: clk 180 buffers swapped, mean 389.4 ps, range 383.6 to 394.2 ps
   clock balance: ring_clk mean 395.5 ps, target 389.4 ps
   clock balance: ring_clk 1 swaps, mean 387.9 ps, range 378.8 to 442.0 ps
   eco: trim after   worst slack max -30.9   min 8.4   tns max -350.0
   new session:      worst slack max -30.9   min 8.4   tns max -350.0

The hook's hold loop (a buffer before each endpoint that the resizer
leaves, made inside the router's incremental window) inserted one buffer
in close-2; on close-0's database it had inserted 1,597 and taken hold from
-40.6 to +7.4 ps. Made outside the window, the new nets crashed the router
during legalization (addDirtyNet), which is why they are made inside.

Detailed route
--------------

12 threads, the power grid's M1-M2 cuts at the 0.54 um pitch of close-1.
From the router's log (elapsed time, router's own memory figure):

.. list-table::
   :header-rows: 1

   * - Pass
     - Violations after it
     - Elapsed
     - Memory at its end (peak so far)
   * - pin access
     -
     - 8.0 min
     - 1.9 GB
   * - 0
     - 44,473
     - 27.6 min
     - 29.4 GB (31.7 GB)
   * - 1
     - 6,249
     - 33.0 min
     - 30.1 GB (34.2 GB)
   * - 2
     - 4,485
     - 22.3 min
     - 29.3 GB (34.2 GB)
   * - 3
     - 119
     - 10.1 min
     - 29.2 GB
   * - 4
     - 0
     - 0.9 min
     - 29.2 GB

`detailed_route` took 1 h 34 min (6,173 s) and the step 1 h 45 min; the
process peaked at 35.0 GB resident (its own report; the 15-second sampler
saw 33.4 GB). route-2, with the rail cuts at pdngen's minimum pitch, peaked
at 43.8 GB at 8 threads and took 2 h 33 min. The router's peak is 34.2 GB
against the aim of 32 GB: under it at the end of the first pass, over it
during the second. Whether 8 threads stay under 32 GB is not measured. The
M4 spacing at the time bank's pin of route-1 and route-2 did not come back:
the route ends with no violation, with the time and state banks 0.576 um
apart. The ECO's reroute (make eco's route step) was not run.

.. image:: ../doc/images/close-2-routing.png
   :width: 480

The flow's final report's picture of the routed design; the notch is the
empty northeast corner.

Sign-off run on the routed database (base)
------------------------------------------

`signoff run signoff/dmd_engine.toml --record -j 8` on the flow's own final
database (`base`), 09:18 to 10:13 UTC. Its record in runs/signoff.csv was
overwritten by a checkout before it was copied, so the figures below are
from its report (build/signoff/base/report.json) and its printed lines;
runs/signoff.csv holds the ECO database's run (below).

.. code-block:: text

   PASS  lock, placement, grid, size, structure, design, bench, coverage,
         lvs, equiv, crossings, power, macros, gatesim, parasitics, corners,
         ir, drc, exceptions, constrained, clocks, sdc, mutants, goals
   FAIL  electrical  19 of 20: nothing fails under the pending row (removed)
   FAIL  rtl         4 of 6: 4469 of 15951 registers' next states differ
                     from the RTL; 1049 of 2150 macro inputs differ
   OPEN  routing     rules/Lef58EolKeepOut/M4 and Metal_Spacing/M4: 1 each,
                     VDD and _000979_ at 40.504 97.485 um
   OPEN  slack       setup func/SS -111.6 ps, 79 of 32,946 endpoints, 2.358 ns
                     in all (bist the same); hold FF -5.1 ps, 7 endpoints
                     (func, bist, shift)
   SIGNOFF FAIL dmd_engine (not signed off): 24 passed; failed: rtl,
         electrical; open: routing, slack

Against route-2: the slew misses (240 pins at SS) and the port buffers are
gone (electrical passes); shift-mode hold (-144 ps) and removal (-55 ps)
are gone; the router's M4 spacing at the time bank's pin is gone, and a new
one, next to a VDD rail, appeared, which the router did not report. Setup
is worse (-111.6 against -57.6 ps, but 79 against 173 endpoints and 2.36
against 2.48 ns in all). IR drop 2.09%, power 95.9 mW, 128,450 cells at
synthesis, 138,508 placed.

The worst setup path runs from a commit lane's product register to
`u_commit.u_datapath.q[25]`, the sum of the three lanes: 0.457 ns of launch
clock against 0.377 ns of capture clock (80 ps of skew against it) and a
carry chain of MAJ cells, all SLVT. The flow maps the 28-bit add as a
ripple of majority cells; at placement the same path read -37.7 ps with
54 ps of skew.

The rtl check failed here and passed on route-2. The synthesis of this run
re-encoded the queue's state register: `u_queue.state` is 3 bits in the
RTL and 5 registers in the netlist (Yosys's FSM pass), and 200 RTL
registers have no partner. The bench passes on the final netlist (gatesim,
all 12 runs) and equiv passes. Keeping the encoding (an `fsm_encoding`
attribute or the FSM pass off) needs a new synthesis and is open.

Swap-only ECO
-------------

`make eco-swap` with the trim step only, on the routed database
(`SWAP_STEPS` was trim, bist and shift; the run was stopped after the trim
step, since the base run's misses in bist and shift were the endpoints of
func's, and the default is now the trim step). Extraction took about a
minute; each read of the whole extraction again about two (16 reads).

.. code-block:: text

   eco: trim before   worst slack max -111.6   min -5.1   tns max -2358.1
   clock trim: clk mean 390.1 ps, range 371.3 to 469.0 ps
   clock trim: clk 66 buffers swapped, mean 383.3 ps, range 367.1 to 408.0 ps
   clock balance: ring_clk mean 321.6 ps, target 383.3 ps
   clock balance: ring_clk 7 swaps, mean 379.2 ps, range 370.7 to 435.2 ps
   eco: electrical round 0: 102 pins over a limit, 21 drivers changed
   eco: setup round 0: 99 endpoints below 12 ps, 107 cells to a faster flavour
   eco: setup round 1: 62 endpoints below 12 ps, 0 cells to a faster flavour
   eco: hold swap round 0: 965 endpoints below 12 ps, 1815 cells to a slower flavour
   eco: hold swap round 1: 25 endpoints below 12 ps, 17 cells to a slower flavour
   eco: trim after    worst slack max -100.4   min 1.0   tns max -1307.3

The ring_clk tree stood 62 ps before clk after routing: the global-route
hook had trimmed it against the session's stale timing. The trim found no
faster flavour left on the failing paths, so setup stays a matter of the
lane sum's structure or the clock tree, not of flavours.

Sign-off run on the ECO's database
----------------------------------

`signoff run signoff/dmd_engine.toml -D results=build/flow/results/asap7/dmd_engine/eco --record -j 14`,
from 10:26 UTC; its figures are in runs/signoff.csv. Against the base run:

.. code-block:: text

   PASS  electrical  19 of 19
   OPEN  slack       setup func/SS and bist/SS -100.4 ps, 41 of 32,946
                     endpoints, 1.307 ns in all; hold met in every mode
                     and corner
   FAIL  lvs         gds/wires: 16 wires, vias or pins of the database are
                     missing from the GDS (M2)
   FAIL  drc         gds/wires as above; M2.S.6 472, M3.S.6 3,251,
                     V1.M2.EN.2 35,333, V1.S.3 18 (on 106 of 529 windows)
   OPEN  routing     5 of 22 items (the base run: 5 of 7)
   OPEN  rtl         as in the base run
   SIGNOFF FAIL dmd_engine (not signed off): 23 passed; failed: drc, lvs;
         open: rtl, routing, slack

The slack figures equal the ECO session's own. The layout failures are the
ECO's: the GDS merge of its database joined 19 paths ("short-edged begin or
end segments", none in the base merge), so the database that the ECO's
session wrote after extracting had its wires rewritten. The ECO now writes
its list of swaps and applies it to the routed database read fresh
(flow/eco_apply.tcl). Applied to base's 5_route.odb, close-2's 2,024 swaps
gave a database whose GDS merge joined no path (variant `ecofix`);
`signoff run --only drc,lvs` on it: drc 3 of 3 and lvs 7 of 7 pass
(a partial run, no sign-off; the other checks were not run on it).

The whole sign-off run on `ecofix` followed in the next session:
`signoff run signoff/dmd_engine.toml -D results=build/flow/results/asap7/dmd_engine/ecofix --record -j 6`,
14:35 to 15:52 UTC. Its recorded figures equal the ECO run's line for line
(runs/signoff.csv is unchanged), and the layout checks now pass:

.. code-block:: text

   PASS  lvs         7 of 7
   PASS  electrical  19 of 19
   PASS  drc         3 of 3
   OPEN  slack       64 of 66: setup func/SS and bist/SS -100.4 ps
   OPEN  routing     5 of 7: one M4 spacing and end-of-line keep-out,
                     VDD and _000979_ at (40.504, 97.485 um)
   OPEN  rtl         4 of 6: 4,469 of 15,951 registers' next states and
                     1,049 of 2,150 macro inputs differ (the queue's
                     re-encoded state register)
   SIGNOFF OPEN dmd_engine (not signed off): 25 passed; open: rtl,
         routing, slack

`make signoff` now runs the swap-only ECO after the detailed route and
signs off its database.
