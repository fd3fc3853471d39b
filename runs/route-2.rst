route-2: the frozen RTL to GDS
==============================

The pass from run place-5's placed database (frozen RTL, 131,605 cells at
synthesis, the 223.83 um L) through the clock tree, repair, routing, fill
and GDS, with every repair step on. The flow ran at 8 threads.

Clock tree and repair. The 38 SRAM access gates were taken off the clock
net before the tree, upsized to ICGx4, hung on the nearest leaf of the
register tree and all 38 moved up the tree to meet the registers' mean
arrival. After the tree, with the SDC read again and placement parasitics,
setup repair took the worst slack from -95.8 ps to +0.05 ps (97 buffers,
284 cells resized, 247 of them to a faster Vt), and hold repair with a
10 ps margin inserted 2,482 buffers (route-1's tree needed 13,718). The
step took 9.3 minutes.

Global route. No overflow, with 29.9% of the resources used (M2 47.9%, M3
38.2%, M4 37.4%, M5 16.2%, M6 27.1%, M7 3.1%). The congestion reports of
the intermediate iterations showed single-track overflows on horizontal
edges around x = 88 to 95 um, y = 105 to 160 um, which is the prediction
unit's channel between the two bank columns, and the extra iterations
removed them all. Repair at global-route parasitics then found 1,633
setup endpoints failing, inserted 441 buffers and resized 2,093 cells,
and left -21.5 ps on 187 endpoints (the prediction unit's reciprocal
register worst). Hold repair inserted 485 more buffers (+10.0 ps). The
step took 58 minutes, 37 of them in setup repair.

Detailed route. Pin access and the first pass left 43,895 violations, the
second pass 5,906 and the third 4,252. From the eighth pass on one M4
metal spacing violation remained, as in route-1, and the router ended with
it after 2 hours 29 minutes at a peak of 43.8 GB. No antenna violation was
found. Fill and the final report took 9 minutes, and the GDS was written.
The flow's own drop analysis in the final report read 16.3% on VDD,
because it feeds the grid differently from the bump sites that the sign-off
command uses; it is not the sign-off figure.

.. image:: ../doc/images/route-2-routing.png

Sign-off run. Not all of it fitted in the time left, so `signoff run
signoff/dmd_engine.toml --only` was run on the final database with the
layout, logic and timing checks that need no gate-level simulation. The
results are listed below as they were read. gatesim, equiv, rtl, power, ir,
drc and lvs were not run on this database, and the run was not recorded
(runs/signoff.csv does not exist).

.. code-block:: text

   PASS  size, placement, grid, macros, parasitics, corners
   FAIL  structure    only because its pending row has nothing left to hold
   FAIL  crossings    only because its pending row has nothing left to hold
   OPEN  electrical   slew func SS: 240 pins over; worst u_mesh_port.u_out_fifo.
                      write_pointer/SI 0.3993 ns (at most 0.32); TT 65, FF 44;
                      port_buffers: scan_in[0], scan_in[13], scan_out[15],
                      scan_out[7], scan_out[8] meet logic with no buffer
   OPEN  slack        setup func SS -57.6 ps, u_mesh_port.req_state[2] to
                      u_store.u_state0.u_macro/wd_in[70], 173 of 32,992 endpoints
                      setup bist SS -44.4 ps, 149 endpoints
                      hold func FF -4.8 ps, 3 endpoints at queue SRAM wdata_in
                      hold shift SS -144 ps, 27 endpoints, request_toggle into
                      its synchronizer's first stage (scan shift path)
                      removal shift -55 ps at u_core_reset.stage1/SETN from rst_n
   PASS  clocks, sdc, constrained, exceptions
   routing      no result: the run was ended by its 40-minute time limit
                (timeout 2400) before this check reported

Against route-1 on the old RTL, setup at SS went from -605 ps to -57.6 ps
and hold at FF from -20 ps to -4.8 ps, and the slew misses fell from 718 to
240 pins. The worst setup paths now end at the state bank's write data, from
the mesh port's request registers across the die, and are marked by the
command as estimates because the SRAM views are typical only. The structure
and crossings items of route-1 are closed on this layout. Next steps: an
ECO round on the routed database for the slew misses and the remaining
setup and hold endpoints, buffers on the five scan ports, and a hold margin
for the shift mode's ring-to-core synchronizer path; then the full run with
gatesim, equiv, rtl, power, ir, drc and lvs, and `--record`.

Full sign-off run
-----------------

`signoff run signoff/dmd_engine.toml --record -j 8` on route-2's final
database (the snapshot of commit 7ef33f1 with the pending list of this
commit's parent), 16:24 to 17:25 UTC, 61 minutes. Its figures are in
runs/signoff.csv. Summary lines as printed, with the failing items::

   PASS  lock, placement, size, structure, grid, bench, design, coverage,
         equiv, crossings, lvs, parasitics, corners, macros, gatesim, power,
         exceptions, constrained, clocks, sdc, ir, drc, mutants, goals
   N/A   frozen, antenna, rebuilt, levels, faults
   FAIL  rtl      7 of 8: nothing fails under the pending row dmd_engine:rtl
   FAIL  record   0 of 1: nothing fails under the pending row dmd_engine:record
   OPEN  routing  rules/Metal_Spacing/M4: 1, u_store.u_time1.u_macro and
                  u_store.state1_rdata[0] at 88.892 137.688 um
   OPEN  electrical  slew 240 pins over at SS, 65 at TT, 44 at FF (the same
                  in func, bist and shift); port_buffers: scan_in[0],
                  scan_in[13], scan_out[15], scan_out[7], scan_out[8]
   OPEN  slack    setup func SS -57.6 ps (173 endpoints, -2.48 ns in all)
                  hold func FF -4.8 ps (3 endpoints)
                  setup bist SS -44.4 ps (149 endpoints)
                  hold shift SS -144.2 ps, TT -112.7 ps, FF -97.4 ps
                  (27 to 30 endpoints, ring_clk request registers into clk
                  registers of the configuration ring)
                  removal shift SS -54.9 ps, TT -41.0 ps, FF -32.7 ps
                  (rst_n into u_core_reset.stage1 and stage2)
   figures: cells 131,583, die 50,100 um2, core 48,185 um2, cell area
            18,529 um2, wire 985,748 um, power 97.0 mW, setup -57.6 ps,
            hold -144.2 ps
   SIGNOFF FAIL: 24 passed; failed: rtl, record; open: routing, slack,
                 electrical

The two failures are pending rows that held nothing any more (rtl ran
clean, and the record now exists); they are removed. drc, lvs, ir, power,
gatesim and equiv, which the partial run left out, all pass on the frozen
RTL's GDS. The routing check's only violation is the M4 spacing at the time
bank's read data pin that the router left.

The shift-mode hold misses come from the two trees' insertion: in shift
both clocks come from one tester source, and ring_clk's tree (148 ps mean at
SS) is 221 ps shorter than clk's (369 ps), so ring_clk registers feeding clk
registers through the request handshake launch early. They are D-pin paths
of scan flops, which the chains do not use while they shift, but the
command times them, and so does this project.

Clock tree report of the routed database (`scripts/clock_tree_report.tcl`
with the run's SS extraction)::

   clk      slow  15709 sinks (38 macro pins)  insertion mean 369.0 ps  skew 99.3 ps
   clk      fast  15709 sinks (38 macro pins)  insertion mean 225.9 ps  skew 78.8 ps
   ring_clk slow    127 sinks                  insertion mean 148.2 ps  skew 15.7 ps
   ring_clk fast    127 sinks                  insertion mean  91.7 ps  skew 16.3 ps
   clock_tree: FAIL skew of clk above 40 ps at both corners

Project checks on the final database
------------------------------------

The project's own checks, run on route-2's final netlist and database with
`make <target> FROM=<route-2 results>` (commit 86eb069's Makefile)::

   scan: PASS, 16 chains shift as traced (15,793 flops, 987 to 988 a chain,
         one lockup latch, no chain ends on a synchronizer's first stage)
   fourstate: PASS, no control output unknown after reset (6_final)
              2033 core and 222 ring samples, 0 unknown
   vt_share: PASS, SLVT share 7.9% (at most 35%)
   utilization: PASS, starting 54.0% (target 54%), final 58.9%
   chains: PASS, 16 chains within 10% of each other

`signoff run --only rtl` on the same snapshot, with the stale pending row
removed, then passed rtl (7 of 7 items); the record check of that partial
run had no figure to compare, since rtl gives none.

Drop map
--------

`python3 scripts/ir_map.py NET <run>/ir/NET.voltage.csv 0.7 PNG` on the
voltage files of the full sign-off run's ir check (static, func activity,
supplies at the bump sites)::

   ir_map: VDD 308017 points, worst 14.63 mV (2.09% of 0.7 V) at u_queue.node[6] SRAM (84.68, 10.70)
   ir_map:   queue SRAMs (u_queue.node[*])   worst 14.63 mV (2.09%) at node[6]'s SRAM (84.7, 10.7)
   ir_map:   state banks (u_store.u_state*)  worst  4.27 mV (0.61%) at u_state0 (10.5, 179.6)
   ir_map:   time banks (u_store.u_time*)    worst  4.92 mV (0.70%) at u_time0 (6.3, 116.8)
   ir_map:   cell lists                      worst  4.03 mV (0.58%) at u_cells1 (70.4, 200.8)
   ir_map:   standard cells                  worst 11.59 mV (1.66%) at clkbuf_leaf_837_clk (212.4, 59.1)
   ir_map: VSS 308017 points, worst 12.80 mV (1.83% of 0.7 V) at u_queue.node[4] SRAM (63.52, 9.94)
   ir_map:   queue SRAMs                     worst 12.80 mV (1.83%)
   ir_map:   state banks                     worst  3.82 mV (0.55%)
   ir_map:   time banks                      worst  5.98 mV (0.85%)
   ir_map:   standard cells                  worst 12.66 mV (1.81%) at u_queue.node[4] head_entry[4] (68.4, 8.6)

.. image:: ../doc/images/route-2-ir-vdd.png

The worst drop lies under the queue chain: its sixteen register files stand
along the south edge, between the bump columns, and the queue nodes' flops
beside them switch every cycle. It is 2.09% on VDD and 1.83% on VSS,
inside the 3% limit with 0.9 points to spare. The state banks, at the west
edge near the bumps, see under 0.7%. The map (white no drop, red the worst
bin, grey where no supply pin lies, such as inside the macros and in the
notch) also shows the east edge's clock leaf buffers at 1.66%. The script
fails on a missing file and on an unparsed line (seen with a voltage field
of 'oops': `ir_map: FAIL /tmp/bad.csv:2: unparsed line`).
