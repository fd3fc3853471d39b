release-1.3.1: make signoff of the mended RTL from a clean checkout
===================================================================

Run release-1.3.1 is `make signoff` in a clean clone at commit e9146fa,
started at 06:27 UTC on 2026-12-29, steps at 8 threads and the detailed
routes at 12 (the Makefile's defaults), with nothing else running on
the machine. Its RTL and flow are those of b0ecf8c (the commit unit's
mend: a LOAD, HALO_ARRIVE, REMOVE or READ sent before a HORIZON goes
ahead of every event that only that HORIZON allows); the commits after
b0ecf8c up to e9146fa change only the bench, documents and records.
Run release-1.3 at b0ecf8c (runs/release-1.3.rst) ended with its
session in round 1's detailed route, and its build folder was not kept,
so this run starts from nothing. No script, setting or database was
changed by hand during the run.

Stages
------

Wall times are the flow's own `Elapsed time` lines, or the logs' times
where a step prints none (the layout steps).

.. list-table::
   :header-rows: 1

   * - Stage
     - Wall time
     - Peak memory (KB)
     - Figures
   * - Synthesis (Yosys)
     - 6 min 38 s
     - 1,027,588
     -
   * - Floorplan, four steps
     - 2 min 3 s
     - 1,441,332
     -
   * - Placement, five steps
     - 9 min 46 s
     - 2,546,884
     -
   * - Clock tree with its hook, and the shift-mode hold repair
     - 10 min 34 s
     - 2,990,928
     - 38 clock gates hung on register tree leaves; 7 ring_clk delay
       buffers, mean ring_clk insertion at SS 394.8 ps
   * - Global route with its hook
     - 44 min 0 s
     - 4,768,364
     - no overflow (M2 48.09% used); worst setup -21.2 ps, hold
       -24.5 ps, setup TNS -33.8 ps before the hook's repairs, +14.9 ps,
       +10.0 ps and TNS 0 after them
   * - Detailed route
     - 45 min 0 s
     - 35,347,048
     - violations after each of its five iterations: 46,574, 6,237,
       4,634, 105, 0
   * - Layout ECO, round 1
     - 11 min 31 s
     -
     - opening report on the detailed route: setup +5.0 ps, hold
       +4.6 ps, TNS 0, no pin over 320 ps; 1 clock branch buffer moved
       (`clkbuf_7_55__f_clk`, 13 of 13 loads across a macro, 67.6 ps of
       wire), 1 net split for slew (`eco_split_0`), 36 paths below
       30 ps, 7 long stages buffered (`eco_stage_0` to `eco_stage_6`),
       11 of 11 leaf buffers changed for useful skew, 20 stronger
       drives, 87 nets changed
   * - Detailed route, round 1
     - 48 min 20 s
     - 35,310,528
     - violations after each iteration: 47,321, 6,238, 4,438, 118, 0
   * - Layout ECO, round 2
     - 8 min 2 s
     -
     - opening report on round 1's route: setup +7.0 ps, hold -9.0 ps,
       TNS 0, no pin over 320 ps; no clock branch moved, 2 nets split
       for slew (`eco_split_1`, `eco_split_2`), 28 paths below 30 ps,
       12 long stages buffered (`eco_stage_7` to `eco_stage_18`), 3 of 4 leaf buffers changed for useful
       skew, 22 stronger drives, 89 nets changed
   * - Detailed route, round 2
     - 52 min 47 s
     - 35,584,004
     - violations after each iteration: 47,198, 6,380, 4,588, 153, 2,
       1, 1, 0
   * - Swap-only ECO (`trim`, func)
     - 26 min 37 s
     -
     - 19 pins over a limit, 6 drivers changed; hold swaps 446, 9 and 1
       endpoints below 12 ps (874, 12 and 1 cells to a slower flavour);
       3 endpoints below 12 ps of setup, 24 cells to a faster flavour;
       closing report of its own session: setup +14.0 ps, hold +12.0 ps;
       1,082 cells swapped
   * - Final report and GDS merge
     - 4 min 15 s
     - 4,113,176
     -
   * - Views (`make views`)
     - 16 min 32 s
     -
     - `check_views: PASS, every view in build/views`; 139,078 signal
       nets in each SPEF; func and bist models 173 setup, 171 hold and
       179 clock-to-output arcs, shift models 175, 175 and 179

The run started at 06:27:35 UTC and the sign-off command at 11:15:18
UTC, 4 h 48 min later. The earlier runs' longer stage times (global route
1 h 45 min and 2 h 47 min, detailed routes of about 2 h in runs
release-1.3 and rebuild-1) came with a local CI run or a second flow
sharing the machine; alone, this machine needs about 45 min for the global
route and 45 to 53 min for each detailed route at 12 threads. Round 1's
layout step printed the same figures as run release-1.3's (same moves,
same names, same opening report), and the base stages' figures equal that
run's, so the flow repeats from a clean checkout at these thread counts.

Sign-off
--------

