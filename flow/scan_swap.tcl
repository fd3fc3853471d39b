# Scan flop swap

set block [ord::get_db_block]
set db [ord::get_db]

set scan_enable [$block findNet scan_enable]
if {$scan_enable eq "NULL"} {
  error "scan swap: no net scan_enable"
}

# Make each plain flop again as the scan flop of its drive and flavour,
# because scan_replace fails on ASAP7. SI stays open until stitching.
set swapped [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![regexp {^DFF([HL])QNx(\d)_ASAP7_75t_(\w+)$} [$master getName] -> edge drive flavor]} {
    continue
  }
  set target [$db findMaster SDF${edge}x${drive}_ASAP7_75t_${flavor}]
  if {$target eq "NULL"} {
    error "scan swap: no scan flop for [$master getName]"
  }

  # Record connections and place, then make the instance again
  set name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }
  set location [$inst getLocation]
  set orient [$inst getOrient]
  set status [$inst getPlacementStatus]
  odb::dbInst_destroy $inst
  set inst [odb::dbInst_create $block $target $name]
  foreach {pin net} $connections {
    [$inst findITerm $pin] connect $net
  }
  [$inst findITerm SE] connect $scan_enable
  if {$status ne "NONE"} {
    $inst setLocation {*}$location
    $inst setOrient $orient
    $inst setPlacementStatus $status
  }
  dict incr swapped [$target getName]
}

set total 0
dict for {name count} $swapped {
  puts "scan swap: $count x $name"
  incr total $count
}
puts "scan swap: $total flops swapped"
