floorplan-1: a static input timed through the reset bypass
==========================================================

The first floorplan's timing repair started from a slack of 3.5 ns::

   285* | 0 | 66 | 0 | 0 | 19 | +0.0% | -3488.882 | -33840.4 | -64261.4 | 1843 | ring_out_valid

Cause. The flow SDC leaves `test_mode` free and first gave it an input
delay on `clk`. `test_mode` selects the ring reset bypass in `reset_sync`,
and the reset gates `ring_out_valid`, so the path ran from a `clk` input to
a `ring_clk` output. That is a crossing, bounded by one core period
(1111 ps), less the ring output delay of 4000 ps. The same held for
`ring_rst_n`, which was bounded by the core period too.

Fix. `test_mode` is static: it is set before a test and held through it,
so the flow SDC leaves it unclocked and the mode SDCs hold it by case
analysis. Each reset pin is bounded by one period of its own clock
(`rst_n` 1111 ps, `ring_rst_n` 10 ns).

.. list-table::
   :header-rows: 1

   * - Run
     - Floorplan WNS
     - Worst endpoint
   * - floorplan-1
     - -3488.9 ps
     - `ring_out_valid`
   * - after the fix
     - -30.8 ps
     - `u_commit.u_datapath.square_terms[26]`

The same run showed that the repair at the floorplan works through every
failing endpoint, which took 15 minutes, so `TNS_END_PERCENT` is now 10.
