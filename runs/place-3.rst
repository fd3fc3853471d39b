place-3: placement after the commit and queue timing rework
===========================================================

Two changes since place-2, measured one after the other on the same
217.62 um L, with the same flow through detailed placement at 8 and 6
threads.

Flop map. Synthesis now maps each synchronous reset as its own gate in front
of the flop (`flow/dff_map.v`), because Yosys had folded the reset of
`u_commit.state[5]` into its next-state logic as `w & ~w`, which a four-state
simulation keeps unknown through reset. On the place-2 RTL this cost
nothing measurable: 124,665 cells against 123,937, WNS -278.7 ps against
-309.4 ps, TNS -226.7 ns against -275.1 ns. The difference is placement
noise, not a gain.

Commit datapath and queue. The three multiplier lanes leave their products
in carry-save form for the next step's adder, the square root and the three
dividers find three bits a cycle with private copies of the divisor and its
multiples, the commit unit registers the partner counter's compare before it
squashes a peek, and the queue takes registered copies of its control state
for each group of nodes. The bench passes all 12 runs with the same figures
(cycles_per_event 126.31).

From `make timing-place`::

   timing: setup WNS -147.0 ps, TNS -44592.4 ps, 1119 failing endpoints (slow)
   timing: hold WNS -0.9 ps (fast, before the clock tree)
   timing:   u_commit            628 endpoints, worst   -147.0 ps
   timing:   u_predict           407 endpoints, worst    -69.5 ps
   timing:   u_event_min          80 endpoints, worst    -39.8 ps
   timing:   u_walker              2 endpoints, worst    -27.4 ps
   timing:   u_store               2 endpoints, worst     -2.0 ps

.. list-table::
   :header-rows: 1

   * - Figure
     - place-2
     - place-3
   * - Cells at synthesis
     - 123,915
     - 129,809
   * - Utilization at synthesis, as placed
     - 54.0%, 58.7%
     - 55.8%, 59.6%
   * - SLVT share as placed
     - 9.5%
     - 7.3%
   * - Setup WNS at SS, no clock tree
     - -309.4 ps
     - -147.0 ps
   * - Setup TNS, failing endpoints
     - -275.1 ns, 2,523
     - -44.6 ns, 1,119
   * - Hold WNS at FF, no clock tree
     - -1.1 ps
     - -0.9 ps

The queue no longer fails at all, and the prediction unit, whose RTL did not
change, went from -242.6 to -69.5 ps. The technology mapping recovers area
on every path up to the design's deepest one, so shortening the commit
datapath's paths shortened the others too. `make check-floorplan` and
`make vt-share` passed. `signoff run --early` was not run on this database.

Held back. The testbench catches 25 of the 30 mutants drawn from this RTL,
one short of the bar of 26 (`signoff run --only mutants`), so the RTL was
taken back out of main at the end of the session until its survivors get
better tests. The survivors are listed in the closing paragraph below.

Survivors on this RTL: a predict divider bit, a commit divider's count
constant, a BIST enable stuck at 1 on a state bank, a Booth product bit, a
queue write clock gate enable, a queue node's last-step compare and the
commit datapath's stage-7 enable of `dr_sign`.
