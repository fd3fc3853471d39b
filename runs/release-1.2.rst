release-1.2: release 1.2 candidate, make signoff from a clean checkout
=======================================================================

Run release-1.2 is `make signoff` in a clean clone with no build folder,
started at 20:01:35 UTC on commit 9d7debc. At 20:35, during the clock
tree step, the clone's checkout was moved to commit e8f7fe8, which
changes only the bench (tb/), its list of runs (design.json) and
doc/testbench.rst against 9d7debc, none of which the flow reads, so the
sign-off run at its end used e8f7fe8's bench. Steps ran at 8 threads and
the detailed route at 12. Its recorded sign-off run ends in:

.. code-block:: text

   SIGNOFF FAIL dmd_engine (not signed off): 24 passed; failed: structure, slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

The candidate is not released and not tagged. Release 1.1 (commit
2e4794b) stays the last signed-off release.

What changed against release 1.1
--------------------------------

Six defects of release 1.1 were mended, five in the RTL and one in the
clock-tree hook (commits dcbdf9b and 6eb7fa8):

- Two HORIZONs before an answer got one HEAD_TIME, because the commit
  unit kept one armed bit. It now counts the HEAD_TIMEs owed (4 bits),
  raised by each HORIZON and lowered by each HEAD_TIME sent, and the mesh
  port holds a HORIZON while 14 or more are owed.
- Heads at tick 0 were committed before the first HORIZON, because the
  horizon register resets to 0 and nothing recorded a HORIZON. The commit
  unit now takes no head until a HORIZON has been taken since the core
  reset or the end of BIST.
- REMOVE and HALO_UPDATE of an ID not loaded since power-up or a core
  reset acted on the old state word, because validity came from the state
  word's valid bit, which the reset does not clear. The ID allocator now
  gives the occupancy bit of the target ID, which the reset clears, and a
  HALO_UPDATE or REMOVE acts only on a taken ID.
- A HALO_UPDATE whose payload had valid 0 removed the copy. Only REMOVE
  removes now, and the copy keeps its own bits 7:0.
- With the core in reset, a core request in the first ring cycle after a
  ring reset was started and dropped without the overrun bit, because the
  ring side's view of the core reset comes out of the ring reset as "out
  of reset". The ring side now holds a core request from the first two
  ring cycles after a ring reset until that view is known, then starts it
  or refuses it with the overrun bit, and RING_STATUS bit 3 reads 1 until
  then.
- The clock-tree hook could hang an SRAM access gate of `clk` on a leaf of
  `ring_clk`, since the pattern `*_clk` also matches `ring_clk`'s leaf
  nets. It now takes the tree name of `clknet_leaf_N_TREE` exactly
  (flow/leaf_tree.tcl).

Each RTL defect has a case in the bench run `reset_core`, which now goes
on after its reset cases with the head rules and the requests after a core
reset (the design allows at most 12 bench runs, so the cases joined a run
rather than forming two new ones). Built with release 1.1's RTL (commit
fd484e3) and this bench, `reset_core` fails with 13 errors:

.. code-block:: text

   ERROR: head_rules: 1 HEAD_TIME for HORIZONs 000014 and 000014 sent back to back, expected 2
   ERROR: head_rules: 1 HEAD_TIME for HORIZONs 00001e and 000028 sent back to back, expected 2
   ERROR: head_rules: EVENTS 1 with no HORIZON since the reset, expected 0
   ERROR: head_rules: ID 0 written with no HORIZON: time 000000 time word 22 state 6e2b41c0000700003f45800000000004, expected 000000 11 6e2b41c00007000000bb800000000004
   ERROR: head_rules: ID 1 written with no HORIZON: time 000000 time word 22 state 71d4c1c00007000000ba800000000004, expected 000000 11 71d4c1c0000700003f44800000000004
   ERROR: requests: WALKS 2 after HALO_UPDATE of two IDs not loaded since the core reset, expected 0
   ERROR: requests: ID 0 time word 12 after its first load since the core reset, expected 11
   ERROR: requests: WALKS 3 PAIRS 3 after one load into an empty neighbourhood, expected 1 1
   ERROR: requests: ID 0 state 100002c0000b00000000000000000068 after a HALO_UPDATE with payload valid 0, expected the copy kept as 100002c0000b0000000000000000006c
   ERROR: requests: PARTICLES 0 after a HALO_UPDATE with payload valid 0, expected 1
   ERROR: requests: REMOVE of the updated copy left valid 0 counter 2 PARTICLES 0, expected 0 3 0
   ERROR: requests: RING_STATUS 0008 after a core request in the first ring cycle after a ring reset with rst_n low, expected bits 3 and 2 set and bit 0 clear
   ERROR: requests: RING_STATUS 0000 and 0008 in the first two ring cycles after a ring reset with rst_n low, expected bit 3 set in both

