release-1.1-rc1: first implementation of release 1.1, failed on the rtl check
=============================================================================

Run release-1.1-rc1 is `make signoff` in a clean clone of commit 5509f16
with no build folder, 17:55 to 21:02 UTC (3 h 07 min wall time by
`/usr/bin/time`), steps at 8 threads and the detailed route at 12. It is
the first implementation of the release 1.1 RTL (the rule for events at
one tick, the halo-walk window, the 28-cycle peek). Its own recorded
sign-off run ends in:

.. code-block:: text

   SIGNOFF FAIL dmd_engine (not signed off): 27 passed; failed: rtl; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every other check passes, and so do all of the project's checks, among
them `clock-tree`, so `make signoff` ends with `signoff: FAIL in
signoff-run` alone. The run is not a release, and no tag was set.

What changed against release 1.0
--------------------------------

Release 1.0 listed three functional misses. Each now has an exact check
that fails on release 1.0's RTL and passes on this one.

Events at one tick. A local particle in a border cell with a shared event
and a local event at one tick got different impulses in the two engines,
because each engine committed the entry that it had inserted first. The
walk minimum now keeps a shared candidate over a local one at an equal
time, the queue commits shared entries of a tick before local ones (bits
45:26 of an entry became the key `{T mod 2^18, local, tie}`, so the 32x46
register files are unchanged), and the engine stops with `tick_conflict`
where one particle has two shared events at one tick, which no order
settles alike (doc/spec.rst, "Events at one tick"). The review of the
first draft of the rule found four faults and the three-engine protocol
model a fifth (doc/design_review.rst, DR-21 to DR-25). On release 1.0 the
run `halo` fails with 44 errors, among them:

.. code-block:: text

   ERROR: same_tick: shared ID 1 left the event at 0014f3 as 266665c0000700003b1e000000000004, the neighbour's copy at 0014f3 as e66665c00007000004e200000000000c (expected e66665c0000700003b1e00000000000c)
   ERROR: tick_tie: ERRORS 00, expected 10
   ERROR: tick_stale: CONFLICT_TIME 000000 OWNER 0 PARTNER 0, expected 0014f3 2 0
   ERROR: tick_born: EVENTS 2, expected 1

Halo-walk window. The prediction unit now drops a halo walk's result more
than `W` after the time that the walk's entry will see. WALKS and PAIRS
count only work that is not squashed, and no halo walk's pair with another
copy, so both equal the model in every case but `epoch_capture`. On
release 1.0 the run `errors` fails on:

.. code-block:: text

   ERROR: queue_fill: PAIRS 4189, expected 4182
   ERROR: queue_fill: WALKS 302, expected 300

Integration found one more defect behind these checks. A pair event moved
a particle between two cell lists while the pair's tagged walk read them,
so the walk could read the new cell before the insert and the old one
after the remove (`ERROR: queue_fill: PAIRS 4181, expected 4182`). The
commit unit now holds such a move until the walker is idle.

Commit latency. The owner's state is read in the cycle that takes the
head, so a peek takes 28 cycles from the head read to the new states (29
in release 1.0), and every clocking run has `+peek_limit`. On release 1.0
each clocking run fails on `ERROR: peek_latency 29 is above 28 cycles`.
Two new registers give the commit as a user would read it:
MAX_COMMIT_SPAN, from the head read to the velocity write-back less the
wait at the decision, and MAX_DECISION_WAIT. The commit span of a pair
event is 37 cycles, because the walk requests, the decision, the re-read
of both counters and the two writes follow the datapath's 28 cycles. The
requirement's span from the pop to the velocity write-back (1 cycle)
stays the sign-off figure `commit_latency`, and the commit span is on the
pending list (`commit-span`).

Why the rtl check failed
------------------------

The sign-off run's rtl check reads:

.. code-block:: text

   FAIL  rtl          4 of 6 items passed, 1346 s
           fail registers: 3340 of 16248 registers' next states differ from the RTL: u_config_ring.u_core_registers.read_data[0], ...
           fail macros: 122 of 2150 macro inputs differ from the RTL: u_store.u_time1.u_macro/addr_in[0], ...
           note: 178 registers of the RTL have no partner: u_predict.s3_product_sum[69], ...

The same check, run alone on this run's databases after synthesis,
placement, the clock tree and global routing, fails in the same way, so
the cause is in the RTL and its synthesis, not in the flow. The check was
then run on the synthesized netlists of variants of the RTL (each a
`make synth` and `signoff run --only rtl`, about 20 minutes):

