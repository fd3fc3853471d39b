close-1: the first closure pass, to global route
================================================

The frozen RTL with the CYCLES counter-clear fix (commit e006964, 130,046
cells at synthesis) taken through placement, the clock tree and global
route with the closure flow changes, at 8 threads. Two side runs on the
same machine gave the data that the flow changes rest on:

- run base, the frozen RTL (commit 0f9c190) placed with the flow of that
  commit, then the clock tree with the new tree scripts at 6 threads;
- run close-0, an RTL that was taken back (a copy of the request state word
  beside the banks, commit f5785fa), placed, given a tree without setup
  repair and routed globally without repair, for the detailed router's
  memory experiments at 4 threads.

close-1 stopped in the global route step, on an error in the new hook that
runs after the flow's own repair (below). It has no detailed route, so its
figures are global-route estimates, and no sign-off check ran on it.

Worst setup path
----------------

route-2's worst setup paths started at `u_mesh_port.req_state[2]` and ended
at the state banks' write data. On run base's placement the path is the
removal decode of the request (`req_state[2]` through an AND4 and an OAI21)
and the 52-load select tree of the 128-bit write mux: 138 ps of wire in
864 ps, with 161.7 ps of slack at placement and ideal clocks. The wire does
not dominate, so the store's write request was not registered. A copy of
the data bits that had been made first, which the path does not use, was
taken out again before the run. After the tree the same path arrives at
1,272.5 ps against a required time of 1,415.7 ps, because the state bank's
clock comes through its access gate from the fourth level of the tree
(75 ps gate delay) while the launching register sits on a leaf.

Placement
---------

The placed WNS at SS was -64.5 ps with a TNS of -21.1 ns, and every one of
the worst paths started at `scan_enable`. The flow's constraints gave
`scan_enable` one core period to reach the 15,700 scan enable pins,
although it switches only in shift (10 ns), and func and bist hold it at 0.
The flow constraints now give it the shift budget of 60% of 10 ns
(constraints/engine.sdc, flow mode only). The clock tree and global route
of this run used the new budget; the placement itself still ran with the old
one.

The five scan port buffers that route-2 lacked are there and stand next to
their pins (from the placed database):

.. code-block:: text

   scan_in[0]   scan_in_buffer_0    BUFx2   at  89.9, 2.2  (pin  91.2, 0.0)
   scan_in[13]  scan_in_buffer_13   BUFx2   at 110.9, 2.7  (pin 106.1, 0.0)
   scan_out[7]  scan_out_buffer_7   BUFx4   at 125.1, 2.2  (pin 122.3, 0.0)
   scan_out[8]  scan_out_buffer_8   BUFx4   at 126.6, 2.2  (pin 123.4, 0.0)
   scan_out[15] scan_out_buffer_15  BUFx4   at 131.5, 2.2  (pin 131.5, 0.0)

Clock trees
-----------

The clock-tree report estimated insertion without the wires of clock nets,
because it estimated parasitics before it propagated the clocks; it now
propagates them first. With the wires, run base's tree after CTS reads a
mean insertion of 375.8 ps at SS and 45.1 ps of skew (216.3 ps and 37.5 ps
without them), against 369.0 ps and 99.3 ps on route-2's extraction. By
group, the queue's registers and the regfile clocks are the latest (mean
382.4 and 391.6 ps, up to 401.7 ps) and the commit unit's the earliest
(down to 356.6 ps). On close-1's global routes the spread was 68.5 ps
(378.3 to 446.8 ps), so the routes add most of the skew that the tree
builder's estimate does not see.

Two changes follow from that.

- The ring_clk tree is delayed at its root by a chain of BUFx4 cells, added
  one at a time until its mean insertion reaches clk's (flow/post_cts.tcl).
  In shift both clocks come from the tester, and route-2's ring tree was
  221 ps shorter. close-1: clk 389.0 ps, ring_clk 171.0 ps before, seven
  buffers of about 32 ps, ring_clk 389.3 ps after.
- After global route the clk tree is trimmed by the threshold flavour of
  its buffers, level by level from the root, against the global routes'
  parasitics (flow/post_grt.tcl, `trim_clock_skew`). A flavour swap moves
  no pin and needs no new route. On close-1 the first version took the
  range from 68.5 ps to 36.6 ps (272.2 to 308.8 ps), but it compared each
  subtree with the mean of that moment, which fell by 95 ps as the trim
  went on. The trim now aims at the starting mean; on close-0's database
  it took the range from 32.8 to 11.3 ps with the mean unchanged (225.4 to
  225.0 ps). The ring_clk tree is then trimmed the same way towards clk's
  mean.

A shift-mode session after the tree (flow/cts_shift.tcl) repairs hold and
removal with the shift constraints, which the flow's own constraints hold
false. close-1: worst hold -57.9 ps at 32 endpoints before, +10.0 ps after
68 buffers. route-2 missed hold in shift by 144 ps at 27 endpoints and
removal by 55 ps.

The tree still needed 2,659 hold buffers after CTS (2,482 on route-2), most
of them on the queue SRAM inputs.

Global route
------------

