include = "signoff/dmd_engine.limits.toml"
design = "design.json"
# Gate-level runs of the 12 bench runs take about 13 minutes a netlist here
patience = 4

[vars]
results = "build/flow/results/asap7/dmd_engine/base"

[files]
synth = "$results/1_2_yosys.v"
odb = "$results/6_final.odb"
gds = "$results/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/bist.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v"]

[[macro]]
name = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.v"]

[[macro]]
name = "fakeram7_256x34"
model = ["tb/models/fakeram7_256x34.v"]

[[macro]]
name = "fakeregfile_32x46"
model = ["tb/models/fakeregfile_32x46.v"]

# The engine bench again, with a monitor on the clock pin of every macro
# port: a port is clocked only on an access, in reset or in test mode, and
# one BIST run gives March C-'s count of accesses on every port. A probe in
# the commit unit times every commit to its last state write at the bank
# pins, and every peek from the head read to the new states.
[[extra_bench]]
top = "dmd_engine_clocking_tb"
files = ["tb/macro_port_monitor.v", "tb/commit_timing_monitor.v", "tb/dmd_engine_tb.v", "tb/dmd_engine_clocking_tb.v"]
plusargs = ["+test=bist +peek_limit", "+test=workload +peek_limit", "+test=physics +peek_limit"]

