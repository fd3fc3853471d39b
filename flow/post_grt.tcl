# Repair after global routing

source [file join [file dirname [info script]] eco_moves.tcl]

# After threshold swaps, estimate again: from placement first, since the
# resizer stops on the routes' estimate alone after swaps (EST-0104). The
# scope that the repair procedures pass is not used: both estimates are
# cheap here
proc ::refresh_parasitics {{scope all}} {
  estimate_parasitics -placement
  estimate_parasitics -global_routing
}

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

# Trim the clk tree here, because its skew grew with the wires (45 ps after
# the tree in run base, 68 ps at global route in close-1, 99 ps routed in
# route-2). Then bring ring_clk to clk's mean, since shift times the two
# trees as one clock.
trim_clock_skew clk 5.0
balance_clock_mean ring_clk [mean_clock_arrival clk slow] 5.0

# Estimate from placement first and then from the routes again. With the
# routes' estimate alone after the master swaps, the resizer stops with
# EST-0104 (inconsistent parasitics state).
estimate_parasitics -placement
estimate_parasitics -global_routing

# Repair hold after the trim, and the drivers of nets over the slew or
# capacitance limit, then legalize with the changed nets routed again as
# the flow's own stage does
set_max_transition $max_slew [current_design]
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
fix_electrical 4
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_grt.rpt
set_max_transition 320 [current_design]
estimate_parasitics -global_routing

# Buffer the nets that a wire makes slow. The driver changes above cannot
# repair a wire, and the flow's repair before this hook runs on routes that
# the hook's incremental routing then changes: on close-3's database after
# this hook, a new global route put 51 pins over 320 ps at SS, among them
# net13955 (375 ps; 342 ps in the sign-off extraction, its only slew miss),
# whose tree crosses the state bank column. This repair put them all under
# the limit with 232 buffers in 164 s. Wires longer than the length at which
# a buffer shortens the delay (151 um) are split too; a shorter limit, 80 um,
# split 1,167 nets, cost 37 ps of setup and left 43 pins of one net that
# crosses a bank (net15710) at up to 568 ps.
set max_wire [sta::distance_sta_ui [rsz::find_max_wire_length]]
puts [format "post_grt: buffers on wires over %.0f um" $max_wire]
global_route -start_incremental
repair_design -max_wire_length $max_wire -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_grt_wires.rpt
estimate_parasitics -placement
estimate_parasitics -global_routing

# Faster flavours on paths under the setup margin
fix_setup $setup_margin 6

# Repair hold again, since the faster flavours shorten short paths too (the
# hook's trial on close-0 ended at -10.1 ps without this)
estimate_parasitics -placement
estimate_parasitics -global_routing
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)

global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_grt_hold.rpt

# The resizer leaves some endpoints (RSZ-0064: on the trial, scan SI pins at
# -10.1 ps, with no buffer inserted). Put a buffer in front of each that
# stays under the margin, where its setup slack is ample. The buffers are
# made inside the router's incremental window, since a net made outside it
# is unknown to the router and legalization then crashes it.
for {set round 0} {$round < 2} {incr round} {
  estimate_parasitics -placement
  estimate_parasitics -global_routing
  set pins [hold_endpoints $::env(HOLD_SLACK_MARGIN) 60]
  if {![llength $pins]} {
    break
  }
  global_route -start_incremental
  set added [buffer_endpoints $pins]
  detailed_placement
  global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_grt_hold$round.rpt
  puts "eco: post_grt hold round $round: [llength $pins] endpoints, $added buffers"
}
estimate_parasitics -placement
estimate_parasitics -global_routing

# Legalizing the hold buffers moves their neighbours: on close-0's database
# (1,597 buffers, cells moved up to 12 um) the worst setup path, in the
# square root, went from -7.9 to -23.9 ps. Faster flavours again, which
# move nothing.
fix_setup $setup_margin 6
estimate_parasitics -placement
estimate_parasitics -global_routing
report_state "post_grt after"
