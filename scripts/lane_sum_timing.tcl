# Lane sum timing on a synthesized netlist

# Read the slow corner's libraries
set platform /opt/orfs/flow/platforms/asap7
foreach file [glob $platform/lib/NLDM/asap7sc7p5t_*_SS_nldm_*.lib*] {
  if {[string match *FAKE* $file] || [string match *SRAM* $file]} {
    continue
  }
  read_liberty $file
}
foreach macro {fakeram_256x128 fakeram7_256x32 fakeram7_256x34 fakeregfile_32x46} {
  read_liberty $platform/lib/NLDM/$macro.lib
}
# Time the product registers to the lane sum, without wires or clock tree
read_verilog $::env(NETLIST)
link_design dmd_engine
create_clock -name clk -period 1111 [get_ports clk]
set from [get_cells -hierarchical "u_commit.u_datapath.lane*product_*"]
set to [get_pins -of_objects [get_cells -hierarchical {u_commit.u_datapath.q[*}] -filter "direction==input"]
if {[llength $from] == 0 || [llength $to] == 0} {
  error "lane_sum_timing: no product registers or no q registers in $::env(NETLIST)"
}
report_checks -from $from -to $to -group_path_count 5 -format end
report_checks -from $from -to $to -fields {fanout}
