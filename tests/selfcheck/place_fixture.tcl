# Place and clock a self-check netlist

set platform /opt/orfs/flow/platforms/asap7
set netlist $::env(FIXTURE_NETLIST)
set output $::env(FIXTURE_OUTPUT)
set flavour $::env(FIXTURE_FLAVOUR)

# Read the kit
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
foreach group {AO_${flavour}VT_SS_nldm_211120.lib.gz INVBUF_${flavour}VT_SS_nldm_220122.lib.gz
               OA_${flavour}VT_SS_nldm_211120.lib.gz SIMPLE_${flavour}VT_SS_nldm_211120.lib.gz
               SEQ_${flavour}VT_SS_nldm_220123.lib} {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_[subst $group]
}
read_lef $platform/lef/fakeregfile_32x46.lef
read_liberty $platform/lib/NLDM/fakeregfile_32x46.lib
read_verilog $netlist
link_design dmd_engine

# Clocks as in functional mode
create_clock -name clk -period 1.111 [get_ports clk]
create_clock -name ring_clk -period 10 [get_ports ring_clk]

# Floorplan and placement
initialize_floorplan -utilization 25 -aspect_ratio 1 -core_space 2 -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl
place_pins -hor_layers M4 -ver_layers M5
source $platform/setRC.tcl
global_placement -density 0.4
detailed_placement

# Build the clock trees unless the netlist is to keep its own
if {$::env(FIXTURE_CTS)} {
    clock_tree_synthesis -root_buf BUFx4_ASAP7_75t_${flavour} -buf_list BUFx4_ASAP7_75t_${flavour}
    detailed_placement
}
set_propagated_clock [all_clocks]

# Write the database, parasitics, netlist and constraints
estimate_parasitics -placement -spef_file $output.spef
write_db $output.odb
write_verilog $output.v
write_sdc $output.sdc
puts "place_fixture: wrote $output.odb"
