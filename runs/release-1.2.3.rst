release-1.2.3: second layout ECO round, on release-1.2.2's route
=================================================================

Run release-1.2.3 is `make signoff-from-route
ROUTE_FROM=<release-1.2.2's eco results> ECO_LAYOUT_ROUNDS=1` in a clean
clone at commit f080cae, started at 11:35:57 UTC. Its input is run
release-1.2.2's routed layout ECO (`eco/5_route.odb`, before that run's
trim), which was itself one layout ECO round on run release-1.2's
detailed route (`make signoff` at 9d7debc). So the database is the one
that `make signoff` at f080cae builds with its default of two rounds,
except that the first round here is release-1.2.2's (commit f80c700,
whose layout step had rules 1 to 3 only). The ECO, the views, the
sign-off command and the project's checks ran on its own results,
`build/flow/results/asap7/dmd_engine/eco/`. Steps ran at 8 threads and
the detailed route at 12.

The layout ECO, route, trim and views ran at f080cae from 11:35:57 to
13:46:49 UTC. The recorded sign-off run and the project's checks then ran
on the same database in the same clone, moved to commit 41a54b8, whose
only change to what they read is the pending row `dmd_engine:slack`
removed: a first `signoff run --only slack,clocks,electrical` on the
database (own `--out`, at f080cae) had passed every item of the three
checks but "nothing fails under the pending row dmd_engine:slack: remove
the row". The run at f080cae was stopped as its own sign-off run began,
since that row would have failed it. The recorded run (`make
signoff-checks FROM=build/flow/results/asap7/dmd_engine/eco
SIGNOFF_ARGS="--record -j 12"`, 13:46:57 to 14:29) ends in:

.. code-block:: text

   SIGNOFF PASS dmd_engine: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Release 1.2 is signed off with this run (tag `v1.2` on 41a54b8).

What changed against run release-1.2.2
--------------------------------------

The layout step (flow/eco_layout.tcl) has two new rules, and the trim
keeps their offsets (doc/handoff.rst, "Layout ECO and swap-only ECO"):

- Long stages: on a path below 30 ps, a logic cell whose wire to the
  path's next pin takes more than 15 ps at SS while its output slew is
  over 60 ps gets a BUFx6f of its own flavour beside it for its far
  loads. The cause was release-1.2.2's `_129558_` (OA21x2), whose net
  `_052582_` the router took 88 um round the state bank `u_store.u_state1`
  (down its east side on M3, west on M6 below the bank, up on M3) for
  24 um between the pins: 19.5 fF, 32.1 ps of wire and 96 ps of slew.
- Useful skew: each `clk` leaf buffer that clocks a register of a path
  below 15 ps takes the drive and flavour that give the best worst setup
  slack into and out of its registers, with hold kept at 6 ps or more and
  its output slew at 45 ps or less; leaves with a port register are left
  alone. In release-1.2.2 the launching registers' clock came 51 ps after
  the capturing registers' at SS with the derates (372.7 against
  321.6 ps), since they hang on different halves of the tree.
- The stronger-drive rule now takes any flop output on a path as its
  launch (a path's pins run from its endpoint back, so the old rule gave
  the 60 ps launch bound only to a flop that drove the endpoint).
- `ECO_LAYOUT_ROUNDS` (2 by default) repeats the layout step and the
  detailed route; this run is one round on release-1.2.2's.

Seven tries of this run ended in the layout step before the one
recorded here, each started from a clean clone of its commit; the fixes
are in commits a851019 to f080cae:

.. list-table::
   :header-rows: 1

   * - Try, commit
     - Ended at
     - Cause found, and the change
   * - 1, a851019
     - the first leaf of the useful-skew rule (segmentation fault)
     - a list of path ends from two searches was read after the second
       search, which frees the first's path ends; each search is now
       read before the next (e2f4f1a)
   * - 2, e2f4f1a
     - the long-stage search after the useful-skew trials (assertion in
       the timer's edge table)
     - taken for an effect of the trial swaps: long stages first, the
       extraction read again, then the useful-skew trials (3b398e7)
   * - 3, 3b398e7; 4, 82509d6; 5, 4384639
     - the same assertion, each time after the stronger-drive rule
     - taken for an effect of its swaps: the extraction read again after
       them (82509d6), the swaps made after the search (4384639), then
       moved behind the useful-skew trials (80c4965)
   * - 6, 80c4965
     - the same assertion, in the long-stage rule with no swap before it
     - the cause: the rule read pin arrivals while it still read the path
       ends' pins; it now reads every path's pins first (67fef9d)
   * - 7, 67fef9d
     - stopped by hand during the useful-skew trials: the long-stage rule
       had found no stage
     - a path's pins run from its endpoint back, and the rule paired them
       the wrong way round; the stronger-drive rule had read the order
       the same way for its launch bound (f080cae)

So the swaps were not the cause of tries 2 to 5, and the extraction read
again after the long stages (needed for the new buffers' nets) and the
order with the stronger drives last stay from those tries.

From the layout step's log (lines condensed):

.. code-block:: text

   eco: layout before     worst slack max -25.5   min -11.6   tns max -67.9
   eco_layout: 0 clock branch buffers moved, 0 clock loads moved to a sibling
   eco_layout: 0 nets split for slew
   eco_layout: 123 paths below 30.0 ps
   eco_layout: 19 cells to be given a stronger drive, after the useful-skew trials
   eco_layout: _052582_ (OA21x2_ASAP7_75t_SL, output slew 119.3 ps, 32.1 ps of wire to _129559_/B) drives 2 of 2 loads through eco_stage_0 (BUFx6f_ASAP7_75t_SL)
   eco_layout: _121157_ (NOR2x1_ASAP7_75t_SL, output slew 200.0 ps, 28.8 ps of wire to u_commit.u_datapath.lane[0].u_multiply.product_sum[10]$_SDFF_PP0_/D) drives 1 of 1 loads through eco_stage_1 (BUFx6f_ASAP7_75t_SL)
   ...
   eco_layout: 11 long stages buffered
   eco_layout: useful skew: clkbuf_leaf_538_clk BUFx12_ASAP7_75t_L -> BUFx12f_ASAP7_75t_SL (worst setup at its registers -6.3 -> 6.3 ps, hold 13.2 -> 14.8 ps)
   eco_layout: useful skew: clkbuf_leaf_482_clk BUFx12_ASAP7_75t_L -> BUFx4_ASAP7_75t_R (worst setup at its registers -5.6 -> 14.8 ps, hold 12.5 -> 8.7 ps)
   ...
   eco_layout: 12 leaf buffers tried for useful skew, 12 changed
   eco_layout: 19 cells given a stronger drive
   eco_layout: 112 nets changed
   eco_layout: wires of 140932 nets taken off, guides kept

The slacks in the useful-skew lines are the session's, with the new
buffers' nets estimated as straight wires from placement: for
`eco_stage_0`, whose net the router had taken round the bank, that is
short of what the route will give. Eleven long stages were buffered,
among them five where the driver is itself a buffer (`net15660`,
`net12395`, `net12396`, `net15700`, `net11170`); the rule does not leave
buffers out.

The flow's detailed route of the result took 55 min 4 s at 12 threads
(`detailed_route` 49 min 36 s), peak 35,812,252 KB, and ended with no
violation (the last iterations: 233, 4, then 0). The trim (lines
condensed):

.. code-block:: text

   eco: trim before       worst slack max 15.7   min -12.0   tns max 0.0
   clock trim: 134 registers below useful-skew leaves left out of the balance
   clock trim: clk mean 347.6 ps, range 326.9 to 366.8 ps
   clock trim: clk 169 buffers swapped, mean 347.8 ps, range 341.7 to 358.6 ps
   clock balance: ring_clk 7 swaps, mean 346.2 ps, range 344.1 to 382.5 ps
   eco: hold swap round 0: 459 endpoints below 12 ps, 892 cells to a slower flavour
   eco: hold swap round 1: 13 endpoints below 12 ps, 13 cells to a slower flavour
   eco: setup round 0: 1 endpoints below 12 ps, 18 cells to a faster flavour
   eco: trim after        worst slack max 14.2   min 4.5   tns max 0.0
   eco: trim swapped 1101 cells

Setup before the trim, with the routed wires extracted, was +15.7 ps
(release-1.2.2: -25.5 ps at the same point). The clock ranges above
leave out the 134 registers below the 12 changed leaves.

Sign-off items
--------------

From the recorded sign-off run's report (condensed):

.. code-block:: text

   pass setup/func/SS: 0.014153 ns (at least 0), u_commit.u_datapath.lane[0].u_multiply.product_sum[20]$_SDFF_PP0_/QN to u_commit.u_datapath.lane[0].dr_round$_SDFFE_PP0P_/D
   pass hold/func/FF: 0.002011 ns (at least 0), scan_in[1] to u_store.u_alloc.taken[413]$_SDFF_PP0_/SI
   pass hold/func/SS: 0.012222 ns (at least 0), u_commit.report_time[13]$_SDFFE_PP0P_/QN to u_commit.u_datapath.divider_multiples[23]$_DFFE_PP_/SI
   pass port_skew/func/SS/clk: 0.0052311 ns (at most 0.05555), 0 of 410 port registers over
   pass port_skew/func/FF/clk: 0.015847 ns (at most 0.05555), 0 of 410 port registers over
   pass slew/func/TT (clock pins): 29.702 ps (at most 60), 0 of 16205 pins over
   pass slew/func/SS: 0 pins over; worst _154045_/B2 0.2965 ns (at most 0.32)
   pass drop/VDD: 2.1181 % (at most 3); drop/VSS: 1.829 %
   pass rtl: 16450 of 16456 registers' next states proved, 0 differences in 64 random runs of 20000 cycles

Setup and hold are the same in func, bist and shift where the modes share
the path (setup +14.2 ps at SS in func and bist, +1,409.3 ps in shift;
hold +2.0 ps at FF in all three). Every check passed: lock, design, bench
(16 of 16), placement, coverage (98.2% lines, 96.6% branches), mutants
(100% of all, 95.0% in control), equiv, rtl, gatesim (24 of 24), lvs,
drc, crossings, structure, size, grid, macros, parasitics, corners,
power (98.54 mW), ir, exceptions, constrained, sdc, routing, slack,
clocks, electrical and goals.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Class
     - release-1.2.2
     - release-1.2.3
   * - Verdict
     - SIGNOFF FAIL: clocks, electrical (pending rows only); open: slack
     - SIGNOFF PASS
   * - Setup, worst mode and corner
     - -25.5 ps, 7 endpoints
     - +14.2 ps (`lane[0].dr_round`)
   * - Hold, worst
     - +1.1 ps
     - +2.0 ps (func, bist and shift at FF)
   * - Port-register skew of clk, func
     - 5.2 ps SS, 15.6 ps FF
     - 5.2 ps SS, 11.1 ps TT, 15.8 ps FF
   * - Clock skew (the command's figure)
     - 44.7 ps
     - 47.4 ps
   * - Clock slew at TT
     - 18.0 ps
     - 29.7 ps (the useful-skew leaves' weaker drives)
   * - Signal slew
     - 286.4 ps at SS
     - 296.5 ps at SS
   * - Power, func at TT
     - 98.51 mW
     - 98.54 mW
   * - Cell area
     - 18,966.5 um2
     - 18,967.8 um2
   * - Wire length
     - 1,044,845 um
     - 1,044,451 um
   * - Detailed route peak, 12 threads
     - 35,741,240 KB
     - 35,812,252 KB

The project's checks after the sign-off run, on the same database:

.. code-block:: text

   scan: PASS, 16 chains shift as traced
   fourstate: PASS, no control output unknown after reset (6_final)
   vt_share: PASS, SLVT share 10.7% (at most 35%)
   utilization: PASS, starting 54.7% (target 54%), final 59.9%
   chains: PASS, 16 chains within 10% of each other
   clock_tree: clk      slow  16113 sinks (38 macro pins)  insertion mean  370.7 ps  range  350.5 to  405.7 ps  skew  55.3 ps
   clock_tree: clk      fast  16113 sinks (38 macro pins)  insertion mean  226.0 ps  range  206.6 to  256.5 ps  skew  50.0 ps
   clock_tree: FAIL 2 clock tree checks failed

`make signoff-checks` ended with `signoff: FAIL in clock-tree` (exit 2,
at 14:43:33). The clk tree's skew over all sinks rose from 42.6 and
47.4 ps in release-1.2.2 to 55.3 and 50.0 ps: its earliest sink at SS is
`lane[1].u_multiply.product_carry[10]`, below a leaf that the useful-skew
rule made faster (BUFx16f SLVT), and its latest an SRAM clock pin of
queue node 12 (405.7 ps), which the rule did not touch. The aim of 40 ps
stays open on the pending list; ring_clk's skew is 3.8 and 4.2 ps.
`make test-files` wrote the chain order and BIST map from this database
into doc/test/ (16 chains, 22 BIST result bits).

Wall time
---------

The run took from 11:35:57 to 13:46:49 UTC for the ECO and views, by its
files' times: layout ECO step 22 min 21 s (to 11:58:18; the useful-skew
trials about 12 min of it), detailed route 55 min 4 s and fill (to
12:53:43), trim 27 min 47 s (to 13:21:30), final report and GDS to
13:26:16, views and their check to 13:46:49. The sign-off command took
from 13:46:57 to about 14:29 (42 min at `-j 12`), then the project's
checks to 14:43:33. The first sign-off command at f080cae (`--only
slack,clocks,electrical`, `-j 4`) ran beside the views from 13:26:33.

What was not checked
--------------------

No `make signoff` from a clean checkout ran at 41a54b8. It would run
both layout rounds with the current rules, and its first round would
differ from release-1.2.2's (which had only the first three rules and the
old reading of a path's launch), so its database is not shown to equal
this one; the signed-off database is rebuilt by the three runs named at
the top, each from its commit. The hold margin is thin (+2.0 ps at FF, a
scan path from `scan_in[1]`). The long-stage rule buffered five nets
whose driver is already a buffer; whether each of those helped was not
traced. The useful-skew trials judge with the session's stale parasitics
after each swap and with the new buffers' nets estimated as straight
wires.

Readings after the run
----------------------

These were read in a later session on this run's database and reports,
in the run's clone at 41a54b8, for the hand-off document and the
integration guide; nothing was written into the database or the reports.

Drop map: `python3 scripts/ir_map.py NET <run>/ir/NET.voltage.csv 0.7
PNG` on the sign-off run's voltage files:

.. code-block:: text

   ir_map: VDD 309651 points, worst 14.83 mV (2.12% of 0.7 V) at u_queue.node\[13\].u_node.u_sram.u_macro (218.63, 51.50)
   ir_map:   queue SRAMs (u_queue.node[*])            worst  14.83 mV (2.12%) at u_queue.node\[13\].u_node.u_sram.u_macro (218.6, 51.5)
   ir_map:   state banks (u_store.u_state*)           worst   4.28 mV (0.61%) at u_store.u_state0.u_macro (10.5, 179.6)
   ir_map:   time banks (u_store.u_time*)             worst   4.93 mV (0.70%) at u_store.u_time0.u_macro (6.3, 116.3)
   ir_map:   cell lists (u_walker / u_store cells)    worst   4.07 mV (0.58%) at u_store.u_cells1.u_macro (70.4, 200.8)
   ir_map:   standard cells                           worst  12.30 mV (1.76%) at clkbuf_leaf_903_clk (212.4, 52.6)
   ir_map: VSS 309651 points, worst 12.80 mV (1.83% of 0.7 V) at u_queue.node\[4\].u_node.u_sram.u_macro (63.52, 9.94)
   ir_map:   queue SRAMs (u_queue.node[*])            worst  12.80 mV (1.83%) at u_queue.node\[4\].u_node.u_sram.u_macro (63.5, 9.9)
   ir_map:   state banks (u_store.u_state*)           worst   3.82 mV (0.55%) at u_store.u_state0.u_macro (10.5, 179.6)
   ir_map:   time banks (u_store.u_time*)             worst   6.01 mV (0.86%) at u_store.u_time0.u_macro (6.3, 115.9)
   ir_map:   cell lists (u_walker / u_store cells)    worst   4.92 mV (0.70%) at u_store.u_cells0.u_macro (37.3, 200.4)
   ir_map:   standard cells                           worst  11.84 mV (1.69%) at clkbuf_leaf_901_clk (209.2, 49.7)

The voltage files' extreme pins give 14.827 mV on VDD (0.685173 V) and
12.803 mV on VSS, which leave 6.173 mV and 8.197 mV of the 21 mV limit.
The power report's macro figure, 53.80 mW, is the 44 mW that the
configuration adds for the 22 macros and 9.80 mW that the instances'
table gives them from their Liberty views.

Hold without the input drivers: the views' writing sessions leave the
SDC's `set_driving_cell` out, and read func hold -0.0 ps at SS and
+0.6 ps at FF. An OpenROAD session at 4 threads did the same on
`eco/6_final.odb` with the views' SPEF of the corner (the corner's
Liberty files, `read_spef`, `set ::clock_tree_built 1`, a
`set_driving_cell` that does nothing, `read_sdc constraints/func.sdc`,
`read_spef` again, `set_propagated_clock [all_clocks]`):

.. code-block:: text

   probe: slow db setup 14.15 hold -0.04     mesh_in_data[126] -> u_mesh_port.u_in_fifo.entry0[126]$_DFFE_PP_/D
   probe: fast db setup 222.25 hold 0.59     scan_in[1] -> u_store.u_alloc.taken[413]$_SDFF_PP0_/SI

At SS that path launches at 294.0 ps (the reference register's early
clock) and is captured at 335.3 ps with 8 ps of uncertainty and 4.2 ps of
hold time. With the drivers read (the same session without the
`set_driving_cell` stub), the `clk` pin's own driver delays the whole tree
by about 31 to 35 ps and the same path reads +15.4 ps at SS (launch
324.8 ps, capture 370.3 ps); the sign-off run reads +12.2 ps at SS and
+2.0 ps at FF with the drivers. The reference register for `clk` was
`u_commit.u_datapath.try_partner[56]`, whose late clock at SS is
370.7 ps, the tree's mean.
