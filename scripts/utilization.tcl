# Utilization over the L

source flow/geometry.tcl

set target_pct 54.0
set tolerance_pct 3.0

proc fail {message} {
  puts "utilization: FAIL $message"
  exit 1
}

# Check the inputs
foreach name {UTIL_START UTIL_FINAL} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "set $name (UTIL_START=1_synth.odb UTIL_FINAL=6_final.odb openroad -exit -no_init scripts/utilization.tcl)"
  }
  if {![file exists $::env($name)]} {
    fail "missing database $::env($name)"
  }
}

# Return the area of a polygon in um2 by the shoelace formula
proc polygon_area {block polygon} {
  set points [$polygon getPoints]
  set count [$points size]
  set twice 0
  for {set i 0} {$i < $count} {incr i} {
    set here [$points get $i]
    set next [$points get [expr {($i + 1) % $count}]]
    incr twice [expr {wide([$here getX]) * [$next getY] - wide([$next getX]) * [$here getY]}]
  }
  set micron [$block getDbUnitsPerMicron]
  return [expr {abs($twice) / 2.0 / $micron / $micron}]
}

# Sum cell areas by kind: logic, tap, fill (fill and decap) and macro
proc cell_areas {block} {
  set micron [$block getDbUnitsPerMicron]
  set sums [dict create logic 0.0 tap 0.0 fill 0.0 macro 0.0]
  set counts [dict create logic 0 tap 0 fill 0 macro 0]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    set type [$master getType]
    if {[$master isBlock]} {
      set kind macro
    } elseif {$type in {CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST} || [string match TAPCELL* $name]} {
      set kind tap
    } elseif {[$master isFiller] || $type eq "CORE_SPACER" || [regexp {^(FILLER|DECAP)} $name]} {
      set kind fill
    } else {
      set kind logic
    }
    set area [expr {double([$master getWidth]) * [$master getHeight] / $micron / $micron}]
    dict set sums $kind [expr {[dict get $sums $kind] + $area}]
    dict incr counts $kind
  }
  return [list $sums $counts]
}

# Read the outline from the final database
set final_file $::env(UTIL_FINAL)
puts "utilization: reading $final_file"
read_db $final_file
set block [ord::get_db_block]
if {$block eq "NULL"} {
  fail "no block in $final_file"
}
if {[catch {core_notch $block} notch]} {
  fail "core of $final_file: $notch"
}
set core_area [polygon_area $block [$block getCoreAreaPolygon]]
set die_area [polygon_area $block [$block getDieAreaPolygon]]
set box [$block getCoreArea]
set box_area [expr {[to_um $block [$box dx]] * [to_um $block [$box dy]]}]
lassign $notch notch_x0 notch_y0 notch_x1 notch_y1
set notch_area [expr {[to_um $block [expr {$notch_x1 - $notch_x0}]] * [to_um $block [expr {$notch_y1 - $notch_y0}]]}]
if {abs($box_area - $notch_area - $core_area) > 1.0} {
  fail [format "core polygon %.1f um2 is not the box %.1f um2 less the notch %.1f um2" $core_area $box_area $notch_area]
}
puts [format "utilization: die of the L %.1f um2, core of the L %.1f um2 (box %.1f um2 less notch %.1f um2)" \
  $die_area $core_area $box_area $notch_area]

lassign [cell_areas $block] final_sums final_counts
set macro_area [dict get $final_sums macro]
if {[dict get $final_counts macro] == 0} {
  fail "no macros in $final_file"
}
set free_area [expr {$core_area - $macro_area}]
puts [format "utilization: %d macros of %.1f um2, free core %.1f um2" \
  [dict get $final_counts macro] $macro_area $free_area]

# Read the synthesized cells
set start_file $::env(UTIL_START)
puts "utilization: reading $start_file"
set start_db [odb::dbDatabase_create]
if {[catch {odb::read_db $start_db $start_file} message]} {
  fail "cannot read $start_file: $message"
}
set start_chip [$start_db getChip]
if {$start_chip eq "NULL" || [$start_chip getBlock] eq "NULL"} {
  fail "no block in $start_file"
}
lassign [cell_areas [$start_chip getBlock]] start_sums start_counts
if {[dict get $start_counts macro] != [dict get $final_counts macro]} {
  fail "$start_file holds [dict get $start_counts macro] macros, $final_file [dict get $final_counts macro]"
}

# Report each stage
puts "utilization: cells exclude fill, decap and tap cells; macro halos and keep-outs count as free core"
puts [format "utilization: %-16s %8s %12s %10s %12s %12s" stage cells "cell um2" "tap um2" "utilization" "free density"]
set figures [dict create]
foreach {stage file sums counts} [list start $start_file $start_sums $start_counts final $final_file $final_sums $final_counts] {
  set cells [dict get $sums logic]
  if {[dict get $counts logic] == 0} {
    fail "no standard cells in $file"
  }
  set utilization [expr {100.0 * ($cells + $macro_area) / $core_area}]
  set density [expr {100.0 * $cells / $free_area}]
  dict set figures $stage $utilization
  puts [format "utilization: %-16s %8d %12.1f %10.1f %11.1f%% %11.1f%%" \
    "$stage ([file rootname [file tail $file]])" [dict get $counts logic] $cells [dict get $sums tap] $utilization $density]
}
puts "utilization: utilization is (cells + macros) / core of the L, free density is cells / (core - macros)"

# Hold the starting figure to the floorplan's target
set start [dict get $figures start]
if {abs($start - $target_pct) > $tolerance_pct} {
  fail [format "starting utilization %.1f%% is not within %.0f points of %.0f%%" $start $tolerance_pct $target_pct]
}
puts [format "utilization: PASS, starting %.1f%% (target %.0f%%), final %.1f%%" $start $target_pct [dict get $figures final]]
