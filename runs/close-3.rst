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

The first attempt stopped in the global-route hook after 46 minutes: the
hook's `refresh_parasitics` took no argument, and the repair procedures
now pass a scope (`wrong # args`, fixed in commit d521f77; close-2's
global route had run an older hook). The stage was run again from the
tree's database and took 1 h 21 min.

No overflow (30.47% of the resources; close-2 30.12%; M2 48.1%, M3 38.9%,
M4 37.4%). The flow's repair inserted 880 buffers for slew and
capacitance; its setup repair went from -172.5 ps (1,213 endpoints) to
-11.8 ps (79 endpoints) by its own reading (close-2: -219.4 to -116.6 ps,
stuck on the lane sum); hold repair inserted 358 buffers. The hook, which
estimates the parasitics again before it reads, then found -77.3 ps: the
resizer's own figure after its swaps is optimistic in the same way as the
OpenDB swaps of close-2 (see its record). The hook:

.. code-block:: text

   eco: post_grt before   worst slack max -77.3   min 9.7   tns max -3058.4
   clock trim: clk mean 378.0 ps, range 358.1 to 433.0 ps
   clock trim: clk 208 buffers swapped, mean 378.6 ps, range 372.2 to 408.3 ps
   clock balance: ring_clk mean 389.6 ps, target 378.6 ps
   clock balance: ring_clk 1 swaps, mean 381.8 ps, range 377.4 to 434.9 ps
   eco: electrical round 0: 35 pins over a limit, 4 drivers changed
   eco: setup round 0: 1035 endpoints below 30 ps, 4405 cells to a faster flavour
   eco: setup round 5: 10 endpoints below 30 ps, 9 cells to a faster flavour
   eco: setup round 4: 8 endpoints below 30 ps, 0 cells to a faster flavour
   eco: post_grt after    worst slack max 5.1   min 10.0   tns max 0.0

Hold repair inside the hook inserted 72 and 86 buffers; no endpoint was
left for the hook's own hold buffers. With global-route parasitics, setup
and hold are met at the slow and fast corners in func (+5.1 ps and
+10.0 ps), short of the hook's 30 ps setup margin at 8 endpoints. SLVT
share on the global-route database 10.2% (`scripts/vt_share.tcl`).

The rtl check on close-3's netlist, as a probe: `signoff run --only rtl`
on a scratch results folder holding the synthesized netlist and the
global-route database in place of the final one (the logic that the
detailed route and the swap-only ECO leave unchanged). 7 of 8 items pass
in 850 s; the eighth asks for the pending row to go, since nothing fails
under it, and the row is removed. Three of 50,272 compare points rest on
20,000 random cycles instead of a proof (`u_mesh_port.pending_op[2]`,
`[3]`, `req_op[3]`). It is no sign-off run; the final database has not been
checked.

