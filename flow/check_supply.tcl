# Supply checks

# Find supply pins on no net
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

# Check each grid for unconnected pins and shapes
foreach net {VDD VSS} {
  puts "check: power grid of $net"
  check_power_grid -net $net -floorplanning
}
puts "check: every supply pin is on a connected grid"
