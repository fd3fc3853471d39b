Run release-1.1.1: release 1.1 with its clock tree mended
=========================================================

`make signoff` in a clean clone of 183b5bf with no build folder, started
at 05:42 UTC, steps at 8 threads and the detailed route at 12. Its own
recorded sign-off run ended at 09:37 UTC (3 h 55 min after the start) in:

.. code-block:: text

   SIGNOFF FAIL dmd_engine (not signed off): 27 passed; failed: slack; not applicable: frozen, antenna, rebuilt, levels, faults, record

`make signoff` then ran the project's checks and exited with status 2 at
09:54 UTC (4 h 08 min 51 s wall time by `/usr/bin/time`), ending in
`signoff: FAIL in signoff-run clock-tree`:

.. code-block:: text

   scan: PASS, 16 chains shift as traced
   fourstate: PASS, no control output unknown after reset (6_final)
   vt_share: PASS, SLVT share 10.4% (at most 35%)
   utilization: PASS, starting 54.9% (target 54%), final 59.9%
   chains: PASS, 16 chains within 10% of each other   (16,195 scan flops, 1,012 to 1,013 a chain)
   clock_tree: FAIL 2 clock tree checks failed   (64.5 ps at SS, 78.1 ps at FF)

Release 1.1.1 is not released.

What changed against release 1.1
--------------------------------

The RTL, constraints, floorplan, macros and pins are those of release 1.1
(commit 2e4794b), and the placement is the same bit for bit (its
`3_place.odb` equals release-1.1's). The flow changed in the hook after
the clock tree (flow/post_cts.tcl) and in the flavour trims
(flow/eco_moves.tcl), commits d347298, 69eeedd and 183b5bf. The change answers
the causes of release 1.1's clk skew (82.0 ps at SS and 90.5 ps at FF
against the aim of 40 ps), read from that run's ECO database with the
sign-off extraction (`make clock-tree`'s own script, with each sink's
clock drivers written out):

- Branch buffers stood across a macro from their loads. The tree builder
  puts a branch point that falls on a macro beside the macro, and round
  the time bank `u_store.u_time1` (x 88.9 to 97.2 um, y 95.1 to
  137.1 um) such points had their loads on the far side.
  `clkbuf_7_53__f_clk` stood at x = 86.9 um with all ten of its leaf
  buffers at x = 99.7 to 110.4 um: its routed net took 28.9 fF (its
  neighbour `clknet_7_52__leaf_clk` 8.5 fF), the leaves' inputs saw 164
  to 183 ps of slew, and their 110 registers arrived at 419.7 ps on
  average against the tree's mean of 370.8 ps. `clkbuf_7_57__f_clk` had
  one leaf 31 um away across the state bank beside it (14 registers
  33 ps after the mean), and `clkbuf_7_54__f_clk` had six of its eight
  leaves across the time bank; with its sibling `clkbuf_7_55__f_clk`
  under the same parent, whose input net also crosses the bank, they
  held 218 of the registers that came more than 15 ps after the mean at
  FF.
  In this run the hook moves a branch buffer with more than half of its loads
  across a macro to the middle of those loads, so that its input net,
  with one load, crosses the macro instead; and it hangs each load still
  across a macro from its driver on the nearest buffer of the same level
  of the same tree on its side, if that one is nearer and drives fewer
  than 14 loads. On this placement four buffers moved (`7_93`, `7_63`,
  `7_54` and `7_53`, by 13.8 to 30.7 um) and 15 loads were hung anew;
  eight leaves and four branch buffers found no nearer buffer on their
  side and stayed.
- The SRAM access gates were hung on the tree by a prediction. The hook
  moved each gate up from its leaf until the driver's arrival plus the
  gate's own delay was at most 10 ps after the mean; that left out the
  wire from the higher driver to the gate, and release 1.1's SRAM clock
  pins ended from 30.7 ps before the mean (`u_queue.node[5]`'s write
  clock, 340.1 ps) to 24.1 ps after it. In this run the hook measures every gate
  on its leaf net and on the three nets above it, all gates at one level
  at a time, and hangs each on the level whose measured arrival is
  nearest 5 ps after the mean. The skew trims after global route and in
  the ECO now swap a gate's threshold flavour as they swap buffers, so
  that a late SRAM pin can still be made earlier.

Tried and not kept: moving each late gate up one level a round. On
release 1.1's placement it loaded the upper nets with the gates' long
wires, and the tree's mean went from 380 to 515 ps in ten rounds; the
trial was stopped. Two earlier starts of this run were stopped: one from
a clean clone of d347298, which held only the move of a buffer with all
its loads across a macro, in its clock-tree stage once the two other late
groups had been found in release 1.1's database; and one from 69eeedd,
before its clock tree, once a trial had shown that measuring the gates
four levels up misleads (commit 183b5bf, three levels).

The run repeated release 1.1's synthesis, floorplan and placement exactly
(the placed database is byte for byte the same), so every difference
below comes from the clock-tree hook and what follows it.

What the change did
-------------------

