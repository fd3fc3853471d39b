release-1.1: release 1.1 signed off from a clean checkout
==========================================================

Run release-1.1 is `make signoff` in a clean clone of commit 2e4794b with
no build folder, 23:52 to 03:18 UTC (3 h 25 min 30 s wall time by
`/usr/bin/time`), steps at 8 threads and the detailed route at 12. Its own
recorded sign-off run ends in:

.. code-block:: text

   SIGNOFF PASS dmd_engine: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every project check after it passes but `clock-tree`, whose skew aim of
40 ps is missed (below, and on the pending list), so `make signoff` ends
with `signoff: FAIL in clock-tree`, as release 1.0's did. The commit is
tagged `v1.1`.

What changed against release 1.0
--------------------------------

The RTL is that of run release-1.1-rc1 (runs/release-1.1-rc1.rst) with
the running minimum's equal time taken from the difference that gives the
earlier candidate (commit 14b9304). It fixes the three functional misses
that release 1.0 listed, each with an exact check that fails on release
1.0's RTL and passes on this one:

- Events at one tick: shared before local at one tick, a walk keeps a
  shared candidate over a local one at an equal time, and the sticky error
  `tick_conflict` (ERRORS bit 4) where one particle has two shared events
  at one tick. On release 1.0 the bench run `halo` fails with 44 errors,
  among them
  `ERROR: same_tick: shared ID 1 left the event at 0014f3 as 266665c0000700003b1e000000000004, the neighbour's copy at 0014f3 as e66665c00007000004e200000000000c (expected e66665c0000700003b1e00000000000c)`
  and `ERROR: tick_tie: ERRORS 00, expected 10`.
- Halo-walk window: a halo walk gives no entry beyond `W`, and WALKS and
  PAIRS are exact against the model. On release 1.0 the run `errors`
  fails on `ERROR: queue_fill: PAIRS 4189, expected 4182` and
  `ERROR: queue_fill: WALKS 302, expected 300`.
- Commit latency: the peek takes 28 cycles from the head read to the new
  states, and every clocking run has `+peek_limit`; on release 1.0 each
  fails on `ERROR: peek_latency 29 is above 28 cycles`.

In this run the same cases pass: the sign-off run's `bench` (12 runs,
16 of 16 items), the clocking bench's runs with `+peek_limit` (figures
`commit_span` 37 and `decision_wait` 165 in runs/signoff.csv), and
`gatesim` (24 of 24 items, the bench on the synthesized and final
netlists).

The flow changed in one place. Synthesis now keeps every register of the
RTL as a flop of its own (flow/keep_registers.tcl, commit 54f712f), which
gives 209 more flops at synthesis (16,283).

Why release-1.1-rc1 failed the rtl check, and the fix
------------------------------------------------------

Run release-1.1-rc1 failed the rtl check with 3,340 of 16,248 registers
reported as differing, and so did the same RTL with commit 14b9304 from
placement on (d4870f4: placed database 3,351 registers, clock tree
3,375). Its record put the cause in compare points left undecided at the
proof's conflict limit. That was not the whole story. Every failing check
listed about 250 registers without a partner in its points.txt, such as
`only in the RTL: u_commit.event_low[0]` (17 bits of the commit unit's
event time) and `u_commit.report_time`, `u_commit.state` and the walk
counters on both sides, while the passing checks listed 6 (constant bits
that synthesis removed) or none. The netlist has no flop for bits 0 to 16
of `u_commit.event_time`: synthesis merged them with the time bits of
`u_commit.peek_entry`, which load the same value in the same cycle, and it
merged or removed about 200 other flops alike. The check has to pair such
registers with the RTL by their behaviour, and on these netlists it lost
the pairing of those and of the registers that they feed.

Synthesis now marks every register keep right after reading the RTL, so
that it neither merges two registers nor removes a constant one, and each
register of the RTL keeps a flop of its own name. Probes with the check
alone (`signoff run --only rtl` on scratch results folders) before this
run:

.. list-table::
   :header-rows: 1

   * - Database
     - rtl check
   * - d4870f4, placement (registers merged)
     - fail, 3,351 of 16,234 registers
   * - RTL of d4870f4 with every register kept, synthesized netlist
     - pass, 37 of 51,184 points on random cycles, no register without a partner
   * - the same, floorplan
     - pass, 8 points on random cycles
   * - the same, placement
     - pass, 8 points on random cycles
   * - this run, clock tree
     - pass, 6 points on random cycles
   * - this run, final database (in the sign-off run)
     - pass, 7 of 7 items, 4 of 51,166 points on random cycles

`structure`, `size`, `equiv` and `crossings` pass on the kept placement as
well. The points on random cycles are bits of registers that load the
commit lanes' six-term sum (`u_commit.u_datapath.b`, `q`, `lane_q`,
`flip`) and two mesh-port opcode bits. Writing that sum as full-adder rows
(tried as commit b551cb1, not kept) halved them to 17 at synthesis but
lengthened the sum by 49 ps before placement, and it does not decide the
rest, so the sum stays as it was.