Pin access took 12.2 minutes, routing 6.2 minutes with no overflow (29.98%
of the resources, M2 47.8%, M3 38.5%, M4 36.8%). The flow's repair then
inserted 705 buffers for slew and capacitance, and its setup repair left
-28.8 ps (TNS -8.6 ns, 372 endpoints, a commit divider's last digit worst)
after 355 buffers and 1,830 resized cells (1,646 to a faster flavour).
Hold repair inserted 1,334 buffers and took setup back to -50.0 ps (TNS
-4.0 ns). The step had run 63 minutes when the new hook stopped:

.. code-block:: text

   clock trim: clk mean 395.7 ps, range 378.3 to 446.8 ps
   clock trim: clk 269 buffers swapped, mean 300.8 ps, range 272.2 to 308.8 ps
   post_grt: ring_clk 81.4 ps after clk, 2 delay buffers of 32.8 ps taken off
   [ERROR EST-0104] inconsistent parasitics state

The hook removed two ring delay buffers by editing the database and then
called the resizer. On close-0's database the same error came after master
swaps alone whenever the resizer followed a global-route estimate directly,
inside or outside the incremental routing window; an estimate from
placement and then from the routes again clears it. The hook now does that,
trims ring_clk by flavour instead of removing buffers, runs the
resizer's repairs outside the incremental window as the flow does, and
repairs hold again after the setup swaps.

The fixed hook ran end to end on close-0's database with the guides read
back (26 minutes at 6 threads). Setup went from -7.9 ps to +18.0 ps (21
pins over the slew limit, three drivers changed, 283 cells to a faster
flavour), short of the 30 ps margin because the failing paths had no
faster flavour left. Hold stayed at -10.1 ps: both hold repairs resized 17
and 29 cells, inserted no buffer and stopped with RSZ-0064, worst at scan
SI pins of `u_store.u_alloc`. close-0 had no hold repair at global route
before the hook, and in close-1's own session the flow's repair inserted
1,334 hold buffers, so why the resizer inserts none after the hook's swaps
is open; the hook must be watched on the next real global route.

Detailed routing memory
-----------------------

The router's log on close-0 counts the shapes it holds by layer. V1 held
3.79 million and M1 2.78 million, against 71 thousand on V2. Of the V1
shapes, 3.55 million were the power grid's cuts between the M1 and M2
rails (2,197 arrays at pdngen's minimum pitch along every row). The grid
now spaces those cuts 0.54 um apart, which leaves 238 thousand.

The detailed route on close-0's database at 4 threads, same database and
allocator, before and after the grid change:

.. list-table::
   :header-rows: 1

   * - Point of the first pass
     - minimum cut pitch
     - 0.54 um cut pitch
   * - start (after pin access and track assignment)
     - 4.5 GB
     - 4.4 GB
   * - 10% of the windows
     - 14.5 GB at 8.1 minutes
     - 10.2 GB at 7.0 minutes
   * - 20%
     - not reached (stopped)
     - 17.2 GB at 13.1 minutes
   * - 50%
     -
     - 21.8 GB
   * - 80%
     -
     - 27.2 GB at 59.0 minutes
   * - end of the first pass
     -
     - 29.3 GB at 81.4 minutes (peak 29.8 GB), 45,569 violations
   * - 40% of the second pass (stopped)
     -
     - 30.4 GB at 2 hours 21 minutes

The memory grows with the share of windows routed, not with the thread
count: a run with jemalloc preloaded in place of the C library's allocator
grew the same way (13.5 GB at 10%, 24.4 GB at 20%), so fragmentation is not
the cause. The grid change takes about a quarter off at the one point where
both runs were measured. With it, the first pass peaked at 29.8 GB at 4
threads, under the 32 GB aim; whether the later passes and 8 threads stay
under it is not shown, since no full route ran with the change (route-2
peaked at 43.8 GB at 8 threads with the old grid). Pin access also runs twice, once in the global
route step (12.2 minutes at 8 threads) and again in the detailed route
(21 minutes at 4 threads).

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Class
     - route-2 (final)
     - close-1 (global route, before the hook)
   * - Setup, func SS
     - -57.6 ps
     - -50.0 ps (flow constraints)
   * - Hold, shift
     - -144 ps, removal -55 ps
     - +10.0 ps after the shift session at CTS
   * - Skew, clk SS
     - 99.3 ps (extraction)
     - 68.5 ps before the trim, 36.6 ps after its first version
   * - ring_clk to clk, SS
     - 221 ps shorter
     - 0.3 ps after CTS
   * - Slew
     - 240 pins over 320 ps
     - not measured
   * - Routing
     - one M4 spacing at the time bank's pin
     - not routed; time and state banks now 0.576 um apart
   * - Router memory
     - 43.8 GB peak at 8 threads
     - 10.2 against 14.5 GB at 10% of the first pass (close-0, 4 threads)

Not run or not checked: detailed routing, fill and GDS of close-1, any
sign-off check on it, the M4 spacing fix (the banks now stand apart, but
only a detailed route shows the result), the slew after the flow's repair,
the setup swaps of the hook, the IR drop with the wider V1 pitch, and the
hook's full sequence on a real global-route session (it ran on close-0's
database with its guides read back).
