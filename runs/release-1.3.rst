release-1.3: make signoff of the mended RTL from a clean checkout
=================================================================

Run release-1.3 is `make signoff` in a clean clone at commit b0ecf8c (the
commit unit's mend: a LOAD, HALO_ARRIVE, REMOVE or READ sent before a
HORIZON goes ahead of every event that only that HORIZON allows), started
at 19:42 UTC on 2026-12-28, steps at 8 threads and the detailed routes at
12, the Makefile's defaults. Its aim is the layout and sign-off of the
mended RTL from that one command, with both layout ECO rounds. Later
commits change only the bench, documents and records, none of which the
flow reads.

Stages reached
--------------

.. list-table::
   :header-rows: 1

   * - Stage
     - Wall time
     - Peak memory (KB)
     - Figures
   * - Synthesis (Yosys)
     - 9 min 52 s
     - 630,536
     -
   * - Floorplan, four steps
     - 3 min 49 s
     - 1,442,132
     -
   * - Placement, five steps
     - 20 min 40 s
     - 2,548,052
     -
   * - Clock tree with its hook
     - 17 min 12 s
     - 2,991,092
     - 38 clock gates hung on register tree leaves; 7 ring_clk delay
       buffers, mean ring_clk insertion at SS 394.8 ps (rebuild-1 at
       c19cb56: 387.9 ps)
   * - Global route with its hook
     - 1 h 44 min 41 s
     - 4,742,672
     - no overflow on any layer (M2 48.1% used); worst setup -21.2 ps,
       hold -24.5 ps, setup TNS -33.8 ps before the hook's repairs; after
       them setup +14.9 ps, hold +10.0 ps, TNS 0 (rebuild-1 at c19cb56:
       -64.8/-51.8 ps before, -33.0/+10.0 ps and TNS -144.5 ps after)
   * - Detailed route
     - 1 h 52 min 34 s
     - 35,347,532
     - violations after each of its five iterations: 46,574, 6,237,
       4,634, 105, 0

Layout ECO, round 1 (`make eco-swap`'s first step, about 25 min, ended
at 00:50 UTC on 2026-12-29). Its opening report, on the detailed route
with the step's own extraction, read worst setup +5.0 ps, hold +4.6 ps,
setup TNS 0 and no pin over the 320 ps slew limit (rebuild-1's first
round at c19cb56 opened at -41.4 ps and +3.7 ps). It moved one clock
branch buffer (`clkbuf_7_55__f_clk`, 13 of 13 loads across a macro,
67.6 ps of wire) east by 17 um, split 1 net for slew, read 36 paths
below 30 ps, buffered 7 long stages, changed 11 of 11 leaf buffers for
useful skew, gave 20 cells a stronger drive, changed 87 nets and wrote
its database. The useful-skew trials read paths down to -18.2 ps at
their registers, on the step's own estimates after its buffers were
added; those are not routed figures.

State at the end of the session
-------------------------------

Round 1's detailed route had started when the session ended, and the
run ends with it. The second layout round, its detailed route, the
swap-only ECO, the views, the sign-off command and the project's checks
are not reached, so there is no verdict, no routed slack after the ECO
and no sign-off of the mended RTL yet.

A whole `make signoff` takes longer than a working session on this
machine: here synthesis to the clock tree took 55 min, global route
1 h 45 min and the first detailed route 1 h 53 min, and two more
detailed routes of about 2 h each follow. The run goes on in the same
clone (its results kept in its build folder outside the repository)
with the same commands as the Makefile's `eco-swap` loop, run one at a
time from round 1's detailed route: in the flow variant `eco`,
`do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc` at
`ROUTE_CORES`, with 5_route.odb kept as 5_route_round1.odb; the layout
step (`run RUN_SCRIPT=flow/eco_layout.tcl`) with `ECO_IN` that database
and `RUN_LOG_NAME_STEM=5_0_eco_layout_2`; the same route again; the trim
(`ECO_STEP=trim`, `ECO_SWAP=1`, `RUN_SCRIPT=flow/eco.tcl`) with the
copies of 5_route.sdc; `do-6_report do-gds`; then `make signoff-tail`.

Its clone and build folder were not kept into the next session, so the
run was not continued; run release-1.3.1 (runs/release-1.3.1.rst) is the
same `make signoff` from a clean checkout, run to its end.