`signoff run signoff/dmd_engine.toml -D
results=build/flow/results/asap7/dmd_engine/eco --record -j 12`, the run
inside `make signoff`:

    FAIL  slack        63 of 66 items passed, 1232 s
            fail removal/shift/SS: -0.011546 ns (at least 0), ring_rst_n to u_ring_reset.stage1$_DFF_PN1_/SETN; 2 of 4 endpoints miss, by 0.02303 ns in all
            fail removal/shift/TT: -0.012034 ns (at least 0), ring_rst_n to u_ring_reset.stage1$_DFF_PN1_/SETN; 2 of 4 endpoints miss, by 0.024 ns in all
            fail removal/shift/FF: -0.009692 ns (at least 0), ring_rst_n to u_ring_reset.stage1$_DFF_PN1_/SETN; 2 of 4 endpoints miss, by 0.01931 ns in all

Every other check that reported passed: size, structure, placement,
grid, bench, design, coverage (98.3% of lines, 96.7% of branches by the
design's own bench), equiv, lvs, crossings, mutants (93.3% of all, 95.0%
in control; survivor: `u_commit.u_datapath.stage[7]` stuck at 1, as
before), gatesim (24 of 24), drc, rtl (22 of 51,181 compare points on
20,000 random cycles), macros, power, parasitics, electrical (19 of 19:
no pin over the 320 ps slew limit), corners, ir, exceptions,
constrained, clocks (24 of 24: port-register skew and clock slew) and
sdc.

Worst slack read from the sign-off run's timing tables (ps):

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup SS
     - Setup TT
     - Setup FF
     - Hold SS
     - Hold TT
     - Hold FF
   * - func, bist
     - +14.0
     - +201.6
     - +262.4
     - +12.6
     - +17.1
     - +11.9
   * - shift
     - +4,674.8
     - +4,778.6
     - +4,834.9
     - +12.6
     - +17.1
     - +11.9

The removal miss, read in the run's shift/SS hold report: `ring_rst_n`
is timed in shift mode from its reference register
`u_config_ring.core_rdata[14]` (SDC input delay 0 at the minimum). The
launching clock path reaches that register at 322.3 ps and the capturing
path reaches the reset flops `u_ring_reset.stage1` and `stage2` at
365.7 ps, 43.4 ps later. Of that, 35.7 ps is on the part that both paths
share (ring_clk's seven delay buffers and `clkbuf_0_ring_clk`: 283.6 ps
early against 319.3 ps late), and the report credits no clock
reconvergence pessimism, since the launch is an input port timed from a
reference pin. Without derates the ring_clk tree spreads only 6.4 ps over
its 130 sinks at SS (`make clock-tree` below). The data path is the pin
(41.0 ps with its driver) and one BUFx2 (`input945`, 35.4 ps) to SETN at
399.0 ps; the removal requirement is 365.7 + 8.0 (uncertainty) + 36.8
(library) = 410.5 ps. The flow repairs removal in shift mode only in the
clock tree step (`flow/cts_shift.tcl`, with placement estimates); the
global route hook reads the flow's constraints, in which the reset pins
are false for hold, and the layout ECO and the swap-only trim time func
only, so nothing after the clock tree step checks this path. In func and
bist the reset pins are asynchronous and false for hold, so the check
exists in shift mode alone. Why release 1.2's layout met it was not
traced in this run. No mend is made in this run.

Project checks
--------------

`make signoff`'s checks after the sign-off command, on the same database:

- `scan-final`: PASS, 16 chains shift as traced (1,012 and 1,013 flops).
- `fourstate-final`: PASS, no control output unknown after reset.
- `vt-share-final`: PASS, SLVT 10.4% of 139,030 cells (LVT 21.6%,
  RVT 68.0%).
- `utilization`: PASS, 55.2% at synthesis (target 54%), 59.7% final.
- `chains`: PASS, 16 chains within 10% of each other.
- `clock-tree`: FAIL, clk skew 61.7 ps at SS (mean 362.2 ps, 330.4 to
  392.1 ps) and 61.8 ps at FF (mean 218.4 ps) against the 40 ps aim;
  ring_clk 6.4 ps at SS (mean 365.4 ps) and 6.6 ps at FF.

`make signoff` ended with `signoff: FAIL in signoff-run clock-tree` and
exit status 2 at 12:05 UTC, 5 h 38 min after it started.

The command's last lines:

    PASS  goals        4 of 4 items passed, 0 s
    N/A   record       18 figures were written to runs/signoff.csv, not compared
    SIGNOFF FAIL dmd_engine (not signed off): 26 passed; failed: slack; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

Recorded figures (runs/signoff.csv): synth_cells 135,157 (release 1.2:
133,239), cell area 18,862.3 um2, wire length 1,022,800 um, power
98.30 mW, setup slack 0.014025 ns, hold slack -0.012034 ns (the
removal miss at TT), 101,950 timed endpoints. The sign-off run took
2,288 s to its routing check. The lock check reads N/A inside the clone,
which has no locked limits beside it.

.. image:: ../doc/images/release-1.3.1-routing.png
   :width: 560

The routed layout of run release-1.3.1 after its ECO, as the flow's
final report drew it (`final_routing.webp.png`, copied unchanged).
