place-4: placement after the prediction unit rework
===================================================

The prediction unit's slow stages were rebuilt on top of place-3's RTL, and
the commit datapath's dividers and square root were shortened further. The
prediction latency grows from 33 to 34 cycles: the new last stage only
registers the result again, so that it can be placed beside the running
minimum. The divider stages compare the shifted remainder with one, two and
three times the divisor at once, the square root computes each second step
for both outcomes of the first, b and the discriminant's products use
radix-4 Booth digits, and heavily loaded operand registers are duplicated.
The bench passes all 12 runs, cycles_per_event 126.52 (126.31 before), and
the unit benches pass.

From `make timing-place`::

   timing: setup WNS -119.2 ps, TNS -33886.1 ps, 1071 failing endpoints (slow)
   timing: hold WNS -6.3 ps (fast, before the clock tree)
   timing:   u_commit            608 endpoints, worst   -119.2 ps
   timing:   u_predict           362 endpoints, worst   -106.4 ps
   timing:   u_store               5 endpoints, worst    -68.2 ps
   timing:   u_event_min          81 endpoints, worst    -31.3 ps
   timing:   u_queue               5 endpoints, worst    -23.3 ps
   timing:   u_walker             10 endpoints, worst    -22.2 ps

.. list-table::
   :header-rows: 1

   * - Figure
     - place-2
     - place-3
     - place-4
   * - Cells at synthesis
     - 123,915
     - 129,809
     - 128,862
   * - Setup WNS at SS, no clock tree
     - -309.4 ps
     - -147.0 ps
     - -119.2 ps
   * - Setup TNS, failing endpoints
     - -275.1 ns, 2,523
     - -44.6 ns, 1,119
     - -33.9 ns, 1,071
   * - Hold WNS at FF, no clock tree
     - -1.1 ps
     - -0.9 ps
     - -6.3 ps
   * - SLVT share as placed
     - 9.5%
     - 7.3%
     - 6.8%
   * - Scan chains
     - 861 to 862 flops
     - 861 to 862 flops
     - 966 to 967 flops

The worst paths are now the commit lanes' carry-save products into the
divisor copies (`product_carry` to `tile_q_inverted`), one prediction
divider stage (`remainder_q` to `bits_q`, -106.4 ps, where the unit stand-in
measured +124 ps) and the store's allocator search (-68.2 ps). The aim of
-56 ps is not met. `make check-floorplan`, `make vt-share` and
`signoff run --early` passed. `signoff run --early` first failed on this
netlist because the flop map names the reset gate and inverter after their
flop, so the SDC's pattern for the BIST select flop matched three cells. The
SDC now takes the flop alone.

Held back. The testbench catches 25 of the 30 mutants drawn from this RTL,
one short of the bar of 26 (`signoff run --only mutants`), so the RTL was
taken back out of main at the end of the session until its survivors get
better tests. The survivors are listed in the closing paragraph below.

Survivors on this RTL: a square-row bit of the shared discriminant tree,
two queue node compares, a commit divider's count constant, a BIST enable
stuck at 1 on a state bank, a queue write clock gate enable and the commit
datapath's stage-7 enable of `dr_sign`.
