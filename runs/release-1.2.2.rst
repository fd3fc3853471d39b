release-1.2.2: layout ECO on release-1.2's detailed route, second try
=====================================================================

Run release-1.2.2 is `make signoff-from-route
ROUTE_FROM=<release-1.2's base results>` in a clean clone at commit
f80c700, started at 04:30:15 UTC. Like run release-1.2.1 it reruns
nothing before the detailed route: its input is run release-1.2's
`5_route.odb` (`make signoff` at 9d7debc; the RTL, constraints and flow
up to the detailed route are the same at f80c700). The ECO, the views,
the sign-off command and the project's checks ran on its own results,
`build/flow/results/asap7/dmd_engine/eco/`. Steps ran at 8 threads and
the detailed route at 12. Its recorded sign-off run ends in:

.. code-block:: text

   SIGNOFF FAIL dmd_engine (not signed off): 25 passed; failed: clocks, electrical; open: slack; not applicable: frozen, antenna, rebuilt, levels, faults, record

`clocks` and `electrical` failed on one item each, the same one:
`nothing fails under the pending row dmd_engine:clocks: remove the row`
(and `dmd_engine:electrical`). Every port-skew, clock-slew and signal-slew
item of both checks passed. Both rows were removed after the run, in the
commit of this record. Setup misses by 25.5 ps and stays open under the pending row
`dmd_engine:slack`. The candidate is not released and not tagged; release
1.1 (commit 2e4794b) stays the last signed-off release.

What changed against run release-1.2.1
--------------------------------------

Only the setup part of the layout ECO (commit f80c700): it reads up to 10
paths to each endpoint below a margin of 30 ps (release-1.2.1: the worst
path only, below 20 ps), and makes a launching flop stronger when its
output slew is over 60 ps. The clock branch moves and the slew splits are
the same as in release-1.2.1. From its log (lines condensed):

.. code-block:: text

   eco: layout before     worst slack max -41.4   min 3.7   tns max -168.3
   eco_layout: 2 clock branch buffers moved, 3 clock loads moved to a sibling
   eco_layout: 2 nets split for slew
   eco_layout: 137 paths below 30.0 ps
   eco_layout: u_commit.u_datapath.lane\[0\].u_multiply.product_carry\[4\]$_SDFF_PP0_ SDFHx1_ASAP7_75t_SL -> SDFHx2_ASAP7_75t_SL (output slew 165.3 ps, endpoint slack -41.4 ps)
   eco_layout: u_commit.u_datapath.lane\[0\].u_multiply.product_carry\[5\]$_SDFF_PP0_ SDFHx1_ASAP7_75t_SL -> SDFHx2_ASAP7_75t_SL (output slew 118.3 ps, endpoint slack -36.2 ps)
   eco_layout: u_commit.u_datapath.lane\[0\].u_multiply.product_sum\[5\]$_SDFF_PP0_ SDFHx1_ASAP7_75t_SL -> SDFHx2_ASAP7_75t_SL (output slew 102.7 ps, endpoint slack -34.5 ps)
   eco_layout: u_commit.u_datapath.lane\[0\].u_multiply.product_carry\[2\]$_SDFF_PP0_ SDFHx1_ASAP7_75t_SL -> SDFHx2_ASAP7_75t_SL (output slew 166.1 ps, endpoint slack -21.5 ps)
   eco_layout: 28 cells given a stronger drive
   eco_layout: 88 nets changed
   eco_layout: wires of 140946 nets taken off, guides kept

The flow's detailed route of the result took 52 min 16 s at 12 threads,
peak 35,741,240 KB, and ended with no violation (48,256, 6,693, 4,683,
140, 7, then 0). The trim (lines condensed):

.. code-block:: text

   eco: trim before       worst slack max -25.5   min -11.6   tns max -67.9
   clock trim: clk mean 347.5 ps, range 326.7 to 366.1 ps
   clock trim: clk 179 buffers swapped, mean 347.5 ps, range 341.2 to 357.3 ps
   eco: setup round 1: 8 endpoints below 12 ps, 0 cells to a faster flavour
   eco: trim after        worst slack max -25.5   min 5.1    tns max -104.3
   eco: trim swapped 1099 cells