[[inserted]]
hold = { scan_enable = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops are swapped to scan flops after the floorplan and stitched into 16 chains after global placement, and scan_out is tied low in the RTL until then"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches hold ring_clk scan data for half a cycle where a chain passes to clk flops"

[[allow]]
what = "unread_input"
names = ["mesh_in_data[0]", "mesh_in_data[1]", "mesh_in_data[2]", "mesh_in_data[3]", "mesh_in_data[4]", "mesh_in_data[5]", "mesh_in_data[6]", "mesh_in_data[7]"]
reason = "bits 7:0 of a payload flit (type, halo copy, valid and zero bits of the particle state word) are set from the header and the operation on a LOAD or HALO_ARRIVE and kept from the copy's own word on a HALO_UPDATE, and are zero in every header flit, so no operation reads them"

[[crossing]]
scheme = "synchroniser"
from = ["u_config_ring.request_toggle*", "u_config_ring.u_core_registers.acknowledge_toggle*"]
reason = "request and acknowledge toggles of the ring register handshake, each into its own sync_bit"

[[crossing]]
scheme = "synchroniser"
from = ["u_core_reset.stage2*", "u_ring_reset.stage2*"]
modes = ["func", "bist"]
reason = "each domain's synchronized reset, seen by the other domain through a sync_bit so that it drops transfers that overlap the reset"

[[crossing]]
scheme = "qualified"
from = ["u_config_ring.request_write*", "u_config_ring.request_address*", "u_config_ring.request_data*"]
reason = "request fields held by the ring side while its toggle differs, taken by the core side on the synchronized toggle"

[[crossing]]
scheme = "qualified"
from = ["u_config_ring.u_core_registers.read_data*"]
reason = "read word held by the core side until the next request, taken by the ring side on the synchronized acknowledge"

[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
modes = ["func", "bist"]
reason = "asynchronous reset pins, each into its domain's reset_sync"

[[crossing]]
scheme = "other"
from = ["rst_n", "ring_rst_n"]
modes = ["shift"]
reason = "test_mode bypasses the reset synchronizers, so the pins drive the resets directly and are held by the tester while the chains shift"

[power]
mode = "func"
sources.VDD = [
  ["M9", 22.160, 8.660],
  ["M9", 22.160, 12.660],
  ["M9", 22.160, 16.660],
  ["M9", 22.160, 20.660],
  ["M9", 10.160, 8.660],
  ["M9", 10.160, 12.660],
  ["M9", 10.160, 16.660],
  ["M9", 10.160, 20.660],
  ["M9", 70.160, 8.660],
  ["M9", 70.160, 12.660],
  ["M9", 70.160, 16.660],
  ["M9", 70.160, 20.660],
  ["M9", 58.160, 8.660],
  ["M9", 58.160, 12.660],
  ["M9", 58.160, 16.660],
  ["M9", 58.160, 20.660],
  ["M9", 118.160, 8.660],
  ["M9", 118.160, 12.660],
  ["M9", 118.160, 16.660],
  ["M9", 118.160, 20.660],
  ["M9", 106.160, 8.660],
  ["M9", 106.160, 12.660],
  ["M9", 106.160, 16.660],
  ["M9", 106.160, 20.660],
  ["M9", 166.160, 8.660],
  ["M9", 166.160, 12.660],
  ["M9", 166.160, 16.660],
  ["M9", 166.160, 20.660],
  ["M9", 46.160, 33.660],
  ["M9", 46.160, 37.660],
  ["M9", 46.160, 41.660],
  ["M9", 46.160, 45.660],
  ["M9", 34.160, 33.660],
  ["M9", 34.160, 37.660],
  ["M9", 34.160, 41.660],
  ["M9", 34.160, 45.660],
  ["M9", 94.160, 33.660],
  ["M9", 94.160, 37.660],
  ["M9", 94.160, 41.660],
  ["M9", 94.160, 45.660],
  ["M9", 82.160, 33.660],
  ["M9", 82.160, 37.660],
  ["M9", 82.160, 41.660],
  ["M9", 82.160, 45.660],
  ["M9", 142.160, 33.660],
  ["M9", 142.160, 37.660],
  ["M9", 142.160, 41.660],
  ["M9", 142.160, 45.660],
  ["M9", 190.160, 33.660],
  ["M9", 190.160, 37.660],
  ["M9", 190.160, 41.660],
  ["M9", 190.160, 45.660],
  ["M9", 22.160, 58.660],
  ["M9", 22.160, 62.660],
  ["M9", 22.160, 66.660],
  ["M9", 22.160, 70.660],
  ["M9", 10.160, 58.660],
  ["M9", 10.160, 62.660],
  ["M9", 10.160, 66.660],
  ["M9", 10.160, 70.660],
  ["M9", 70.160, 58.660],
  ["M9", 70.160, 62.660],
  ["M9", 70.160, 66.660],
  ["M9", 70.160, 70.660],
  ["M9", 58.160, 58.660],
  ["M9", 58.160, 62.660],
  ["M9", 58.160, 66.660],
  ["M9", 58.160, 70.660],
  ["M9", 118.160, 58.660],
  ["M9", 118.160, 62.660],
  ["M9", 118.160, 66.660],
  ["M9", 118.160, 70.660],
  ["M9", 106.160, 58.660],
  ["M9", 106.160, 62.660],
  ["M9", 106.160, 66.660],
  ["M9", 106.160, 70.660],
  ["M9", 166.160, 58.660],
  ["M9", 166.160, 62.660],
  ["M9", 166.160, 66.660],
  ["M9", 166.160, 70.660],
  ["M9", 46.160, 83.660],
  ["M9", 46.160, 87.660],
  ["M9", 46.160, 91.660],
  ["M9", 46.160, 95.660],
  ["M9", 34.160, 83.660],
  ["M9", 34.160, 87.660],
  ["M9", 34.160, 91.660],
  ["M9", 34.160, 95.660],
  ["M9", 94.160, 83.660],
  ["M9", 94.160, 87.660],
  ["M9", 94.160, 91.660],
  ["M9", 94.160, 95.660],
  ["M9", 82.160, 83.660],
  ["M9", 82.160, 87.660],
  ["M9", 82.160, 91.660],
  ["M9", 82.160, 95.660],
  ["M9", 142.160, 83.660],
  ["M9", 142.160, 87.660],
  ["M9", 142.160, 91.660],
  ["M9", 142.160, 95.660],
  ["M9", 190.160, 83.660],
  ["M9", 190.160, 87.660],
  ["M9", 190.160, 91.660],
  ["M9", 190.160, 95.660],
  ["M9", 22.160, 108.660],
  ["M9", 22.160, 112.660],
  ["M9", 22.160, 116.660],
  ["M9", 22.160, 120.660],
  ["M9", 10.160, 108.660],
  ["M9", 10.160, 112.660],
  ["M9", 10.160, 116.660],
  ["M9", 10.160, 120.660],
  ["M9", 70.160, 108.660],
  ["M9", 70.160, 112.660],
  ["M9", 70.160, 116.660],
  ["M9", 70.160, 120.660],
  ["M9", 58.160, 108.660],
  ["M9", 58.160, 112.660],
  ["M9", 58.160, 116.660],
  ["M9", 58.160, 120.660],
  ["M9", 118.160, 108.660],
  ["M9", 118.160, 112.660],
  ["M9", 118.160, 116.660],
  ["M9", 118.160, 120.660],
  ["M9", 106.160, 108.660],
  ["M9", 106.160, 112.660],
  ["M9", 106.160, 116.660],
  ["M9", 106.160, 120.660],
  ["M9", 166.160, 108.660],
  ["M9", 166.160, 112.660],
  ["M9", 166.160, 116.660],
  ["M9", 166.160, 120.660],
  ["M9", 46.160, 133.660],
  ["M9", 46.160, 137.660],
  ["M9", 46.160, 141.660],
  ["M9", 46.160, 145.660],
  ["M9", 34.160, 133.660],
  ["M9", 34.160, 137.660],
  ["M9", 34.160, 141.660],
  ["M9", 34.160, 145.660],
  ["M9", 94.160, 133.660],
  ["M9", 94.160, 137.660],
  ["M9", 94.160, 141.660],
  ["M9", 94.160, 145.660],
  ["M9", 82.160, 133.660],
  ["M9", 82.160, 137.660],
  ["M9", 82.160, 141.660],
  ["M9", 82.160, 145.660],
  ["M9", 22.160, 158.660],
  ["M9", 22.160, 162.660],
  ["M9", 22.160, 166.660],
  ["M9", 22.160, 170.660],
  ["M9", 10.160, 158.660],
  ["M9", 10.160, 162.660],
  ["M9", 10.160, 166.660],
  ["M9", 10.160, 170.660],
  ["M9", 70.160, 158.660],
  ["M9", 70.160, 162.660],
  ["M9", 70.160, 166.660],
  ["M9", 70.160, 170.660],
  ["M9", 58.160, 158.660],
  ["M9", 58.160, 162.660],
  ["M9", 58.160, 166.660],
  ["M9", 58.160, 170.660],
  ["M9", 118.160, 158.660],
  ["M9", 118.160, 162.660],
  ["M9", 118.160, 166.660],
  ["M9", 118.160, 170.660],
  ["M9", 106.160, 158.660],
  ["M9", 106.160, 162.660],
  ["M9", 106.160, 166.660],
  ["M9", 106.160, 170.660],
  ["M9", 46.160, 183.660],
  ["M9", 46.160, 187.660],
  ["M9", 46.160, 191.660],
  ["M9", 46.160, 195.660],
  ["M9", 34.160, 183.660],
  ["M9", 34.160, 187.660],
  ["M9", 34.160, 191.660],
  ["M9", 34.160, 195.660],
  ["M9", 94.160, 183.660],
  ["M9", 94.160, 187.660],
  ["M9", 94.160, 191.660],
  ["M9", 94.160, 195.660],
  ["M9", 82.160, 183.660],
  ["M9", 82.160, 187.660],
  ["M9", 82.160, 191.660],
  ["M9", 82.160, 195.660],
]
sources.VSS = [
  ["M9", 40.160, 8.660],
  ["M9", 40.160, 12.660],
  ["M9", 40.160, 16.660],
  ["M9", 40.160, 20.660],
  ["M9", 88.160, 8.660],
  ["M9", 88.160, 12.660],
  ["M9", 88.160, 16.660],
  ["M9", 88.160, 20.660],
  ["M9", 148.160, 8.660],
  ["M9", 148.160, 12.660],
  ["M9", 148.160, 16.660],
  ["M9", 148.160, 20.660],
  ["M9", 136.160, 8.660],
  ["M9", 136.160, 12.660],
  ["M9", 136.160, 16.660],
  ["M9", 136.160, 20.660],
  ["M9", 196.160, 8.660],
  ["M9", 196.160, 12.660],
  ["M9", 196.160, 16.660],
  ["M9", 196.160, 20.660],
  ["M9", 184.160, 8.660],
  ["M9", 184.160, 12.660],
  ["M9", 184.160, 16.660],
  ["M9", 184.160, 20.660],
  ["M9", 16.160, 33.660],
  ["M9", 16.160, 37.660],
  ["M9", 16.160, 41.660],
  ["M9", 16.160, 45.660],
  ["M9", 64.160, 33.660],
  ["M9", 64.160, 37.660],
  ["M9", 64.160, 41.660],
  ["M9", 64.160, 45.660],
  ["M9", 112.160, 33.660],
  ["M9", 112.160, 37.660],
  ["M9", 112.160, 41.660],
  ["M9", 112.160, 45.660],
  ["M9", 172.160, 33.660],
  ["M9", 172.160, 37.660],
  ["M9", 172.160, 41.660],
  ["M9", 172.160, 45.660],
  ["M9", 160.160, 33.660],
  ["M9", 160.160, 37.660],
  ["M9", 160.160, 41.660],
  ["M9", 160.160, 45.660],
  ["M9", 40.160, 58.660],
  ["M9", 40.160, 62.660],
  ["M9", 40.160, 66.660],
  ["M9", 40.160, 70.660],
  ["M9", 88.160, 58.660],
  ["M9", 88.160, 62.660],
  ["M9", 88.160, 66.660],
  ["M9", 88.160, 70.660],
  ["M9", 148.160, 58.660],
  ["M9", 148.160, 62.660],
  ["M9", 148.160, 66.660],
  ["M9", 148.160, 70.660],
  ["M9", 136.160, 58.660],
  ["M9", 136.160, 62.660],
  ["M9", 136.160, 66.660],
  ["M9", 136.160, 70.660],
  ["M9", 196.160, 58.660],
  ["M9", 196.160, 62.660],
  ["M9", 196.160, 66.660],
  ["M9", 196.160, 70.660],
  ["M9", 184.160, 58.660],
  ["M9", 184.160, 62.660],
  ["M9", 184.160, 66.660],
  ["M9", 184.160, 70.660],
  ["M9", 16.160, 83.660],
  ["M9", 16.160, 87.660],
  ["M9", 16.160, 91.660],
  ["M9", 16.160, 95.660],
  ["M9", 64.160, 83.660],
  ["M9", 64.160, 87.660],
  ["M9", 64.160, 91.660],
  ["M9", 64.160, 95.660],
  ["M9", 112.160, 83.660],
  ["M9", 112.160, 87.660],
  ["M9", 112.160, 91.660],
  ["M9", 112.160, 95.660],
  ["M9", 172.160, 83.660],
  ["M9", 172.160, 87.660],
  ["M9", 172.160, 91.660],
  ["M9", 172.160, 95.660],
  ["M9", 160.160, 83.660],
  ["M9", 160.160, 87.660],
  ["M9", 160.160, 91.660],
  ["M9", 160.160, 95.660],
  ["M9", 40.160, 108.660],
  ["M9", 40.160, 112.660],
  ["M9", 40.160, 116.660],
  ["M9", 40.160, 120.660],
  ["M9", 88.160, 108.660],
  ["M9", 88.160, 112.660],
  ["M9", 88.160, 116.660],
  ["M9", 88.160, 120.660],
  ["M9", 148.160, 108.660],
  ["M9", 148.160, 112.660],
  ["M9", 148.160, 116.660],
  ["M9", 148.160, 120.660],
  ["M9", 136.160, 108.660],
  ["M9", 136.160, 112.660],
  ["M9", 136.160, 116.660],
  ["M9", 136.160, 120.660],
  ["M9", 196.160, 108.660],
  ["M9", 196.160, 112.660],
  ["M9", 196.160, 116.660],
  ["M9", 196.160, 120.660],
  ["M9", 184.160, 108.660],
  ["M9", 184.160, 112.660],
  ["M9", 184.160, 116.660],
  ["M9", 184.160, 120.660],
  ["M9", 16.160, 133.660],
  ["M9", 16.160, 137.660],
  ["M9", 16.160, 141.660],
  ["M9", 16.160, 145.660],
  ["M9", 64.160, 133.660],
  ["M9", 64.160, 137.660],
  ["M9", 64.160, 141.660],
  ["M9", 64.160, 145.660],
  ["M9", 112.160, 133.660],
  ["M9", 112.160, 137.660],
  ["M9", 112.160, 141.660],
  ["M9", 112.160, 145.660],
  ["M9", 40.160, 158.660],
  ["M9", 40.160, 162.660],
  ["M9", 40.160, 166.660],
  ["M9", 40.160, 170.660],
  ["M9", 88.160, 158.660],
  ["M9", 88.160, 162.660],
  ["M9", 88.160, 166.660],
  ["M9", 88.160, 170.660],
  ["M9", 16.160, 183.660],
  ["M9", 16.160, 187.660],
  ["M9", 16.160, 191.660],
  ["M9", 16.160, 195.660],
  ["M9", 64.160, 183.660],
  ["M9", 64.160, 187.660],
  ["M9", 64.160, 191.660],
  ["M9", 64.160, 195.660],
  ["M9", 112.160, 183.660],
  ["M9", 112.160, 187.660],
  ["M9", 112.160, 191.660],
  ["M9", 112.160, 195.660],
]