and `reset_min` fails with
`ERROR: RING_STATUS 0000 after a ring reset alone, read at ring edge 3 after the release, expected bits 3:0 1000`.
That check changed with the ring mend: it expected bits 3:0 clear after
a ring reset alone, and the specification now has bit 3 read 1 in the
first two ring cycles after a ring reset, so the check expects bit 3 set
when its read falls in them (ring edge 3 after the release in seed 1) and
clear after them. With the mended RTL all 12 runs pass, and the unit
benches pass with the new ports connected.

The leaf filter, shown on a list of net names with both trees (tclsh,
flow/leaf_tree.tcl, against the old patterns):

.. code-block:: text

   clock     net                      old filter  new filter
   clk       clknet_leaf_7_ring_clk   1          0
   clk       clknet_leaf_12_clk       1          1
   clk       clknet_leaf_3_clk_regs   1          1
   clk       clknet_leaf_40_ring_clk  1          0
   clk       ring_clk                 1          0
   ring_clk  clknet_leaf_7_ring_clk   1          1
   ring_clk  clknet_leaf_12_clk       0          0
   ring_clk  clknet_leaf_3_clk_regs   0          0
   ring_clk  clknet_leaf_40_ring_clk  1          1
   ring_clk  ring_clk                 0          0

Why it fails
------------

`structure` fails on one unread input, `mesh_in_data[2]`. The payload's
valid bit was read only by the removal rule that the HALO_UPDATE mend
took out, and LOAD and HALO_ARRIVE set the bit themselves, so no
operation reads it now. It joins the listed unread payload bits 7:0 in
signoff/dmd_engine.toml (commit 0bb0b49, after this run), and the check
alone on this run's final database with that configuration then passes
(`PASS  structure    7 of 7 items passed`, unread inputs that are listed:
8). The other three
failures are in the layout:

- `slack`: setup misses by 32.6 ps at SS in func and bist, at 8 of 33,786
  endpoints (179.4 ps in all), every one launched by
  `u_commit.u_datapath.lane[0].u_multiply.product_carry[4]` into
  `owner_advanced[20]` to `[25]` and `try_partner[65]`. The launching
  register's clock arrives at 374.7 ps through `clkbuf_1_1_0_clk` and the
  capturing register's at 329.3 ps through `clkbuf_1_0_0_clk`: the two
  registers stand side by side but hang on opposite halves of the tree,
  whose top buffers the clock trims left in different flavours (RVT on
  the launch side, SLVT on the capture side). The data path takes
  1,049.7 ps from CLK to D over 23 cells, all of them SLVT already, so
  the swap-only ECO has nothing left to swap (its last setup round:
  `9 endpoints below 12 ps, 0 cells to a faster flavour`).
- `clocks`: the port-register skew of `clk` is 60.2 ps at SS, 73.5 ps at
  TT and 83.7 ps at FF against 55.6 ps, at 9 or 10 of 410 port registers,
  the worst `u_mesh_port.u_out_fifo.entry0[87]` (410 ps at SS against a
  mean of 349.8 ps). Release 1.1 held them within 27.8 ps.
- `electrical`: ten input pins of one net (`_211253_` to `_211264_`) see
  a slew of up to 327.2 ps at FF against 320 ps (305.3 ps at SS).

The first two are the clock-tree item of the pending list, which now
binds sign-off itself. The same tree builder and hook gave release 1.1 a
clk skew of 82.0 ps with every path met; on this placement the skew
falls across a 23-cell datapath path and the mesh port's registers. A
sizing ECO on the launching register (an SDFHx1 driving 15.0 fF at a
slew of 165 ps) or a buffer on its output needs new wires, and the ECO's
route step is not part of the flow (runs/eco-1.rst), so neither was
tried in this run.

Report lines
------------

Global route, detailed route and the swap-only ECO:

.. code-block:: text

   eco: post_grt before   worst slack max -64.8   min -51.8
   eco: post_grt after    worst slack max -33.0   min 10.0   tns max -144.5
   [INFO DRT-0199]   Number of violations = 0.
   eco: trim before       worst slack max -41.4   min 3.7    tns max -168.3
   eco: setup round 0: 9 endpoints below 12 ps, 0 cells to a faster flavour
   eco: trim after        worst slack max -32.6   min 8.0    tns max -179.4
   eco: trim swapped 1045 cells

