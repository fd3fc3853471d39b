close-4: clock sinks and slow wires across the bank column
==========================================================

`make signoff` at commit b0be603 from a clean clone of main with no build
folder, 02:36 to 06:39 UTC (4 h 03 min wall time), steps at 8 threads and
the detailed route at 12. The RTL is that of close-3 (comments aside), and
the synthesized netlist equals close-3's apart from its source-line
attributes. The run is not a release: its sign-off run ends in SIGNOFF FAIL
on the rtl check, so no tag was made.

Cause
-----

Both of close-3's last misses sat across the column of state and time
banks (x 88.9 to 105.6 um):

- Clock slew. The tree builder's sink clustering does not see the macros.
  `u_commit.u_datapath.tile_q_inverted[3]` stood 21 um east of its leaf
  buffer with the state bank between them; the leaf net took 110 um of
  wire, mostly on M5 and M6 (its half-perimeter is 35 um), and the pin read
  71.1 ps at TT against 60 ps. The same flop was the tree's latest sink.
  On close-3's tree, 18 sinks had a macro on the straight box to their
  leaf buffer, and 8 of them had a macro across both L-shaped routes.
- Signal slew. net13955 ran from a BUFx10 east of the column to three
  loads 70 um west of it. The post-route hook can only change drivers,
  and the flow's own repair runs before the hook's incremental routing
  changes the routes. A new global route of close-3's database after the
  hook (a probe session) put 51 pins over 320 ps at SS, net13955 among
  them at 375 ps.

Fix
---

- flow/post_cts.tcl: each sink with a macro across both L-shaped routes to
  its leaf buffer moves to the nearest leaf of the same tree with no macro
  in between. On close-3's placement (same placement as this run):

  .. code-block:: text

     post_cts: u_commit.u_datapath.tile_q_inverted\[3\]$_DFFE_PP_ from clkbuf_leaf_482_clk to clkbuf_leaf_507_clk, 3.8 um away
     post_cts: moved 8 clock sinks to a leaf on their side of a macro

