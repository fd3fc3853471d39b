release-1.0: signed off from a clean checkout
=============================================

`make signoff` at commit c63886e from a clean clone of main with no build
folder, 08:24 to 12:00 UTC (3 h 36 min wall time by `/usr/bin/time`),
steps at 8 threads and the detailed route at 12. The RTL and the synthesized netlist are close-4's
(the same `1_2_yosys.v`, and the same placed and clock-tree databases,
byte for byte). Its own recorded sign-off run ends in:

.. code-block:: text

   SIGNOFF PASS dmd_engine: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

`make signoff` itself exits non-zero, because one of the project's own
checks after it, `clock-tree`, misses its aim (below); that item is on the
pending list with its attempts. The commit is tagged `v1.0`.

Cause and fix
-------------

close-4 failed the rtl check alone: on its final netlist the check read
3,663 of 15,962 registers as differing from the RTL, while equiv proved
the same netlist equal to the synthesized one, and the check passed on the
database after the clock tree. The global-route stage's setup repair had
exchanged the inputs of 82 commutative gates (34 of them XNOR and XOR
gates, many in the commit lanes' multiply adders). With those swaps, one
compare point of the check's first proof stayed undecided at the check's
conflict limit, and the check then read the RTL another way and failed on
that reading. With the 82 swaps put back on close-4's global-route database
(scripts/pin_roots.tcl, scripts/pin_swaps.py), the check passed, 7 of 7
items (runs/close-4.rst, "The rtl check").

flow/pre_grt.tcl now sets SKIP_PIN_SWAP for the global-route stage only, so
its repair keeps threshold swaps, sizing, buffers and cloning but swaps no
inputs. The clock-tree stage's repair still swaps pins (8 gates, as in
close-4), and the check passes with those.

Report lines
------------

Global route (`5_1_grt.log`): the stage's own repair now ends at a better
slack than close-4's (-30.1 ps before the hook, against -51.7 ps), with
3 cloned gates and no swapped pins:

.. code-block:: text

   [INFO RSZ-0049] Cloned 3 instances.
   Took 640 seconds: repair_timing -setup_margin 0 -hold_margin 10 -repair_tns 10 -skip_pin_swap -verbose
   eco: post_grt before   worst slack max -30.1   min 9.3
   clock trim: clk 232 buffers swapped, mean 378.8 ps, range 372.4 to 396.5 ps
   clock balance: ring_clk 2 swaps, mean 382.8 ps, range 378.5 to 435.7 ps
   [INFO RSZ-0038] Inserted 126 buffers in 109 nets.
   eco: post_grt after    worst slack max 18.5   min 10.0

An rtl probe on this run's global-route database while the detailed route
ran (`signoff run signoff/dmd_engine.toml --only rtl -j 4` on a scratch
results folder holding `5_1_grt.odb` as the final database):

.. code-block:: text

   PASS  rtl          7 of 7 items passed, 445 s

Detailed route (0 violations, 1,009,315 um of wire, 1,501,405 vias) and the
swap-only ECO:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 0.
   Elapsed time: 53:32.58[h:]min:sec. ... Peak memory: 35024024KB.
   eco: trim before   worst slack max -5.3   min 3.5   tns max -34.6
   _135851_/B                            320.00  329.74   -9.74 (VIOLATED)
   _135850_/Y                            320.00  322.98   -2.98 (VIOLATED)
   clock trim: clk 175 buffers swapped, mean 345.3 ps, range 339.3 to 364.0 ps
   eco: trim after    worst slack max 17.2   min 11.3   tns max 0.0
   eco: trim swapped 1354 cells