Sign-off run, failing items as it printed them (condensed):

.. code-block:: text

   fail unread_input: 1 unread inputs not listed under [[allow]] what = "unread_input": mesh_in_data[2]
   fail setup/func/SS: -0.032645 ns (at least 0), u_commit.u_datapath.lane[0].u_multiply.product_carry[4]$_SDFF_PP0_/QN to u_commit.u_datapath.owner_advanced[21]$_SDFFE_PP0P_/D; 8 of 33786 endpoints miss, by 0.1794 ns in all
   fail port_skew/func/SS/clk: 0.060212 ns (at most 0.05555), u_mesh_port.u_out_fifo.entry0[87]$_DFFE_PP_/CLK at 0.41, mean 0.3498; 9 of 410 port registers over
   fail port_skew/func/FF/clk: 0.083713 ns (at most 0.05555), u_mesh_port.u_out_fifo.entry0[87]$_DFFE_PP_/CLK at 0.2975, mean 0.2138; 10 of 410 port registers over
   fail slew/func/FF: 10 pins over; worst _211261_/B 0.3272 ns (at most 0.32), _211262_/A2 0.3271 ns (at most 0.32)

Every other check passed: design, placement, size, grid, bench (16 of
16), coverage (98.2% lines, 96.6% branches), crossings, equiv, lvs,
macros, gatesim (24 of 24), parasitics, corners, mutants (93.3% of all,
95.0% in control), power (98.75 mW), drc, rtl (7 of 7; 4 of 51,181
points on random cycles), ir, exceptions, constrained, sdc, routing and
goals. Hold is met by 2.5 ps.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Class
     - release-1.1
     - release-1.2
   * - Verdict
     - SIGNOFF PASS, 28 checks
     - SIGNOFF FAIL: structure, slack, clocks, electrical
   * - Cells at synthesis
     - 134,168
     - 133,239
   * - Global route, after the hook
     - +29.8 ps
     - -33.0 ps
   * - Setup, worst mode and corner
     - +16.95 ps
     - -32.6 ps (8 endpoints, one launching register)
   * - Hold, worst
     - +4.8 ps
     - +2.5 ps
   * - Port-register skew of clk
     - within 27.8 ps of the mean
     - 60.2 ps SS, 83.7 ps FF (at most 55.6)
   * - Signal slew
     - 289.3 ps at SS, 283.7 ps at FF
     - 327.2 ps at FF (10 pins over 320)
   * - Power, func at TT
     - 98.5 mW
     - 98.75 mW
   * - Router peak memory, 12 threads
     - 35,575,772 KB
     - 35,707,356 KB

Stage times from the flow's closing lines: synthesis 5 min 20 s,
floorplan 1 min 11 s, global placement 7 min 25 s, clock tree 9 min 38 s,
global route 1 h 35 min 58 s (4.8 GB), detailed route 57 min 11 s
(35,707,356 KB).

The project's checks after the sign-off run:

.. code-block:: text

   scan: PASS, 16 chains shift as traced
   fourstate: PASS, no control output unknown after reset (6_final)
   vt_share: PASS, SLVT share 10.7% (at most 35%)
   utilization: PASS, starting 54.7% (target 54%), final 59.9%
   chains: PASS, 16 chains within 10% of each other   (16,200 scan flops, 1,012 to 1,013 a chain)
   clock_tree: clk      slow  16113 sinks (38 macro pins)  insertion mean  372.9 ps  range  349.9 to  439.2 ps  skew  89.3 ps
   clock_tree: clk      fast  16113 sinks (38 macro pins)  insertion mean  227.6 ps  range  208.8 to  319.5 ps  skew 110.7 ps
   clock_tree: FAIL 2 clock tree checks failed

`make signoff` ended with `signoff: FAIL in signoff-run clock-tree`
(exit 2) at 00:59:58, after 4 h 58 min 23 s of wall time by
`/usr/bin/time`, peak resident set 35,707,356 KB (the detailed route).
`make views` wrote every view before the sign-off run; its figures are
not copied into the hand-off document, since the candidate is not
released, and doc/test/ keeps release 1.1's chain order and BIST map.

What was not checked
--------------------

No ECO with new wires was tried on this database, and no second
implementation was run. The bench has no case that owes 14 HEAD_TIMEs
and sees the port hold the next HORIZON, and no case of random state
words at power-up (the issue's first case of stale validity); the stale
words of a core reset stand in for them. The ring mend's start of a held
request with the core out of reset is exercised by reset_min's core read
right after a ring reset, not by a case that checks the hold's timing.
