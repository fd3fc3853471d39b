# Shift-mode hold after the clock tree

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(SHIFT_DB)
source $::env(SET_RC_TCL)
set_dont_use $::env(DONT_USE_CELLS)
source [file join [file dirname [info script]] eco_moves.tcl]
set ::block [ord::get_db_block]
set ::step cts_shift

# Read the shift constraints, where both clocks come from the tester and
# the ring-to-core paths and the reset pins' removal are timed. The flow's
# own constraints hold them false, so its repair never sees them.
set ::clock_tree_built 1
read_sdc constraints/shift.sdc
set_propagated_clock [all_clocks]
sta::set_recovery_removal_checks_enabled 1
estimate_parasitics -placement
report_state "cts_shift before"

# Repair hold and removal with the flow's margin
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
detailed_placement
estimate_parasitics -placement

# Buffer the endpoints that the resizer leaves
set before [snapshot]
fix_hold $::env(HOLD_SLACK_MARGIN) 4
legalize $before
estimate_parasitics -placement
report_state "cts_shift after"

write_db $::env(SHIFT_DB)
puts "cts_shift: wrote $::env(SHIFT_DB)"