- flow/post_grt.tcl: the resizer's `repair_design` inside the hook's
  incremental window, at the flow's slew and capacitance margins, with a
  wire length limit at the resizer's own break-even length (151 um). In
  the probe on close-3's database it left no pin over 320 ps (232 buffers,
  164 s). A limit of 80 um was tried in the same probe and dropped: it
  split 1,167 nets, cost 37 ps of setup and left 43 pins of net15710,
  which also crosses a bank, at up to 568 ps. With no limit at all the
  result was the same as at 151 um (no pin over, setup -38.0 ps in the
  probe before the hook's setup round).

Report lines
------------

Clock tree and global route:

.. code-block:: text

   post_cts: moved 8 clock sinks to a leaf on their side of a macro
   [INFO RSZ-0032] Inserted 3004 hold buffers.
   eco: post_grt before   worst slack max -51.7   min 8.4   tns max -966.2
   clock trim: clk 233 buffers swapped, mean 378.8 ps, range 372.4 to 396.5 ps
   eco: electrical round 3: 84 pins over a limit, 2 drivers changed
   post_grt: buffers on wires over 151 um
   [INFO RSZ-0034] Found 7 slew violations.
   [INFO RSZ-0037] Found 106 long wires.
   [INFO RSZ-0038] Inserted 125 buffers in 108 nets.
   eco: post_grt after    worst slack max 15.6   min 10.0   tns max 0.0

Detailed route (0 violations, 1,009,092 um of wire, 1,501,882 vias) and
the swap-only ECO:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 0.
   Elapsed time: 1:00:09[h:]min:sec. ... Peak memory: 35064068KB.
   eco: trim before   worst slack max -11.6   min 2.5   tns max -64.5
   _135851_/B                            320.00  331.19  -11.19 (VIOLATED)
   _135850_/Y                            320.00  324.43   -4.43 (VIOLATED)
   clock trim: clk 185 buffers swapped, mean 346.0 ps, range 339.9 to 365.7 ps
   eco: trim after    worst slack max 12.6   min 8.0   tns max 0.0
   eco: trim swapped 1356 cells

The two pins over the limit before the ECO belong to another net across
the time bank (an AOI21x1 at (100.4, 117.5 um) driving one load at
(81.6, 122.0 um)); the ECO's faster flavour of the driver brought it under
320 ps. A sign-off probe on the routed database before the ECO
(`--only electrical,clocks`) read the same two pins and passed clocks
(24 of 24 items).

Sign-off run (the run's own `signoff run --record -j 12`, 25 minutes):

.. code-block:: text

   PASS  electrical   19 of 19 items passed
   PASS  slack        66 of 66 items passed
   PASS  clocks       24 of 24 items passed
   PASS  routing      6 of 6 items passed
   FAIL  rtl          4 of 6 items passed
         fail registers: 3663 of 15962 registers' next states differ from the RTL: u_config_ring.u_core_registers.read_data[0], ...
         fail macros: 122 of 2150 macro inputs differ from the RTL: u_store.u_time1.u_macro/addr_in[0], ...
         note: 194 registers of the RTL have no partner: u_predict.s3_product_sum[69], ...
         note: 63 registers of the final netlist have no partner: _233355_, _233357_, scan_lockup_0, u_commit.report_time[0], ...
   SIGNOFF FAIL dmd_engine (not signed off): 27 passed; failed: rtl

The project's checks (`make signoff-checks`): scan-final, fourstate-final,
vt-share-final (SLVT 10.1%), utilization (54.0% start, 58.9% final) and
chains (16 chains of 985 and 986 flops) pass; clock-tree fails its 40 ps
aim at the fast corner:

.. code-block:: text

   clock_tree: clk      slow  15684 sinks (38 macro pins)  insertion mean  368.9 ps  range  359.6 to  388.3 ps  skew  28.7 ps
   clock_tree: clk      fast  15684 sinks (38 macro pins)  insertion mean  225.3 ps  range  214.6 to  260.9 ps  skew  46.3 ps
   clock_tree: FAIL skew of clk at the fast corner is 46.3 ps, above 40 ps

`make views` wrote every view and its check passed (`check_views: PASS`,
`check_gds: PASS`).

The rtl check
-------------

The rtl check passed on close-3's final netlist with the same RTL and the
same synthesized netlist (rerun at commit de26b8e: 7 of 7 items in
397 s, 3 of 50,272 points on random cycles as before) and fails on
close-4's, twice (in the run, and alone with `--only rtl -j 6`, same
figures). On close-4's netlist the command read the RTL a second way
(its `read_slang-optimised` and `read_verilog-optimised` folders), which
it did not on close-3's, and the registers it reports without a partner
come from that reading. The flop of `u_bist.address[0]`, which it lists as
unmatched, has the same clock, D, SE and QN nets in both final netlists
(its SI net differs, since the scan stitching follows the placement).
equiv (6 of 6 items) and gatesim (24 of 24, the bench on the synthesized
and final netlists) pass on close-4.

Probes with `--only rtl` on scratch results folders, each holding the
synthesized netlist and one database in place of the final one:

.. list-table::
   :header-rows: 1

   * - Database
     - rtl
   * - close-4 after the clock tree (4_cts.odb, sinks moved)
     - pass (3 points on random cycles, as close-3)
   * - close-4 after global route (5_1_grt.odb, with the hook)
     - fail, the same figures as the final database
   * - close-3 after global route with the new `repair_design` applied
       in a probe session (limit 151 um, and no limit)
     - pass in both (7 of 7 items apart from the pending row)

So the trigger is in close-4's global route stage, and the new repair
alone on close-3's database does not set it off. What in close-4's
global-route database sets the check off was not found; the item stays
open in signoff/pending (not a 'tool:' row, since no fault of the command
is shown).

Found after the run (at commit 8b0fd0a): the global-route stage's setup
repair had exchanged the inputs of 82 commutative gates (`Swapped pins on
82 instances`), 34 of them XNOR and XOR gates, many in the commit lanes'
multiply adders; the other changes of the stage are sizes, threshold
flavours and buffers, and the registers keep their names
(scripts/pin_roots.tcl and scripts/pin_swaps.py on the two databases). In
the check's folder the proof of the first reading left one compare point
undecided (`abc.rest.aig`, one output of 16,936); a SAT run on that
remainder without the conflict limit showed it unsatisfiable, that is,
equal, after 46,865 conflicts, against the check's 3,000. With the 82 swaps
put back on the same global-route database (the script that
scripts/pin_swaps.py writes), the check passes: 7 of 7 items in 358 s,
3 points on random cycles as before. The flow now skips pin swaps in that
stage (flow/pre_grt.tcl); the next run is the release run.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Class
     - close-3 (sign-off on its ECO database)
     - close-4 (sign-off on its ECO database)
   * - Setup, worst mode and corner
     - +15.7 ps
     - +12.6 ps (SS, `b_square_sum[35]` to `u_isqrt.remainder[1]`)
   * - Hold, worst mode and corner
     - +5.7 ps
     - +7.0 ps
   * - Signal slew
     - 342 ps at SS on net13955 (fail)
     - 308.9 ps at FF, worst pin `_207161_/B` (pass)
   * - Clock slew at TT
     - 71.1 ps at one pin (fail)
     - 25.3 ps (pass)
   * - clk skew, `make clock-tree`
     - 49.4 ps SS, 67.3 ps FF
     - 28.7 ps SS, 46.3 ps FF
   * - clk mean insertion
     - 365.0 ps SS, 222.2 ps FF
     - 368.9 ps SS, 225.3 ps FF
   * - Routing
     - 0 violations, drc, lvs and routing pass
     - 0 violations, drc, lvs and routing pass
   * - Router peak memory, 12 threads
     - 35,002,376 KB
     - 35,064,068 KB (33.4 GiB)
   * - IR drop
     - 2.11% VDD, 1.82% VSS
     - 2.11% VDD, 1.82% VSS
   * - Power, func at TT
     - 97.6 mW
     - 97.5 mW
   * - rtl check
     - pass
     - **fail** (see above)

Wall time and peak memory by step
---------------------------------

From the flow's closing lines (`scripts/stage_times.py`); the rows marked
sampled come from memory samples every 20 s of the tools' processes by
command line, since those steps' logs have no closing line (the samples
of this run were taken before `scripts/sample_memory.sh` also recorded
each log's writer):

.. list-table::
   :header-rows: 1

   * - Step
     - Wall time
     - Peak memory
   * - synthesis (1_2_yosys)
     - 6.1 min
     - 0.6 GiB
   * - floorplan (2_1 to 2_4)
     - 2.4 min
     - 1.4 GiB
   * - placement (3_1 to 3_5)
     - 12.6 min
     - 2.4 GiB
   * - clock tree (4_1_cts)
     - 11.3 min
     - 2.9 GiB
   * - shift-mode hold session (4_2_cts_shift), sampled
     - 2.3 min
     - 3.0 GiB
   * - global route with the hook (5_1_grt)
     - 60.8 min
     - 4.5 GiB
   * - detailed route, 12 threads (5_2_route)
     - 60.2 min
     - 33.4 GiB
   * - fill (5_3_fillcell)
     - 0.4 min
     - 1.3 GiB
   * - swap-only ECO (6_eco_trim), sampled
     - 25.7 min
     - 8.1 GiB
   * - merge and report (6_1_merge, 6_report)
     - 4.6 min
     - 3.9 GiB
   * - views (write_views.tcl sessions), sampled
     - 8.7 min
     - 4.6 GiB
   * - whole `make signoff` (`/usr/bin/time -v`)
     - 4 h 02 min 49 s
     - 33.4 GiB

The router's peak is still above the 32 GB aim at 12 threads.

Layout
------

.. image:: ../doc/images/close-4-routing.png

Drawn by the flow's final report on the ECO database.

Not checked
-----------

- The rtl check fails, as above; its cause was found after the run
  (pin swaps at global route, above).
- The clk skew at FF (46.3 ps) misses the 40 ps aim; the insertion
  (368.9 ps at SS) misses the aim of about 300 ps.
- The ECO's bist and shift steps were not run (swap-only trim alone, as in
  close-3).
