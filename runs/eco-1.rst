eco-1: timing and electrical ECO on route-2's routed database
==============================================================

`make eco` (flow/eco.tcl) run on route-2's final database
(`ECO_FROM` = route-2's results), at 8 threads, 18:55 to 19:17 UTC for the
three editing steps. The editing steps are those of the committed script;
it has since changed only in the route step (below) and in keeping the
route guides of nets that the ECO does not touch.

What each step read before its moves, and after (the ECO's own extraction
with the platform's rules, both corners; func read -57.7 ps and -4.8 ps
before, against -57.6 ps and -4.8 ps in the sign-off run, so the two
extractions agree)::

   eco: bist before   setup -44.4 ps   hold 1.6 ps   TNS -2126.7 ps
   eco: setup round 0: 318 endpoints below 12 ps, 1777 cells to a faster flavour
   eco: bist after    setup   8.7 ps   hold 1.6 ps   (0 nets changed)
   eco: func before   setup -57.7 ps   hold -4.8 ps  TNS -378.6 ps
   eco: buffered port scan_in[0], scan_in[13], scan_out[7], [8], [14], [15]
   eco: electrical round 0: 644 pins over a limit, 146 drivers changed
   eco: electrical round 3: 122 pins over a limit, 12 drivers changed
   eco: setup round 0: 29 endpoints below 12 ps, 108 cells to a faster flavour
   eco: hold round 0: 690 endpoints below 12 ps, one buffer before each
   eco: hold round 1: 13 endpoints below 12 ps, one buffer before each
   eco: func after    setup  12.3 ps   hold 12.0 ps  (1539 nets changed)
   eco: shift before  hold -143.8 ps
   eco: hold rounds 0 to 9: 149, 50, 31, 30, 27, 27, 26, 25, 21, 2 endpoints
   eco: shift after   hold  12.0 ps   (535 nets changed)

The slew limit in the func step was 288 ps (90% of the library's 320 ps).
After four rounds 20 pins were still over 320 ps, up to 337 ps: the loads
of two long nets of 44 and 59 pins in the queue (driven by BUFx5 and
BUFx10 in SLVT), and scan_out[3], whose port buffer stands far from the
port. Stronger drivers alone do not reach them; they need the net split
behind a new buffer, which this run does not do.

Setup and hold are met with the 12 ps margin in all three modes before
routing, by threshold swaps (1,900 cells, no wire moved), 222 stronger or
faster drivers, 1,091 hold buffers (703 in func, 388 in shift, most of the
shift ones on the ring request registers and the reset synchronizer) and
six port buffers.

Route step: not completed. The changed nets (1,992, their wires removed)
were routed globally in 3 minutes (25,028 um). Detailed routing of the
whole design with the other nets' wires in place then grew to 44 GB within
6 minutes of its first pass and was ended by the kernel's out-of-memory
killer (49 GB, exit 137), against a peak of 43.8 GB for route-2's complete
detailed routing. A second try with the route guides of the unchanged nets
kept grew at the same rate (31 GB after 5 minutes) and was stopped by
hand, and a third at 4 threads grew at 3 to 4 GB a minute (24 GB after 6
minutes) and was stopped too: the growth does not follow the thread
count. So eco-1 has no routed database, GDS or sign-off run, and route-2
remains the design's GDS. `make eco` is therefore not part of
`make signoff` yet, and the sign-off configuration reads the flow's own
final database. The next try routes the changed nets alone,
in a session from the DEF with the held nets made special and their wiring
spliced back.

Attempts before this one used the resizer's repair commands on the routed
database and were dropped: without the global router's incremental mode,
`repair_timing` stopped with a segmentation fault in
`grt::GlobalRouter::addDirtyNet` at its first cell swap; with it, it
stopped with RSZ-0074 (a route taken from the wires that reaches only one
of a net's two pins), with and without pin swaps and buffering.