.. list-table::
   :header-rows: 1

   * - RTL
     - rtl check
   * - the 28-cycle peek alone
     - pass, 7 of 7 (8 points on random cycles)
   * - the rule for events at one tick alone
     - fail, as above
   * - that rule with the prediction unit of release 1.0
     - pass, 7 of 7
   * - that rule with the shared flag of the prediction unit held at 0
     - pass, 7 of 7
   * - that rule without the raise of result times to `now`
     - fail
   * - release 1.1 with the running minimum kept as a module in synthesis
     - fail
   * - release 1.1 with the running minimum's equal time taken from its
       difference, not from a comparator of its own
     - pass, 7 of 7 (19 of 51,178 points on random cycles)

In the failing checks the first proof left 29 to 33 compare points
undecided at its conflict limit. With the shared flag held at 0, the
undecided points of the passing check included registers of the running
minimum (`best_shared`, `final_tie`), which is where the variants point. A SAT run on the remaining points without that limit proved them
all equal, and the equivalence check `equiv` and the gate-level bench
`gatesim` pass on the same netlist, so the netlist is not wrong. The rtl
check then tried other readings of the RTL and reported their
differences. The change takes the equal time of two candidates from the
difference that already gives the earlier one (commit 14b9304). It
lengthens the running minimum's select path by a zero test; that path had
78 ps of setup slack at the slow corner in this run.

That change is not enough. A run of commit d4870f4 (the same RTL) through
the clock tree in a clean clone, with the rtl check run alone on each
database, gave:

.. list-table::
   :header-rows: 1

   * - Database of commit d4870f4
     - rtl check
   * - synthesized netlist
     - pass, 7 of 7 (19 points on random cycles)
   * - floorplan (flops swapped to scan flops)
     - pass (4 points on random cycles)
   * - placement (chains stitched, repair by buffers and sizes)
     - fail, 3,351 of 16,234 registers reported as differing
   * - clock tree
     - fail, 3,375 of 16,257 registers

The check is at the edge of its conflict limit on this RTL, and placement
already tips it, where release 1.0 passed up to the clock tree and beyond.
The undecided points have to be found and their logic made easier to
prove, or kept apart from the steps that restructure it, before the next
release run. Taking pin swaps out of the clock-tree stage's repair as
well (as flow/pre_grt.tcl does for global routing) cannot help on its
own, because the placed database fails already.

Found after this record: the undecided points were not the cause. Every
failing check listed about 250 registers without a partner in its
points.txt (`u_commit.event_low`, that is bits 0 to 16 of the commit
unit's event time, which synthesis had merged with the time bits of its
copy of the head entry; `u_commit.report_time` and `u_commit.state` on
both sides), where the passing checks listed at most 6. Synthesis now
keeps every register as a flop of its own, and the check passes from the
synthesized netlist to the clock tree (runs/release-1.1.rst).

Report lines
------------

Detailed route and the swap-only ECO:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 0.
   eco: post_grt after    worst slack max 30.8   min 9.4   tns max 0.0

Sign-off run, worst items condensed from its report.json:

.. code-block:: text

   slack setup/func/SS     +13.8 ps  u_commit.peek_entry[10] to u_store.forward_state[87]
   slack hold/func/FF      +12.0 ps  u_commit.u_datapath.new_owner_state[32] to numerator_axis[1].u_divide.quotient_reg[1] (SI)
   slack removal/shift/FF  +16.9 ps  ring_rst_n to u_ring_reset.stage2
   electrical slew/func/FF  307.0 ps at u_commit.count_walks[12] reset gate (at most 320)
   clocks slew/func/TT      16.5 ps (at most 60)
   ir drop/VDD 2.11 %, drop/VSS 1.83 % (at most 3)
   power total 98.03 mW on test=workload, func, TT
   mutants 29 of 30 with both benches, 90.0% of all and of control by the engine bench alone; coverage 98.3% lines, 96.7% branches

The project's checks:

.. code-block:: text

   scan: PASS, 16 chains shift as traced
   fourstate: PASS, no control output unknown after reset (6_final)
   vt_share: PASS, SLVT share 9.1% (at most 35%)
   utilization: PASS, starting 54.7% (target 54%), final 59.3%
   chains: PASS, 16 chains within 10% of each other
   clock_tree: clk      slow  15986 sinks (38 macro pins)  insertion mean  369.5 ps  range  361.4 to  382.7 ps  skew  21.3 ps
   clock_tree: clk      fast  15986 sinks (38 macro pins)  insertion mean  225.6 ps  range  211.6 to  248.1 ps  skew  36.5 ps
   clock_tree: PASS, skew within clk at most 40.0 ps at both corners

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Class
     - release-1.0
     - release-1.1-rc1
   * - Verdict
     - SIGNOFF PASS, 28 checks
     - SIGNOFF FAIL (rtl), 27 checks pass
   * - Cells at synthesis
     - 131,786
     - 133,593
   * - Setup, worst mode and corner
     - +17.2 ps
     - +13.8 ps (a commit-unit path into the store's forward register)
   * - Hold and removal
     - +11.7 ps, removal +7.2 ps
     - +12.0 ps, removal +16.9 ps
   * - Signal slew
     - 293.4 ps at FF
     - 307.0 ps at FF (the new walk counter's reset gate)
   * - Clock slew at TT
     - 25.2 ps
     - 16.5 ps
   * - clk skew, `make clock-tree`
     - 25.7 ps SS, 47.5 ps FF (fails the aim)
     - 21.3 ps SS, 36.5 ps FF (passes)
   * - clk mean insertion
     - 368.2 ps SS, 225.0 ps FF
     - 369.5 ps SS, 225.6 ps FF
   * - SLVT share
     - 10.1%
     - 9.1%
   * - IR drop
     - 2.11% VDD, 1.82% VSS
     - 2.11% VDD, 1.83% VSS
   * - Power, func at TT
     - 97.5 mW
     - 98.0 mW (more logic and flops)
   * - Router peak memory, 12 threads
     - 35,024,024 KB
     - 34,925,492 KB
   * - Throughput, workload
     - 127.7 cycles per event
     - 126.05 cycles per event
   * - Coverage
     - 98.3%, 97.0%
     - 98.3%, 96.7% (new branches of the conflict wait and the counters)
   * - Mutants, own bench
     - 30 of 30, 19 of 20
     - 90% of all and 18 of 20 by the engine bench (survivors: the queue key borrow in node 9 and the span counter, which tests added after this run catch)

The setup and slew figures are worse than release 1.0's by 3.4 ps and
13.6 ps. Both worst items are in logic that release 1.1 added or moved
(the peek's owner read in the head-take cycle feeds the forward
register, and the walk counter's pending count), and both still meet
their limits.

Wall time and peak memory by step
---------------------------------

From the flow's closing lines (`scripts/stage_times.py --samples`);
rows marked sampled come from samples every 20 s:

.. list-table::
   :header-rows: 1

   * - Step
     - Wall time
     - Peak memory
   * - synthesis (1_1 to 1_synth)
     - 4.4 min
     - 1.0 GiB
   * - floorplan and placement (2_1 to 3_5)
     - 9.7 min
     - 2.4 GiB
   * - clock tree and shift-mode hold session (4_1, 4_2, sampled)
     - 7.7 min
     - 3.0 GiB
   * - global route with the hooks (5_1_grt)
     - 35.8 min
     - 4.5 GiB
   * - detailed route, 12 threads (5_2_route)
     - 45.5 min
     - 33.3 GiB
   * - swap-only ECO (6_eco_trim, sampled)
     - 24.7 min
     - 8.8 GiB
   * - merge and report (6_1_merge, 6_report)
     - 4.5 min
     - 3.9 GiB
   * - views, sign-off run and project checks, by file times
     - 55 min
     - not sampled
   * - whole `make signoff`
     - 3 h 07 min
     - 34,925,492 KB (the detailed route)

Layout
------

.. image:: ../doc/images/release-1.1-rc1-routing.png

Drawn by the flow's final report on the ECO database.

Not checked or not met
----------------------

- The rtl check fails (above). The change in commit 14b9304 passes on
  the synthesized and floorplan databases only; from placement on the
  check still fails, and the cause is open.
- The views and the test files of this run were written and checked
  (`check_views: PASS`), but the hand-off documents stay on release 1.0,
  because this run is not signed off.
- The commit span (37 cycles) misses the requirement's 28 cycles read
  from the head read, and stays on the pending list.
- The swap-only ECO's bist and shift steps were not run (its trim alone).
