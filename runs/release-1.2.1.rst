release-1.2.1: layout ECO on release-1.2's detailed route (stopped)
====================================================================

Run release-1.2.1 is `make signoff-from-route
ROUTE_FROM=<release-1.2's base results>` in a clean clone at commit
dba73f5, started at 02:33:57 UTC. It reruns nothing before the detailed
route: its input is run release-1.2's `5_route.odb` (`make signoff` at
9d7debc, whose RTL, constraints and flow up to the detailed route are
those of dba73f5). It was stopped at 04:35:54 during `make views`, after
the ECO had written its final database, so that run release-1.2.2 could
have the machine's memory for its detailed route. It has no sign-off
verdict.

What the layout ECO did
-----------------------

The new first step of `make eco-swap` (flow/eco_layout.tcl, commit
dba73f5), from its log `5_0_eco_layout.log` (lines condensed):

.. code-block:: text

   eco: layout before     worst slack max -41.4   min 3.7   tns max -168.3
   eco_layout: clock branch clkbuf_7_61__f_clk (7 of 8 loads across a macro, 68.7 ps of wire) moved from (86.9, 146.6) to (105.7, 141.3)
   eco_layout: clock branch clkbuf_7_55__f_clk (13 of 13 loads across a macro, 76.6 ps of wire) moved from (86.9, 120.4) to (104.8, 123.6)
   eco_layout: clock load clkbuf_leaf_496_clk/A from clkbuf_7_60__f_clk to clkbuf_7_61__f_clk, 10.3 um away
   eco_layout: clock load clkbuf_leaf_511_clk/A from clkbuf_7_54__f_clk to clkbuf_7_55__f_clk, 5.8 um away
   eco_layout: clock load clkbuf_leaf_235_clk/A from clkbuf_7_54__f_clk to clkbuf_7_55__f_clk, 9.7 um away
   eco_layout: net16109 split, 4 of 8 loads to eco_split_0 (BUFx2_ASAP7_75t_L) at (90.9, 98.2)
   eco_layout: net11605 split, 38 of 76 loads to eco_split_1 (BUFx10_ASAP7_75t_L) at (75.0, 18.0)
   eco_layout: 17 endpoints below 20.0 ps
   eco_layout: u_commit.u_datapath.lane\[0\].u_multiply.product_carry\[4\]$_SDFF_PP0_ SDFHx1_ASAP7_75t_SL -> SDFHx2_ASAP7_75t_SL (output slew 165.3 ps, endpoint slack -41.4 ps)
   eco_layout: 12 cells given a stronger drive
   eco_layout: 46 nets changed
   eco_layout: wires of 140988 nets taken off, guides kept

The two branch buffers stood at the west edge of the time bank
`u_store.u_time1` (x 88.9 to 97.2 um) with their leaf buffers east of
it; their nets were routed over the bank on M4 and M5 with about 33 fF of
wire each. The split net `net11605` is the one whose ten far loads broke
the slew limit at FF in run release-1.2.

A first try of the same step routed the changed nets with the detailed
router while the other wires stayed in place (on release-1.2's database,
at 12 threads). It grew to 44,467,376 KB in its first iteration and was
ended by the kernel's out-of-memory killer after 14 minutes, as in run
eco-1. The committed step therefore takes every signal wire off and keeps
the guides, and the flow's own detailed route step (`do-5_2_route`) routes
the design again: 55 min 27 s at 12 threads, peak 36,003,704 KB, and no
violation after the fourth iteration (48,250, 6,558, then 141, then 0).

Clock trim and setup
--------------------

The swap-only trim step on the new route (lines condensed):

.. code-block:: text

   eco: trim before       worst slack max -29.2   min -11.7   tns max -99.9
   clock trim: clk mean 347.4 ps, range 326.0 to 365.7 ps
   clock trim: clk 158 buffers swapped, mean 347.5 ps, range 341.3 to 356.4 ps
   eco: setup round 1: 8 endpoints below 12 ps, 0 cells to a faster flavour
   eco: trim after        worst slack max -29.6   min 3.3    tns max -128.1
   eco: trim swapped 1051 cells

Release-1.2's trim had started from 337.5 to 410.8 ps and ended at 342.7
to 410.9 ps; the branch moves took the late end of the tree away, and the
trim then held the whole clk tree within 15.1 ps at SS in its session.

Setup still missed by 29.6 ps at 8 endpoints (`owner_advanced[20]` to
`[25]`, `try_partner[64]` and `[65]`). In a session on the step's routed
database with its extraction, the worst path was launched by
`lane[0].u_multiply.product_carry[5]`, an SDFHx1 whose output slew was
118.7 ps, the neighbour of the flop that the step had made stronger:
the step read only the worst path to each endpoint, and that path had
been `product_carry[4]`'s. Commit f80c700 reads up to 10 paths to each
endpoint below a margin of 30 ps, and run release-1.2.2 takes it.

What was not checked
--------------------

The run was stopped before its views were checked and before the
sign-off command ran, so none of its figures is a sign-off figure; the
clock range and slack above are those of the ECO's own sessions.