Report lines
------------

Detailed route and the swap-only ECO:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 0.
   eco: post_grt after    worst slack max 29.8   min 10.1
   eco: trim after        worst slack max 17.0   min 6.4   tns max 0.0
   eco: trim swapped 877 cells

Sign-off run, worst items condensed from its report.json:

.. code-block:: text

   slack setup/func/SS    +16.95 ps  u_commit.event_time[1] to u_commit.report_time[10]
   slack hold/func/FF       +9.4 ps  u_mesh_port.u_out_fifo.entry1[174] to u_commit.u_datapath.depth[11] (SI)
   slack hold/shift/SS      +4.8 ps  scan_in[0] to u_config_ring.in_data_q[17] (SI)
   slack removal/shift/FF   +5.3 ps  ring_rst_n to u_ring_reset.stage1
   electrical slew/func/SS  289.3 ps at u_commit.u_datapath.partner_time[4] (SI), 283.7 ps at FF (at most 320)
   clocks slew/func/TT      30.5 ps at u_mesh_port.mesh_out_data[94] (at most 60), 16,200 pins
   ir drop/VDD 2.12 %, drop/VSS 1.82 % (at most 3)
   power total 98.55 mW on test=workload, func, TT
   rtl registers 16447 of 16451 proved; 4 of 51166 points on 64 random runs of 20000 cycles, 0 differences
   mutants 30 of 30 (100%), control 19 of 20 (95%); coverage 98.3% lines, 96.7% branches

The project's checks:

.. code-block:: text

   scan: PASS, 16 chains shift as traced
   fourstate: PASS, no control output unknown after reset (6_final)
   vt_share: PASS, SLVT share 10.3% (at most 35%)
   utilization: PASS, starting 54.9% (target 54%), final 59.9%
   chains: PASS, 16 chains within 10% of each other   (16,195 scan flops, 1,012 to 1,013 a chain)
   clock_tree: clk      slow  16111 sinks (38 macro pins)  insertion mean  370.8 ps  range  340.1 to  422.1 ps  skew  82.0 ps
   clock_tree: clk      fast  16111 sinks (38 macro pins)  insertion mean  225.8 ps  range  206.9 to  297.4 ps  skew  90.5 ps
   clock_tree: FAIL 2 clock tree checks failed

`make views` wrote every view and its check passed (`check_views: PASS`,
`check_gds: PASS`), and `make test-files` wrote the chain order and the
BIST map from the ECO database (`test files: PASS, 16 chains and 22 BIST
result bits`).

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Class
     - release-1.0
     - release-1.1
   * - Verdict
     - SIGNOFF PASS, 28 checks
     - SIGNOFF PASS, 28 checks
   * - Cells at synthesis
     - 131,786
     - 134,168
   * - Setup, worst mode and corner
     - +17.2 ps
     - +16.95 ps
   * - Hold, worst
     - +11.7 ps (func, FF)
     - +4.8 ps (shift, SS, the scan_in[0] port); +9.4 ps in func at FF
   * - Removal
     - +7.2 ps
     - +5.3 ps
   * - Signal slew
     - 293.4 ps at FF
     - 289.3 ps at SS, 283.7 ps at FF
   * - Clock slew at TT
     - 25.2 ps
     - 30.5 ps
   * - clk skew, `make clock-tree`
     - 25.7 ps SS, 47.5 ps FF
     - 82.0 ps SS, 90.5 ps FF
   * - clk mean insertion
     - 368.2 ps SS, 225.0 ps FF
     - 370.8 ps SS, 225.8 ps FF
   * - SLVT share
     - 10.1%
     - 10.3%
   * - IR drop
     - 2.11% VDD, 1.82% VSS
     - 2.12% VDD, 1.82% VSS
   * - Power, func at TT
     - 97.5 mW
     - 98.5 mW
   * - Router peak memory, 12 threads
     - 35,024,024 KB
     - 35,575,772 KB
   * - Throughput, workload
     - 127.7 cycles per event
     - 126.05 cycles per event
   * - Coverage
     - 98.3%, 97.0%
     - 98.3%, 96.7%
   * - Mutants, own bench
     - 30 of 30, 19 of 20
     - 30 of 30, 19 of 20
   * - rtl check, points on random cycles
     - 3 of 50,272
     - 4 of 51,166

Figures that are worse than release 1.0's, with what this run shows of
their cause:

