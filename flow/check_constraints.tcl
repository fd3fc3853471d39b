# Constraint checks

# Read the SDC again and count objects that match nothing
set ::missing_objects {}
rename ::sta::sta_warn ::sta::sta_warn_plain
proc ::sta::sta_warn {id message} {
  if {[string match "*not found*" $message]} {
    lappend ::missing_objects $message
  }
  ::sta::sta_warn_plain $id $message
}
puts "check: reading $::env(FLOW_SDC_FILE) again"
read_sdc $::env(FLOW_SDC_FILE)
rename ::sta::sta_warn {}
rename ::sta::sta_warn_plain ::sta::sta_warn

if {[llength $::missing_objects]} {
  foreach message $::missing_objects {
    puts "check: $message"
  }
  error "check: [llength $::missing_objects] constraints match nothing"
}

# Let the caller pass SI pins, which stay open until the chains are stitched
if {![info exists scan_open]} {
  set scan_open 0
}
# A register whose input is tied has no path to time. It is listed, since
# the register serves nothing, but it does not stop the flow.
proc tied_input {name} {
  set net [[sta::find_pin $name] net]
  if {$net eq "NULL"} {
    return 0
  }
  foreach driver [get_pins -of_objects $net -filter "direction == output"] {
    if {[string match TIE* [get_property [get_cells -of_objects $driver] ref_name]]} {
      return 1
    }
  }
  return 0
}

# List unconstrained endpoints
set unconstrained {}
set open_scan 0
foreach group [sta::check_timing_cmd 0 0 0 0 1 0 0] {
  foreach endpoint [lrange $group 1 end] {
    if {$scan_open && [string match */SI $endpoint]} {
      incr open_scan
    } elseif {[tied_input $endpoint]} {
      puts "check: constant register input $endpoint"
    } else {
      lappend unconstrained $endpoint
      puts "check: unconstrained $endpoint"
    }
  }
}
if {$open_scan} {
  puts "check: $open_scan scan inputs open until stitching"
}
set unconstrained [llength $unconstrained]
if {$unconstrained} {
  error "check: $unconstrained unconstrained endpoints"
}
puts "check: every constraint matches, every endpoint is constrained"