Why setup still misses
----------------------

The 8 endpoints are those of runs release-1.2 and release-1.2.1
(`owner_advanced[20]` to `[25]`, `try_partner[64]` and `[65]` of the
commit datapath). In a session on the ECO's routed database with its
extraction, before the trim, the worst path now starts at
`lane[0].u_multiply.product_sum[4]` (an SDFHx1 behind a BUFx2, neither at
a slow slew), and every path to these endpoints shares the chain from
`_129487_` to the captures: 26 SLVT cells and about 876 ps at SS. Making each
launching flop stronger moved the miss from -41.4 to -29.6 to -25.5 ps,
and the next launching flop is no longer the cause. Two costs in the
chain stand out:

- `_129558_` (OA21x2, the strongest OA21) at (109.2, 162.3) um drives
  its two loads at x = 85.5 um across the state bank `u_store.u_state1`
  (x 88.9 to 105.6 um): 19.5 fF at 96 ps of slew, and its load
  `_129559_` (AO21x1) then takes 70.9 ps where its neighbours take 20 to
  35 ps. A buffer beside the driver for those far loads is estimated to
  gain 30 to 40 ps; the ECO does not add one yet.
- The launching registers hang under `clkbuf_1_1_0_clk` and the capturing
  ones under `clkbuf_1_0_0_clk`, so the path shares only the root buffer
  and the 5% clock derates of the two branches count in full (about
  27 ps after the 9.5 ps of pessimism removal). Before the trim, the
  capturing leaf `clkbuf_leaf_482_clk` (10 registers) had 38.1 ps of hold
  slack at its registers and 40.9 ps of setup slack on the paths that
  they launch, and the launching leaf `clkbuf_leaf_538_clk` 119.6 ps of
  setup slack at its registers, so some of the miss could be taken by
  useful skew; a flavour swap of one leaf buffer moves it by about 5 to
  8 ps.

Sign-off items
--------------

From the recorded sign-off run (condensed):