A separate session on the global-route database (the flow's loader, the
route guides read back, each mode's constraints read in turn) read func
at setup +34.7 ps and hold -15.6 ps, with routes missing to pins of the
hook's new buffers (EST-0026); its later modes read the constraints on
top of func's, which read_sdc does not clear (shift -7,451 ps), so only
func is quoted and its hold figure is not judged. The swap-only ECO after
the detailed route is where hold is read with the extracted wires.

The checks that `make ci` runs after placement pass on close-3's placed
database (`make check-floorplan`: 16 chains of 985 to 986 flops, all
passed; `make early`: sdc, constrained, exceptions pass; `make vt-share`:
SLVT 7.3%), and `signoff run --only lock,design,bench,coverage,mutants`
on the changed RTL passes (mutants as before: survivor 103 alone in
control).

Detailed route
--------------

The first attempt (18:09 UTC, 12 threads) was stopped with its session in
the second pass. The build folder did not survive, so the whole run was
made again from a clean build folder at commit 61dc40e, whose flow and RTL
equal de4084f with the hook fix: `make eco-swap` from synthesis, steps at
8 threads and the detailed route at 12. Synthesis, placement
(`make timing-place`: WNS -29.0 ps, TNS -359.1 ps, 44 endpoints), the
tree (3,008 hold buffers; shift session -48.3 to +10.0 ps with 68 buffers)
and global route (hook: -77.3 to +5.1 ps setup, +10.0 ps hold) repeated
the first attempt's figures exactly.

The detailed route took 65 minutes with no violation left:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 45182.   (first pass)
   [INFO DRT-0199]   Number of violations = 6437.
   [INFO DRT-0199]   Number of violations = 4402.
   [INFO DRT-0199]   Number of violations = 163.
   [INFO DRT-0199]   Number of violations = 0.
   Elapsed time: 1:05:17[h:]min:sec. ... Peak memory: 35002376KB.

The router's peak was 34.2 GB (33.4 GiB) in its second pass, as in close-2
(34.2 GB), so the 32 GB aim is still missed by about 2 GB at 12 threads.
Wall time and peak memory by step (`scripts/stage_times.py`):

.. list-table::
   :header-rows: 1

   * - Step
     - Wall time
     - Peak memory
   * - synthesis (1_2_yosys)
     - 6.1 min
     - 0.6 GB
   * - global placement
     - 9.9 min
     - 2.4 GB
   * - clock tree (4_1_cts)
     - 13.0 min
     - 2.8 GB
   * - global route with the hook
     - 65.0 min
     - 4.5 GB
   * - detailed route, 12 threads
     - 65.3 min
     - 33.4 GB

The routing check on the routed database (`signoff run --only routing`
with the routed database in place of the final one, as a probe) passes
6 of 7 items; the seventh asks for the pending routing row to go, since
nothing fails under it. The M4 spacing beside VDD of close-2 is not there,
and no other rule fails, so the row is removed.

Swap-only ECO
-------------

`make eco-swap` on the routed database, in one session with the extracted
wires (func, slow and fast corners). The routed database read +3.9 ps of
hold and -6.6 ps of setup, and eight pins over the 320 ps slew limit, the
worst 342.0 ps:

.. code-block:: text

   eco: trim before
   worst slack max -6.6
   worst slack min 3.9
   _226183_/A2                 320.00  342.02  -22.02 (VIOLATED)
   clock trim: clk mean 341.9 ps, range 329.2 to 380.6 ps
   clock trim: clk 174 buffers swapped, mean 342.4 ps, range 334.5 to 380.6 ps
   clock balance: ring_clk 2 swaps, mean 343.2 ps, range 338.1 to 395.6 ps
   eco: electrical round 0: 119 pins over a limit, 25 drivers changed
   eco: setup round 0: 9 endpoints below 12 ps, 36 cells to a faster flavour
   eco: hold swap round 0: 536 endpoints below 12 ps, 1030 cells to a slower flavour
   eco: hold swap round 1: 14 endpoints below 12 ps, 14 cells to a slower flavour
   eco: trim after
   worst slack max -8.3
   worst slack min 8.7

The setup round left no endpoint below its 12 ps margin, and the hold
swaps then took setup to -8.3 ps. Each hold swap keeps 30 ps of setup
slack on its own cell, but the 1,030 swaps of one round are chosen before
any of them is timed, so swaps along one path add up. Commit 58b2aa9 runs
the slew repair and the setup round again after the hold swaps. The ECO
made again with it (second ECO, the database signed below):

.. code-block:: text

   eco: electrical round 0: 77 pins over a limit, 3 drivers changed
   eco: setup round 0: 6 endpoints below 12 ps, 68 cells to a faster flavour
   eco: trim after
   worst slack max 15.7
   worst slack min 7.8
   _226183_/A2                 320.00  342.03  -22.03 (VIOLATED)
   _197848_/A                  320.00  322.68   -2.68 (VIOLATED)
   _125090_/B                  320.00  321.24   -1.24 (VIOLATED)
   eco: trim swapped 1338 cells

A sign-off probe on this database (`--only slack,electrical,drc,lvs`)
passed slack in every mode and corner (setup +15.7 ps, hold +5.7 ps),
drc and lvs, and failed electrical on those three pins alone, all loads of
one net (net13955): a BUFx10 at (143.5, 149.6 um) drives them 70 um to
the west, and sign-off reads 342 ps at SS, 337 ps at TT and 336 ps at FF.
The driver has no faster flavour. A third version that swapped the drivers
of such a driver's inputs was started and stopped: the slew at FF shows
that the wire, not the input slew, sets it, so the change was reverted
(commit d852aa0) and `make eco-swap` makes the second ECO's database. The
net needs a buffer near its loads, which means routing the net again; the
swap-only ECO moves no pin.

Clock trim after the route: clk spread 51.4 ps before and 46.1 ps after
(mean 342.4 ps), in the ECO session; the trim did not move the latest
sinks (380.6 ps), and their cause was not read.

Sign-off run
------------

The whole run on the ECO's database, recorded (runs/signoff.csv):
`signoff run signoff/dmd_engine.toml -D
results=build/flow/results/asap7/dmd_engine/eco --record -j 12`, at
commit 83c611d, 29 minutes.

.. code-block:: text

   PASS  slack        66 of 66 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          7 of 7 items passed
   PASS  routing      6 of 6 items passed
   PASS  rtl          7 of 7 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  ir           2 of 2 items passed   (VDD 2.11%, VSS 1.82%)
   PASS  power        4 of 4 items passed   (97.61 mW, func, TT)
   OPEN  electrical   10 of 19 items passed
         fail slew/func/SS 3 pins over; worst _226183_/A2 0.342 ns (at most 0.32)
         fail slew/func/FF 1 pins over; worst _226183_/A2 0.3358 ns (at most 0.32)
   FAIL  clocks       21 of 24 items passed
         fail slew/func/TT: 71.091 ps (at most 60),
              u_commit.u_datapath.tile_q_inverted[3]$_DFFE_PP_/CLK; 1 of 15773 pins over
   figures: ... power_mw=97.608 period_ns=1.111 setup_slack_ns=0.015707 hold_slack_ns=0.005676
   SIGNOFF FAIL dmd_engine (not signed off): 26 passed; failed: clocks; open: electrical

The clock pin over the limit belongs to a leaf net of six sinks driven by
`clkbuf_leaf_482_clk` (BUFx12, SLVT, not swapped by the ECO), the flop
21 um from it. The same flop is the latest sink of clk at both corners
(`make clock-tree`, below): its clock arrives at 405.0 ps at SS against a
mean of 365.0 ps, while the sinks of the other nine die columns end by
387.6 ps. One late leaf wire therefore sets the clock slew miss and a
large part of the skew. Whether the
detailed route detoured that wire or the tree's clustering left the flop
far from its buffer was not read; the fix needs a clock buffer beside the
flop or a shorter route, both of which need a route of the net.
The routed database before the ECO gives the same figure (probe with
`--only clocks` on the detailed route's database: 71.091 ps at TT at the
same pin), so the ECO's clock trim did not cause it.

The project's checks on the same database: `make scan-final` (16 chains
shift as traced), `make fourstate-final`, `make vt-share-final` (SLVT
10.2%), `make utilization` (54.0% at synthesis, 58.8% final), `make chains`
(985 to 986 flops) pass, and `make views` wrote every view with
`check_views: PASS` (doc/handoff.rst). `make test-files` wrote the chain
order and BIST map from it (doc/test/). `make clock-tree` fails its 40 ps
aim:

