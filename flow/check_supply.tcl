# Supply checks

# Stop the flow on any cell or macro whose supply pins reach no net, and on
# any supply net whose grid leaves a pin or shape unconnected
set block [ord::get_db_block]
set open_pins {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      lappend open_pins "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
if {[llength $open_pins]} {
  puts "check: supply pins left open: [lrange $open_pins 0 9]"
  error "check: [llength $open_pins] supply pins unconnected"
}

foreach net {VDD VSS} {
  puts "check: power grid of $net"
  check_power_grid -net $net -floorplanning
}
puts "check: every supply pin is on a connected grid"
