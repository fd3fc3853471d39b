rebuild-1: make signoff from a clean checkout, not run to its end
=================================================================

Run rebuild-1 is `make signoff` in a clean clone at commit c19cb56,
started at 06:46 UTC on 2026-12-28, steps at 8 threads and the detailed
route at 12. Its aim was the whole sign-off of release 1.2 from one
command, after `make signoff` at f76a296 stopped in the layout ECO's
second round (`eco_layout.tcl: invalid command name "NULL"`: the second
round asked for buffer names that the first round had used).

What it reached
---------------

- Global route with its hook: 2 h 46 min 36 s (peak 4,801,084 KB; a local
  CI run shared the machine for its first 48 min). The hook's figures
  equal run release-1.2's: worst setup -64.8 ps and hold -51.8 ps before,
  -33.0 ps and +10.0 ps (TNS -144.5 ps) after.
- Detailed route: 2 h 7 min 16 s, peak 35,863,832 KB.
- Layout ECO, round 1: 2 clock branch buffers moved, 3 clock loads moved
  to a sibling, 2 nets split for slew, 137 paths below 30 ps, 17 long
  stages buffered, 7 of 7 leaf buffers changed for useful skew, 30 cells
  given a stronger drive, 132 nets changed. Its opening report lists 12
  pins over the 320 ps slew limit (worst `_211261_/B`, 329.0 ps).
- Round 1's detailed route was at 60% of its first iteration at 14:13
  UTC, when the run was ended with its session.

Continued in the same clone
---------------------------

In the next session the same clone (still at c19cb56, its build folder
kept) ran the rest of the ECO loop's commands for round 1 and the second
layout round, the commands of the Makefile's `eco-swap` loop, started
from 19:40 UTC on 2026-12-28 with the same thread counts:

- Round 1's detailed route, from the start: 2 h 9 min 8 s, peak
  35,831,768 KB, 0 violations after its last iteration (8, then 11, then
  0 in the last three).
- Layout ECO, round 2, on round 1's routed database (about 29 min). Its
  opening report read worst setup -26.8 ps, hold -11.8 ps, setup TNS
  -724.6 ps, and the same four pins over the 320 ps slew limit that the
  failing `make signoff` at f76a296 printed before it stopped
  (`u_mesh_port.pending_op[2]$_DFFE_PP_/SI` 328.00 ps, `_153237_/B`
  326.94, `place14996/A` 321.30, `u_mesh_port.req_time[10]$_DFFE_PP_/QN`
  321.27). It split one net for slew into `eco_split_2` (round 1 had made
  `eco_split_0` and `eco_split_1`), buffered 7 long stages as
  `eco_stage_17` to `eco_stage_23` (round 1: `eco_stage_0` to
  `eco_stage_16`), changed 2 of 2 leaf buffers for useful skew, gave 24
  cells a stronger drive, changed 102 nets and wrote its database
  (`eco_layout: wrote .../eco/5_1_grt.odb`). This is the second round in
  which the earlier run stopped with `invalid command name "NULL"`.

The run was then stopped by hand before round 2's detailed route: the
RTL had changed (commit b0ecf8c, a request sent before a HORIZON goes
first), so this layout of the RTL at c19cb56 would be signed off for
nothing, and the detailed route of the new RTL's run (release-1.3)
needed the memory. Round 2's detailed route, the swap-only ECO, the
views, the sign-off command and the project's checks were not run here;
whether the four pins above stay over 320 ps after the trim's slew repair
was not reached in this run.