.. code-block:: text

   clock_tree: clk      slow  15684 sinks (38 macro pins)  insertion mean  365.0 ps  range  355.7 to  405.0 ps  skew  49.4 ps
   clock_tree:                earliest u_commit.u_datapath.b_square_carry[24]$_SDFFE_PP0P_/CLK, latest u_commit.u_datapath.tile_q_inverted[3]$_DFFE_PP_/CLK
   clock_tree: clk      fast  15684 sinks (38 macro pins)  insertion mean  222.2 ps  range  210.9 to  278.3 ps  skew  67.3 ps
   clock_tree: ring_clk slow    127 sinks (0 macro pins)  insertion mean  363.7 ps  range  358.8 to  371.3 ps  skew  12.5 ps
   clock_tree: FAIL skew of clk at the slow corner is 49.4 ps, above 40 ps

The report's groups by die column put every other column's latest sink
by 387.6 ps; the second latest sink of the flop's own column was not read.

Before and after, close-2's ECO database against close-3's:

.. list-table::
   :header-rows: 1

   * - Class
     - close-2 (ECO, sign-off)
     - close-3 (ECO, sign-off)
   * - setup, worst
     - -100.4 ps, 41 endpoints
     - +15.7 ps
   * - hold, worst
     - met
     - +5.7 ps
   * - signal slew
     - met
     - 3 pins of one net, 342 ps
   * - clock slew
     - met
     - 1 pin, 71.1 ps at TT
   * - routing
     - one M4 rule beside VDD
     - clean
   * - rtl check
     - fails (queue state re-encoded)
     - passes
   * - router peak
     - 34.2 GB
     - 34.2 GB
   * - clk spread after the trim (ECO session)
     - 40.9 ps, mean 383.3 ps
     - 46.1 ps, mean 342.4 ps

Not checked
-----------

Bist and shift were not timed at global route (the hook times func, and
the separate session above read the modes' constraints on top of each
other); the sign-off run times them on the final database. The placement
figure's paths were not read beyond the worst of each unit. The router's
memory aim (32 GB) is missed by about 2 GB. The third ECO version
(upstream swaps) was not run to its end. The swap-only ECO's bist and shift
steps were not run, since `SWAP_STEPS` holds the trim step alone and
sign-off found no miss in those modes.
