# ECO on the routed database

source $::env(SCRIPTS_DIR)/load.tcl

# One session a step, since a session holds one mode's constraints
set step $::env(ECO_STEP)
set eco_in $::env(ECO_IN)
set eco_out $::env(ECO_OUT)
set nets_file $::env(RESULTS_DIR)/eco_nets.txt
puts "eco: step $step, $eco_in -> $eco_out"

# Margins over the sign-off bars, for the difference between this
# session's parasitics and the sign-off extraction, in ps
set setup_margin 12
set hold_margin 12
# Slew limit in the session: 90% of the library's 320 ps
set max_slew 288

# Time recovery and removal at the asynchronous set and reset pins too
sta::set_recovery_removal_checks_enabled 1

source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $eco_in
source $::env(SET_RC_TCL)
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]

# Constraints of the step's mode, with the tree built
proc read_mode {mode} {
  set ::clock_tree_built 1
  read_sdc constraints/$mode.sdc
  set_propagated_clock [all_clocks]
}

# Swap-only steps change threshold flavours alone: no pin moves, no net
# changes, and the routed wires stand, so no route step follows them. They
# extract once (step trim) and read that extraction again.
set swap_only [expr {[info exists ::env(ECO_SWAP)] && $::env(ECO_SWAP)}]

# Parasitics: placement estimates first, so that nets without wires and
# nets that the repair changes are estimated, then the extracted wires of
# every routed net at both corners. ECO_PARASITICS=placement stops at the
# estimates, for a trial on a database without wires.
proc read_parasitics {} {
  estimate_parasitics -placement
  if {[info exists ::env(ECO_PARASITICS)] && $::env(ECO_PARASITICS) eq "placement"} {
    puts "eco: placement parasitics only"
    return
  }
  if {$::swap_only && $::step ne "trim"} {
    set spef $::env(RESULTS_DIR)/eco_trim.spef
    if {![file exists $spef]} {
      error "eco: no extraction $spef from the trim step"
    }
  } else {
    set spef $::env(RESULTS_DIR)/eco_$::step.spef
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $spef
  }
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
  set ::spef $spef
  # Reading a SPEF makes it the parasitics' source, and the resizer would
  # then take the global router's routes for the nets that it changes.
  # Estimate those from their placement instead.
  est::set_parasitics_src placement
}

# Repair moves
source [file join [file dirname [info script]] eco_moves.tcl]

# After threshold swaps: the estimates, and the extraction over them. A
# SPEF of the clock nets alone, for the clock trims, crashed the extractor's
# writer (write_spef -nets with the names of the clock nets), so every
# refresh reads the whole extraction.
proc refresh_parasitics {{scope all}} {
  set start [clock seconds]
  estimate_parasitics -placement
  if {![info exists ::spef]} {
    return
  }
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::spef
  }
  est::set_parasitics_src placement
  puts "eco: parasitics read again in [expr {[clock seconds] - $start}] s"
}


if {$swap_only} {
  # Clock trims and threshold swaps on the routed database
  if {$step ni {trim bist shift}} {
    error "eco: unknown swap step $step"
  }
  read_mode [expr {$step eq "trim" ? "func" : $step}]
  read_parasitics
  set before [snapshot]
  report_state "$step before"
  switch $step {
    trim {
      # The skew trim of the global route stage, now with the wires, and
      # ring_clk brought to clk's mean, since shift times them as one clock
      trim_clock_skew clk 5.0
      balance_clock_mean ring_clk [mean_clock_arrival clk slow] 5.0
      set_max_transition $max_slew [current_design]
      fix_electrical 3 0
      set_max_transition 320 [current_design]
      fix_setup $setup_margin 4
      fix_hold_swap $hold_margin 30 4
      # Repair slew and setup again after the hold swaps. Each swap keeps
      # 30 ps of setup slack alone, but swaps along one path add up (close-3:
      # +12 ps after the setup round, -8.3 ps after 1,030 hold swaps), and a
      # slower driver can break the slew limit.
      set_max_transition $max_slew [current_design]
      fix_electrical 3 0
      set_max_transition 320 [current_design]
      fix_setup $setup_margin 4
    }
    bist {
      fix_setup $setup_margin 4
      fix_hold_swap $hold_margin 30 4
    }
    shift {
      fix_hold_swap $hold_margin 30 4
    }
  }
  report_state "$step after"
  set changed [changed_nets $before]
  if {[llength $changed]} {
    error "eco: swap step $step changed [llength $changed] nets"
  }
  # The swaps go to the input database read fresh (flow/eco_apply.tcl),
  # since this session's extraction rewrote the wires
  lassign $before masters_before
  set swaps [file rootname $eco_out].swaps
  set file [open $swaps w]
  set count 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set master_name [[$inst getMaster] getName]
    if {[lindex [dict get $masters_before $name] 0] ne $master_name} {
      puts $file [list $name $master_name]
      incr count
    }
  }
  close $file
  puts "eco: $step swapped $count cells, list in $swaps"
  set apply [file join [file dirname [info script]] eco_apply.tcl]
  puts [exec env ECO_IN=$eco_in ECO_OUT=$eco_out ECO_SWAPS=$swaps \
    openroad -no_init -no_splash -exit $apply 2>@1]
  if {![file exists $eco_out]} {
    error "eco: $eco_out not written"
  }
  puts "eco: wrote $eco_out"
} elseif {$step in {bist func shift}} {
  read_mode $step
  remove_fillers
  read_parasitics
  set before [snapshot]
  report_state "$step before"

  switch $step {
    bist {
      fix_setup $setup_margin 4
    }
    func {
      buffer_unbuffered_ports
      set_max_transition $max_slew [current_design]
      fix_electrical 4
      fix_setup $setup_margin 4
      fix_hold $hold_margin 6
    }
    shift {
      fix_hold $hold_margin 12
    }
  }

  legalize $before
  report_state "$step after"

  # Unroute the changed nets, and keep their names for the route step
  set changed [changed_nets $before]
  set file [open $nets_file a]
  foreach name $changed {
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    # Its route guides are stale too; the route step makes new ones
    $net clearGuides
    puts $file $name
  }
  close $file
  puts "eco: $step changed [llength $changed] nets"
  write_db $eco_out
  puts "eco: wrote $eco_out"
} elseif {$step eq "route"} {
  read_mode func
  set names [lsort -unique [split [string trim [read [set file [open $nets_file]]]] "\n"]]
  close $file
  source $::env(FASTROUTE_TCL)
  # Global routing of every net, so that each unrouted net gets guides;
  # the nets that kept their wires keep them in detailed routing
  global_route -congestion_report_file $::env(REPORTS_DIR)/eco_congestion.rpt -verbose
  set unrouted 0
  foreach name $names {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] eq "NULL"} {
      incr unrouted
    }
  }
  puts "eco: [llength $names] changed nets, $unrouted without wires"
  set_propagated_clock [all_clocks]
  detailed_route -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -droute_end_iter 64 -verbose 1
  if {![design_is_routed]} {
    error "eco: nets left unrouted"
  }
  filler_placement $::env(FILL_CELLS)
  check_placement
  write_db $eco_out
  write_sdc -no_timestamp [file rootname $eco_out].sdc
  puts "eco: wrote $eco_out"
} else {
  error "eco: unknown step $step"
}
