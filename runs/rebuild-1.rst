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

Not reached: the second layout round (where the earlier run stopped),
the swap-only ECO, the views, the sign-off command and the project's
checks. So this run shows neither the name fix in a second round of the
flow nor a sign-off; the fix was checked only in an OpenROAD session
with `eco_split_0` and `eco_split_1_net` taken, where the new naming
gave `eco_split_2`, `eco_split_3` and `eco_stage_0` and the old call
returned NULL.
