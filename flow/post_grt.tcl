# Repair after global routing

source [file join [file dirname [info script]] eco_moves.tcl]

# The stage reads the written constraints, which lack the clock arrival
# procedures that the trim uses
source /opt/signoff/sdc.tcl
set ::block [ord::get_db_block]
set ::step grt
sta::set_recovery_removal_checks_enabled 1

# Margins over the sign-off bars. Extraction after detailed routing read
# setup 36 ps worse than global-route parasitics on route-2, so failing
# paths get faster flavours here, where a swap moves no pin.
set setup_margin 30
set max_slew 288

estimate_parasitics -global_routing
report_state "post_grt before"

# Trim the clk tree with the global routes' parasitics. Its skew was 45 ps
# with placement estimates after the tree in run base and 99 ps after
# routing in route-2, so the trim waits for the routes.
trim_clock_skew clk 5.0

# Take ring_clk delay buffers off again as far as the trim made the clk
# tree earlier, counting by the delay of one buffer of the chain
set_max_transition $max_slew [current_design]
global_route -start_incremental
set ring_port_net [[$::block findBTerm ring_clk] getNet]
set ring_gap [expr {[mean_clock_arrival ring_clk slow] - [mean_clock_arrival clk slow]}]
set head [ring_delay_head $ring_port_net]
if {$head ne ""} {
  set name [$head getName]
  set step [expr {[pin_arrival $name/Y] - [pin_arrival $name/A]}]
  set removed 0
  while {$ring_gap - $removed * $step > $step / 2 && [set head [ring_delay_head $ring_port_net]] ne ""} {
    remove_ring_delay $ring_port_net $head
    incr removed
  }
  puts [format "post_grt: ring_clk %.1f ps after clk, %d delay buffers of %.1f ps taken off" $ring_gap $removed $step]
}

# Repair hold after the trim, and the drivers of nets over the slew or
# capacitance limit
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
fix_electrical 4
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_grt.rpt
set_max_transition 320 [current_design]
estimate_parasitics -global_routing

# Faster flavours on paths under the setup margin
fix_setup $setup_margin 6
estimate_parasitics -global_routing
report_state "post_grt after"