.. code-block:: text

   fail setup/func/SS: -0.025518 ns (at least 0), u_commit.u_datapath.lane[0].u_multiply.product_sum[4]$_SDFF_PP0_/QN to u_commit.u_datapath.owner_advanced[21]$_SDFFE_PP0P_/D; 7 of 33786 endpoints miss, by 0.1043 ns in all [open]
   fail setup/bist/SS: the same path; 7 of 33808 endpoints miss, by 0.1043 ns in all [open]
   pass port_skew/func/SS/clk: 0.0052174 ns (at most 0.05555), 0 of 410 port registers over
   pass port_skew/func/FF/clk: 0.015649 ns (at most 0.05555), 0 of 410 port registers over
   pass slew/func/TT (clock pins): 18.025 ps (at most 60), 0 of 16205 pins over
   pass slew/func/SS: 0 pins over; worst u_queue.node[11].u_node.carry[11]$_DFFE_PP_/SI 0.2864 ns (at most 0.32)
   pass slew/func/FF: 0 pins over; worst _154045_/B2 0.2751 ns (at most 0.32)
   fail pending/*: nothing fails under the pending row dmd_engine:clocks: remove the row
   fail pending/*: nothing fails under the pending row dmd_engine:electrical: remove the row

Every other check passed: lock, design, bench (16 of 16), placement,
coverage (98.2% lines, 96.6% branches), mutants (100% of all, 95.0% in
control), equiv, rtl (4 of 51,181 points on random cycles), gatesim (24
of 24), lvs, drc (0 violations), crossings, structure, size, grid,
macros, parasitics, corners, power (98.51 mW), ir (2.12%), exceptions,
constrained, sdc, routing and goals.

With the two rows removed, `signoff run signoff/dmd_engine.toml --only
slack,clocks,electrical` on the run's final database (its own `--out`)
reads:

.. code-block:: text

   PASS  electrical   19 of 19 items passed
   OPEN  slack        64 of 66 items passed
   PASS  clocks       24 of 24 items passed
   SIGNOFF PARTIAL dmd_engine (not signed off): 2 passed; open: slack

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Class
     - release-1.2
     - release-1.2.2
   * - Verdict
     - SIGNOFF FAIL: structure, slack, clocks, electrical
     - SIGNOFF FAIL: clocks, electrical (pending rows only); open: slack
   * - Setup, worst mode and corner
     - -32.6 ps, 8 endpoints (179.4 ps in all)
     - -25.5 ps, 7 endpoints (104.3 ps in all)
   * - Hold, worst
     - +2.5 ps
     - +1.1 ps (func, bist and shift at FF)
   * - Port-register skew of clk, func
     - 60.2 ps SS, 83.7 ps FF (at most 55.6)
     - 5.2 ps SS, 10.9 ps TT, 15.6 ps FF
   * - Clock skew (the command's figure)
     - not read
     - 44.7 ps
   * - Signal slew
     - 327.2 ps at FF (10 pins over 320)
     - 286.4 ps at SS, 275.1 ps at FF
   * - Power, func at TT
     - 98.75 mW
     - 98.51 mW
   * - Cell area
     - 18,965.6 um2
     - 18,966.5 um2
   * - Wire length
     - 1,045,780 um
     - 1,044,845 um
   * - Detailed route peak, 12 threads
     - 35,707,356 KB
     - 35,741,240 KB (the ECO's route)

Hold fell from 2.5 to 1.1 ps. The trim's hold swaps aim at a 12 ps margin
in their own session, and the sign-off extraction reads the shortest
paths at FF a little faster; the worst hold endpoint is not traced here.

The project's checks after the sign-off run, on the same database:

.. code-block:: text

   scan: PASS, 16 chains shift as traced
   fourstate: PASS, no control output unknown after reset (6_final)
   vt_share: PASS, SLVT share 10.7% (at most 35%)
   utilization: PASS, starting 54.7% (target 54%), final 59.9%
   chains: PASS, 16 chains within 10% of each other
   clock_tree: clk      slow  16113 sinks (38 macro pins)  insertion mean  370.4 ps  range  362.8 to  405.4 ps  skew  42.6 ps
   clock_tree: clk      fast  16113 sinks (38 macro pins)  insertion mean  225.8 ps  range  208.5 to  255.9 ps  skew  47.4 ps
   clock_tree: FAIL 2 clock tree checks failed

`make signoff-from-route` ended with `signoff: FAIL in signoff-run
clock-tree`. The clk tree's skew by `make clock-tree` (all sinks, the 38
SRAM clock pins among them) fell from 89.3 and 110.7 ps in release-1.2 to
42.6 and 47.4 ps, still above the aim of 40 ps; ring_clk's is 4.2 and
4.6 ps.

Wall time
---------

The run took from 04:30:15 to 07:18:25 (2 h 48 min 9 s by `/usr/bin/time`, peak resident set 35,741,240 KB, the detailed route; `make` exit 2) UTC, by its files' times: layout
ECO step 5 min 36 s, detailed route 52 min 16 s and fill (to 05:28:31),
trim 32 min 17 s (to 06:00:48), final report and GDS to 06:05:36, views
and their check to 06:25:11, sign-off command to 07:03:33 (38 min 21 s;
its slowest check, routing, 2,300 s), then the project's checks.

What was not checked
--------------------

No full `make signoff` from a clean checkout ran at f80c700; the stages
up to the detailed route are run release-1.2's, whose inputs to those
stages are unchanged. The flow is deterministic at a fixed thread count,
but no second run has shown that it rebuilds this database bit for bit.
`make views` ran and its check passed, but its figures were not copied
into the hand-off document, and doc/test/ keeps release 1.1's chain
order and BIST map, since the candidate is not released. The two ideas
above (a buffer for `_129558_`'s far loads, useful skew at the capturing
leaf) were estimated from one session's timing and not run.

