route-1: first pass to GDS on the place-2 database
==================================================

The first pass through the clock tree, routing, fill and GDS, on the placed
database of run place-2 (RTL of commit 794974b, 123,915 cells at synthesis).
Its purpose was to find the work of closure, so setup repair after the tree
was switched off (`TRIAL_SKIP_SETUP_REPAIR=1`) and so was the repair at
global route (`SKIP_INCREMENTAL_REPAIR=1`). Hold was repaired after the tree
with a 10 ps margin. The flow ran at 8 threads.

Run times: clock tree and hold repair 8.4 minutes, global route 16.3
minutes, detailed route 2 hours 33 minutes with a peak of 42.8 GB, fill and
final report 9.4 minutes.

Clock tree. The tree builder first gave the 38 SRAM access gates a macro
tree of their own. With the gates taken off the net before the tree and hung
on the nearest leaf afterwards, the tree was one BUFx12 H-tree of 13,663
sinks with 7 to 8 buffers a path and a mean insertion of 214 ps at SS. But
an ICGx1 driving a 25 fF SRAM clock pin put the SRAM clocks up to 195 ps
after the registers. Hold repair then inserted 13,718 buffers (4.3% of the
area), most of them on SRAM inputs and short scan paths, and the routed
clock report read 315.5 ps of skew at SS. This pass used that tree. The
flow now upsizes the gates to ICGx4 and moves each gate up the tree until
its SRAM clock is no later than the registers' mean. Rebuilt that way on the
same database (not routed), the latest SRAM clock came at 239 ps against a
mean of 215 ps, and the skew at SS fell from 230 to 60.5 ps before routing.

Routing. Global route had no overflow, with 29.4% of the resources used
(M2 47.9%, M3 39.2%, M4 34.3%). Detailed route went from 45,432 violations
after the first pass to 1 after the eighth and ended with one M4 spacing
violation at the `u_store.u_time1` macro's `rdata` pin. No antenna
violation was found. The final report stopped at first on the system
obstructions of the L outline (ODB-1111), which `flow/pre_final.tcl` now
keeps. The GDS was then written.

Sign-off run. `signoff run signoff/dmd_engine.toml` on this database, in
all three modes at the slow, typical and fast corners:

.. code-block:: text

   PASS  design, bench, coverage, size, mutants
   no failing item: equiv, lvs, gatesim, power, corners, placement, grid,
   macros, parasitics, sdc, constrained, exceptions, clocks, drc (97 of 484
   windows), antenna (the kit has no antenna rules); these were listed as
   failing only because their pending rows were still there
   OPEN  structure    6 of 7: 7 unread inputs not listed, mesh_in_data[0], [1], [3], [4], [5] and 2 more
   OPEN  crossings    9 of 10: the shift entry's reset synchronizer names match no crossing
   OPEN  electrical   9 of 19: slew/func/SS 718 pins over, worst 0.626 ns (at most 0.32)
   OPEN  slack        51 of 66: setup/func/SS -0.605 ns, 4,379 of 28,977 endpoints;
                      setup/func/TT -0.240 ns; hold/func/FF -0.020 ns, 46 endpoints at queue SRAM inputs
   OPEN  ir           feed points off the grid: they were those of the 236.52 um box

The rtl, routing and record checks had not reported when the run was read
for this record. The slack is the place-2 RTL's, with no setup repair after
the tree, so it says little beyond place-2. The failing hold paths end at
the queue SRAMs' `wdata_in`, whose clocks came late on this tree. With the
feed points generated again from this grid, `signoff run --only ir` passed
on the same database: 2.09% (14.6 mV) of drop, against 3%.

What this pass did not do: setup repair after the tree, repair at global
route, the rebuilt SRAM clocking through routing, and a drop analysis with
the right feed points.