Sign-off run (the run's own `signoff run signoff/dmd_engine.toml -D
results=build/flow/results/asap7/dmd_engine/eco --record -j 12`, 27 min):

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 428 s
   PASS  gatesim      24 of 24 items passed, 723 s
   PASS  electrical   19 of 19 items passed, 902 s
   PASS  slack        66 of 66 items passed, 913 s
   PASS  drc          3 of 3 items passed, 1002 s
   PASS  ir           2 of 2 items passed, 1029 s
   PASS  rtl          7 of 7 items passed, 1120 s
   PASS  clocks       24 of 24 items passed, 1390 s
   PASS  routing      6 of 6 items passed, 1614 s
   PASS  goals        4 of 4 items passed, 0 s
   SIGNOFF PASS dmd_engine: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

with the worst items, condensed from its report.json:

.. code-block:: text

   slack setup/func/SS     +17.2 ps  u_commit.u_datapath.separation_high[24] to lane[1].u_multiply.product_carry[17]
   slack hold/func/FF      +11.7 ps  u_predict.s8_core_sum[49] to u_predict.u_root_context.chain[577] (SI)
   slack removal/shift/FF   +7.2 ps  ring_rst_n to u_ring_reset.stage2
   electrical slew/func/FF  293.4 ps at _207161_/B (at most 320)
   clocks slew/func/TT      25.2 ps (at most 60)
   ir drop/VDD 2.11 %, drop/VSS 1.82 % (at most 3)
   power total 97.47 mW on test=workload, func, TT
   rtl: not a full proof: 3 of 50272 compare points rest on 20000 random cycles

The project's checks (`make signoff-checks` after the sign-off run):

.. code-block:: text

   scan: PASS, 16 chains shift as traced
   fourstate: PASS, no control output unknown after reset (6_final)
   vt_share: PASS, SLVT share 10.1% (at most 35%)
   utilization: PASS, starting 54.0% (target 54%), final 58.9%
   chains: PASS, 16 chains within 10% of each other
   clock_tree: clk      slow  15684 sinks (38 macro pins)  insertion mean  368.2 ps  range  360.9 to  386.5 ps  skew  25.7 ps
   clock_tree: clk      fast  15684 sinks (38 macro pins)  insertion mean  225.0 ps  range  213.2 to  260.7 ps  skew  47.5 ps
   clock_tree: FAIL skew of clk at the fast corner is 47.5 ps, above 40 ps
   signoff: FAIL in clock-tree

`make views` (inside `make signoff`) wrote every view from the ECO
database and its check passed (`check_views: PASS, every view in
build/views`; `check_gds: PASS`, 137,954 cells and 169,119 physical-only
cells).

Targets
-------

.. list-table::
   :header-rows: 1

   * - Target
     - Limit or aim
     - release-1.0
   * - Throughput
     - at most 128 cycles per event
     - 127.7 (bench run `workload`)
   * - Pairs per event
     - at least 76
     - 83.45
   * - Core clock, setup at SS, every mode
     - 1.111 ns
     - +17.2 ps
   * - Hold and removal, every mode and corner
     - met
     - +7.2 ps (hold +11.7 ps)
   * - Ring clock
     - 10 ns
     - met in every mode
   * - Clock slew at TT
     - 60 ps
     - 25.2 ps
   * - Signal slew
     - 320 ps
     - 293.4 ps
   * - clk skew (`make clock-tree`)
     - aim 40 ps
     - 25.7 ps at SS, **47.5 ps at FF**
   * - clk insertion
     - aim about 300 ps
     - 368.2 ps at SS, 225.0 ps at FF
   * - SLVT share
     - at most 35%
     - 10.1%
   * - Scan
     - 16 chains within 10%
     - 985 to 986 flops, every chain shifts
   * - Starting utilization
     - 54%
     - 54.0% (58.9% final)
   * - Outline
     - at most 50,100 um2
     - 50,099.9 um2
   * - Size
     - about 50,000 cells
     - 131,786 at synthesis (2.6 times the plan)
   * - Static IR drop
     - 3% per rail
     - 2.11% VDD, 1.82% VSS
   * - Layout rules, LVS, routing
     - clean
     - pass
   * - Power
     - recorded
     - 97.5 mW in func at TT
   * - Coverage
     - 90% of lines and branches
     - 98.3%, 97.0%
   * - Mutants
     - 85% of all, 70% in control
     - 30 of 30, 19 of 20
   * - Router memory
     - aim under 32 GB
     - 35,024,024 KB (33.4 GiB) at 12 threads

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Class
     - close-4 (sign-off on its ECO database)
     - release-1.0 (sign-off on its ECO database)
   * - Verdict
     - SIGNOFF FAIL (rtl)
     - SIGNOFF PASS
   * - rtl check
     - fail
     - pass, 7 of 7
   * - Setup, worst mode and corner
     - +12.6 ps
     - +17.2 ps
   * - Hold and removal, worst mode and corner
     - +7.0 ps
     - +7.2 ps (removal in shift at FF; hold +11.7 ps)
   * - Signal slew
     - 308.9 ps at FF
     - 293.4 ps at FF
   * - Clock slew at TT
     - 25.3 ps
     - 25.2 ps
   * - clk skew, `make clock-tree`
     - 28.7 ps SS, 46.3 ps FF
     - 25.7 ps SS, 47.5 ps FF
   * - clk mean insertion
     - 368.9 ps SS, 225.3 ps FF
     - 368.2 ps SS, 225.0 ps FF
   * - Routing
     - 0 violations
     - 0 violations
   * - Router peak memory, 12 threads
     - 35,064,068 KB
     - 35,024,024 KB (33.4 GiB)
   * - IR drop
     - 2.11% VDD, 1.82% VSS
     - 2.11% VDD, 1.82% VSS
   * - Power, func at TT
     - 97.5 mW
     - 97.5 mW

Wall time and peak memory by step
---------------------------------

From the flow's closing lines (`scripts/stage_times.py --samples` on the
run's memory samples from `scripts/sample_memory.sh`); rows marked sampled
come from samples every 20 s of the tools' processes, and the last three
rows from the times of the files they wrote, with the largest sampled
memory of OpenROAD, Yosys, KLayout, Verilator and vvp processes in that
window (other programs, such as sta, are not sampled):

.. list-table::
   :header-rows: 1

   * - Step
     - Wall time
     - Peak memory
   * - synthesis (1_1 to 1_synth)
     - 4.5 min
     - 1.0 GiB
   * - floorplan (2_1 to 2_4)
     - 1.4 min
     - 1.4 GiB
   * - placement (3_1 to 3_5)
     - 8.3 min
     - 2.4 GiB
   * - clock tree (4_1_cts)
     - 7.7 min
     - 2.8 GiB
   * - shift-mode hold session (4_2_cts_shift), sampled
     - 1.7 min
     - 3.0 GiB
   * - global route with the hooks (5_1_grt)
     - 49.6 min
     - 4.5 GiB
   * - detailed route, 12 threads (5_2_route)
     - 53.5 min
     - 33.4 GiB
   * - fill (5_3_fillcell)
     - 0.3 min
     - 1.3 GiB
   * - swap-only ECO (6_eco_trim), sampled
     - 23.7 min
     - 7.8 GiB
   * - merge and report (6_1_merge, 6_report)
     - 5.0 min
     - 3.9 GiB
   * - views and their check, by file times
     - 17.9 min
     - 4.6 GiB
   * - sign-off run, by file times
     - 26.9 min
     - 14.4 GiB
   * - project checks, by file times
     - 15.0 min
     - 3.4 GiB
   * - whole `make signoff`
     - 3 h 36 min
     - 35,024,024 KB (the detailed route)

Layout
------

.. image:: ../doc/images/release-1.0-routing.png

Drawn by the flow's final report on the ECO database.

Not checked or not met
----------------------

- The clk skew at FF (47.5 ps) misses the 40 ps aim of the floorplan
  document, and the insertion (368.2 ps at SS, 225.0 ps at FF) its aim of
  about 300 ps. Attempts recorded: the tree trim after global route
  (runs/close-1.rst), the swap-only ECO's trim by flavour (runs/close-2.rst
  and runs/close-3.rst), and the move of sinks across macros to a leaf on their side
  (runs/close-4.rst); the best FF figure is close-4's 46.3 ps. The trims
  balance arrivals at the slow corner only (flow/eco_moves.tcl); at the
  fast corner the spread runs from `u_queue.node[8]`'s SRAM write clock
  (213.2 ps) to `u_commit.u_datapath.try_owner[51]` (260.7 ps). It stays
  on the pending list.
- The detailed router's peak, 35,024,024 KB at 12 threads, misses the aim
  of 32 GB; it fits the machine's 48 GiB.
- The swap-only ECO's bist and shift steps were not run (its trim alone,
  as in close-3 and close-4).
- The rtl check's proof is not full: 3 of 50,272 compare points rest on
  20,000 random cycles (as in close-3 and close-4).
- The listed bench misses (peek latency 29 cycles against 28, the
  halo-walk window, the same-tick copy and local case) and the mutant
  survivor in `dr_sign` stand as in close-4.