`make clock-tree`'s script on the ECO database with the sign-off
extraction (`build/views/dmd_engine_slow.spef`), run by hand on this
run's results while its sign-off run went on, and again inside `make
signoff` with the same figures:

.. code-block:: text

   clock_tree: clk      slow  16111 sinks (38 macro pins)  insertion mean  374.6 ps  range  351.5 to  415.9 ps  skew  64.5 ps
   clock_tree: clk      fast  16111 sinks (38 macro pins)  insertion mean  227.8 ps  range  207.6 to  285.6 ps  skew  78.1 ps

The skew fell from 82.0 to 64.5 ps at SS and from 90.5 to 78.1 ps at FF,
and still misses the aim of 40 ps. The registers under
`clkbuf_7_53__f_clk`, release 1.1's latest group, are no longer late. The
SRAM clock pins now lie from 351.5 to 389.0 ps (release 1.1: 340.1 to
394.9 ps). The latest registers are now those under
`clkbuf_7_54__f_clk` and `clkbuf_7_55__f_clk`, the two loads of
`clkbuf_6_27_0_clk` (x = 98.4 um, east of the time bank): the hook moved
`clkbuf_7_54__f_clk` west to the middle of its leaves (x = 83.3 um), and
found no branch buffer of its level on that side nearer than its parent,
so its input net, with one load, crosses the bank. That net and the two
leaves that `clkbuf_7_55__f_clk` took over (14 loads now) bring their
registers to 388 to 416 ps at SS. A single-load net across a macro is
not cheap here: the crossing that the move was meant to shorten was put
on the level above instead. Re-parenting a buffer to another branch
across the tree, or a branch buffer of its own for the far side, is what
would be tried next; it needs another full run.

The change cost setup. The hook's measured gate levels put most SRAM
clock pins at or a little after the mean, where release 1.1 had several
well before it, and the re-hung leaves changed the arrivals on both
sides of the time bank:

.. list-table::
   :header-rows: 1

   * - Step
     - release-1.1
     - release-1.1.1
   * - hold buffers after the clock tree
     - 2,397
     - 2,893
   * - setup at global route, before the hook's repair
     - -58.1 ps
     - -94.9 ps
   * - setup at global route, after it
     - +29.8 ps
     - -6.7 ps (13 endpoints that no flavour swap mends)
   * - setup after the swap-only ECO (its own extraction)
     - +17.0 ps
     - -2.1 ps
   * - detailed route
     - 0 violations, 48.2 min
     - 0 violations, 53.4 min

Sign-off
--------

The recorded sign-off run fails on one check, `slack`:

.. code-block:: text

   FAIL  slack        64 of 66 items passed, 705 s
           fail setup/func/SS: -0.00213 ns (at least 0), u_commit.u_datapath.lane[1].u_multiply.product_sum[9]$_SDFF_PP0_/QN to u_commit.u_datapath.lane[1].dr_round$_SDFFE_PP0P_/D; 1 of 33776 endpoints miss, by 0.00213 ns in all
           fail setup/bist/SS: -0.00213 ns (at least 0), (the same path); 1 of 33798 endpoints miss, by 0.00213 ns in all

The path's launch clock passes `clkbuf_4_5_0_clk`, whose net drives eight
loads and 35.1 fF now that the hook hung the four store SRAM gates on it,
and reaches the flop at 373.8 ps; its capture clock passes
`clkbuf_4_7_0_clk` to `clkbuf_7_60__f_clk`, three buffers that the trims
had left or made RVT, and arrives at 333.0 ps. The 40.8 ps between them
is the miss and more. Release 1.1 met setup with +16.95 ps on another
path.

Every other check that had ended when this record was written passed:
lock, size, placement, grid, structure, bench (16 of 16), design,
crossings, coverage, equiv (6 of 6), lvs, parasitics, electrical (19 of
19), corners, macros, gatesim (24 of 24), power, drc, mutants and ir.

Because the run fails sign-off and misses the skew aim too, release 1.1.1
was not released and no tag was set. Main's clock-tree hook is release
1.1's again (commit 30cf965 reverts the three commits), so a clean
checkout of main builds release 1.1's layout; the three commits stay in
the history. What the next try would change: give a branch buffer moved
across a macro a parent on its new side (or a buffer of its own at the
macro's edge) instead of a single-load net over the macro, and keep the
SRAM gates off nets that already drive eight loads.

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
     - 5.2 min
     - 1.0 GiB
   * - floorplan and placement (2_1 to 3_5)
     - 11.7 min
     - 2.4 GiB
   * - clock tree (4_1) and shift-mode hold session (4_2, sampled)
     - 12.7 min
     - 3.1 GiB
   * - global route with the hooks (5_1_grt)
     - 70.0 min
     - 4.7 GiB
   * - detailed route, 12 threads (5_2_route)
     - 53.4 min
     - 34.1 GiB (35,731,736 KB by the flow's closing line)
   * - swap-only ECO (6_eco_trim, sampled)
     - 31.7 min
     - 10.6 GiB
   * - merge and report (6_1_merge, 6_report)
     - 5.0 min
     - 4.0 GiB
   * - views and sign-off run, by the log's order
     - about 42 min (08:55 to 09:37)
     - not sampled
   * - `make signoff` to the sign-off verdict
     - 3 h 55 min
     - 35,731,736 KB (the detailed route)
   * - whole `make signoff` with the project's checks
     - 4 h 08 min 51 s
     - 35,731,736 KB

The clock-tree stage took 2 minutes longer than release 1.1's for the
hook's four measurement rounds, and the global route 10.5 minutes longer,
most of it in the hook's setup repair, which had 36 ps more to mend.

Not checked or not met
----------------------

- Sign-off: setup misses by 2.1 ps at one endpoint in func and bist at SS
  (above); SIGNOFF FAIL.
- `make clock-tree`: 64.5 ps at SS and 78.1 ps at FF against the aim of
  40 ps.
- No swap-only ECO round was added for the one setup miss: the run ended
  too late in the session for another ECO and sign-off run.
- `make views` ran inside `make signoff`; its port timing was not compared
  with release 1.1's, and the chain order, BIST map and hand-off
  documents were not written from this run, since it is not released.
- No layout picture was committed for this run.