- Setup, 0.25 ps less: the worst path now starts at a bit of
  `u_commit.event_time` that has a flop of its own since synthesis keeps
  every register (it was merged with the head entry's copy before).
- Hold in shift mode, 6.9 ps less: the path from the `scan_in[0]` port to
  the first flop of chain 0, which the stitching of this netlist made
  `u_config_ring.in_data_q[17]` (release 1.0's chain 0 began at
  `u_config_ring.ring_out_data_q[19]`); its margin is set by the port's
  input delay and the ring_clk arrival at that flop. In func the worst
  hold, +9.4 ps at FF, is also a scan-input (SI) path, between two flops
  that the new chain order made neighbours.
- Removal, 1.9 ps less: `ring_rst_n` to the first stage of the ring
  reset synchronizer, set by the ring_clk arrival there.
- Clock slew, 5.3 ps more: the worst clock pin is now a flop of the mesh
  port's output register; the clk tree drives 16,200 pins against 15,773.
- clk skew: the latest sinks (421 to 422 ps at SS) are the 120 or so
  flops under the ten leaf buffers of one net, `clknet_7_53__leaf_clk`.
  Its driver, `clkbuf_7_53__f_clk`, stands at x = 86.9 um, while its ten
  leaf buffers stand at x = 99.7 to 110.4 um, 13 to 24 um away. At their
  inputs the clock arrives at 371 to 378 ps with a slew of 164 to 183 ps
  (318.7 ps at the driver's output), and their outputs at 414.5 to
  421.0 ps, where a typical leaf output is near 320 ps. The flops under
  them are the ring's depth tables (`u_config_ring.u_core_registers`), the
  commit datapath's `depth` register and their neighbours. How the driver
  came to stand that far from its leaves (the clock-tree stage, its post
  hook that moves sinks and gates, or the repair after it) was not traced
  in this session; the flow's trims change buffer flavours and do not
  move a buffer. The skew aim was missed in release 1.0 as well, and the
  item stays on the pending list. Found after: the tree builder put the
  branch point beside the time bank `u_store.u_time1`, with its leaves on
  the far side, and the SRAM access gates' levels were a second cause
  (runs/release-1.1.1.rst).
- SLVT share, 0.2 points more, IR drop, 0.007 points more on VDD, power,
  1.0 mW more, and router memory, 0.55 GB more: the design has 2,382 more
  cells at synthesis (the release 1.1 logic and 209 kept flops) and 2,837
  more placed cells, with 2.1% more wire; the ECO swapped 877 cells by
  flavour.
- Branch coverage, 0.3 points less: the new branches of the conflict
  wait and the counters (as in release-1.1-rc1).

Wall time and peak memory by step
---------------------------------

From the flow's closing lines (`scripts/stage_times.py --samples` on the
run's memory samples from `scripts/sample_memory.sh`); rows marked sampled
come from samples every 20 s:

.. list-table::
   :header-rows: 1

   * - Step
     - Wall time
     - Peak memory
   * - synthesis (1_1 to 1_synth)
     - 4.6 min
     - 1.0 GiB
   * - floorplan and placement (2_1 to 3_5)
     - 10.7 min
     - 2.4 GiB
   * - clock tree and shift-mode hold session (4_1, 4_2, sampled)
     - 10.6 min
     - 4.3 GiB
   * - global route with the hooks (5_1_grt)
     - 59.5 min (repair_timing 25.7 min, the post-route hook 18.3 min)
     - 4.6 GiB
   * - detailed route, 12 threads (5_2_route)
     - 48.2 min
     - 33.9 GiB
   * - swap-only ECO (6_eco_trim, sampled)
     - 19.7 min
     - 8.2 GiB
   * - merge and report (6_1_merge, 6_report)
     - 3.8 min
     - 4.0 GiB
   * - views, sign-off run and project checks, by file times
     - about 47 min
     - not sampled
   * - whole `make signoff`
     - 3 h 25 min 30 s
     - 35,575,772 KB (the detailed route)

The global route took 24 minutes longer than in release-1.1-rc1; for part
of it a local CI run and rtl probes shared the machine.

Layout
------

.. image:: ../doc/images/release-1.1-routing.png

Drawn by the flow's final report on the ECO database.

Not checked or not met
----------------------

- The rtl check is not a full proof: 4 of 51,166 compare points rest on
  64 random runs of 20,000 cycles (release 1.0: 3 of 50,272).
- `make clock-tree`: clk skew 82.0 ps at SS and 90.5 ps at FF against the
  aim of 40 ps, and the mean insertion misses the aim of about 300 ps;
  pending row `clock-tree`.
- Router peak 35,575,772 KB against the aim of 32 GB; pending row
  `router-memory`.
- The commit span (37 cycles from the head read to the velocity
  write-back) misses the requirement's 28 cycles read that way; the
  sign-off figure `commit_latency` stays the span from the pop (1 cycle),
  and the item is on the pending list (`commit-span`).
- The swap-only ECO's bist and shift steps were not run (its trim alone),
  as in release 1.0.
- The test document, the integration notes and the hand-off document's
  views section were brought to this run's figures; the hand-off
  document's trial section and the integration notes' other layout
  figures stay on the runs they name (route-2, close-4).
- `make timing-place` (the unit-by-unit timing at placement) was not run
  on this run's placement.
