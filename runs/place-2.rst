place-2: placement after the datapath rework
============================================

The second run through detailed placement, on the RTL of commit 794974b
(the prediction unit restaged into carry-save trees, the commit datapath
sharing three multiplier lanes, the squash causes registered). Synthesis
gave 123,915 cells and 15,264 um2 of standard cells, so the box was sized
again for 54%: 217.62 um square, a core of 39,192 um2.

Run times at 8 threads: synthesis 10.7 minutes, floorplan 5.5 minutes,
global placement 12.9 minutes, resizing 1.8 minutes, detailed placement
2.3 minutes.

.. list-table::
   :header-rows: 1

   * - Figure
     - place-1
     - place-2
   * - Cells at synthesis
     - 155,789
     - 123,915
   * - Box
     - 236.52 um
     - 217.62 um
   * - Utilization at synthesis, as placed
     - 53.9%, 59.3%
     - 54.0%, 58.7%
   * - SLVT share as placed
     - 12.7%
     - 9.5%
   * - Scan chains
     - 16 of 981 to 982 flops
     - 16 of 861 to 862 flops
   * - Setup WNS at SS, no clock tree
     - -193.5 ps
     - -309.4 ps
   * - Setup TNS, failing endpoints
     - -243.6 ns, 3,600
     - -275.1 ns, 2,523
   * - Hold WNS at FF, no clock tree
     - -4.2 ps
     - -1.1 ps

From `make timing-place`::

   timing:   u_commit            767 endpoints, worst   -309.4 ps
   timing:   u_predict           757 endpoints, worst   -242.6 ps
   timing:   ports and top         5 endpoints, worst   -221.9 ps
   timing:   u_queue             810 endpoints, worst   -182.9 ps
   timing:   u_event_min         182 endpoints, worst   -146.5 ps
   timing:   u_store               2 endpoints, worst    -31.9 ps

`make check-floorplan` passed every check, `make vt-share` passed, and
`signoff run --early` on the placed database passed lock, placement,
exceptions, constrained and sdc.

Diagnosis. The rework removed 32,000 cells and the walker and store paths
(`u_store` went from -111.8 to -31.9 ps, the walker no longer fails), but
the worst paths moved:

* `u_commit.u_datapath.q` to the divider's remainder is now worse
  (-309.4 ps against -193.5 ps). `q` also feeds the shared multiplier lanes,
  so it drives more load over a longer net, and each divider cycle still
  holds two radix-4 steps.
* `u_predict.s8_core_carry` to `s9_well_discriminant` adds the carry-save
  pair and the Booth rows of a·(well2 - core2) in one stage.
* `u_queue.state` to every node's `tail_later` crosses the smaller die to
  the nodes on the east edge.
* `u_predict.res_time` to `u_event_min.final_owner` is the running
  minimum's compare and select in the cycle after the prediction unit's
  output register.

Next fixes, not yet made: one radix-4 step per divider cycle in the commit
unit with a duplicated `q` register (the computation then needs about 33
cycles, which the 128-cycle event budget must be checked against); the
well discriminant's Booth rows one stage earlier; a registered copy of the
queue's control state for each group of nodes; and a register between the
prediction unit's result and the running minimum's compare.

Not run: the clock tree, routing, GDS and the full sign-off.
