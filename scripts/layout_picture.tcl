# Layout picture

# Write the SVG directly, because the GUI's image export does not work
# without a display
set database [expr {[info exists ::env(PICTURE_DB)] ? $::env(PICTURE_DB) : "build/flow/results/asap7/dmd_engine/base/3_place.odb"}]
set congestion [expr {[info exists ::env(CONGESTION)] ? $::env(CONGESTION) : ""}]
set out build/flow/reports/images
file mkdir $out
if {![file exists $database]} {
  puts "picture: missing input $database"
  exit 1
}
read_db $database
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set scale 4.0
set height [expr {[$die yMax] * $scale / $micron}]

# Map a database box to SVG coordinates, y pointing down
proc rect {box fill {opacity 1.0}} {
  global micron scale height
  lassign $box x0 y0 x1 y1
  set x [expr {$x0 * $scale / $micron}]
  set y [expr {$height - $y1 * $scale / $micron}]
  set w [expr {max(0.5, ($x1 - $x0) * $scale / $micron)}]
  set h [expr {max(0.5, ($y1 - $y0) * $scale / $micron)}]
  return [format {<rect x="%.1f" y="%.1f" width="%.1f" height="%.1f" fill="%s" fill-opacity="%.2f"/>} $x $y $w $h $fill $opacity]
}

set colours {u_predict #1f77b4 u_commit #d62728 u_queue #2ca02c u_store #9467bd u_walker #ff7f0e
  u_mesh_port #17becf u_event_min #e377c2 u_config_ring #8c564b u_bist #bcbd22}
set svg [open $out/placement.svg w]
puts $svg [format {<svg xmlns="http://www.w3.org/2000/svg" width="%.0f" height="%.0f">} [expr {[$die xMax] * $scale / $micron}] $height]
puts $svg [format {<rect width="100%%" height="100%%" fill="white"/>}]

# Outline
set points {}
set polygon [[$block getDieAreaPolygon] getPoints]
for {set i 0} {$i < [$polygon size]} {incr i} {
  set point [$polygon get $i]
  lappend points [format "%.1f,%.1f" [expr {[$point getX] * $scale / $micron}] [expr {$height - [$point getY] * $scale / $micron}]]
}
puts $svg "<polygon points=\"[join $points { }]\" fill=\"#f4f4f4\" stroke=\"black\"/>"

# Cells, then macros on top
set counts [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isFiller]} continue
  set unit [lindex [split [$inst getName] .] 0]
  set fill #c8c8c8
  if {[dict exists $colours $unit]} {
    set fill [dict get $colours $unit]
    dict incr counts $unit
  }
  set box [$inst getBBox]
  puts $svg [rect [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] $fill]
}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  puts $svg [rect [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] #404040]
}

# Overflowing tiles from the global route's congestion report
set tiles 0
if {$congestion ne "" && [file exists $congestion]} {
  set report [open $congestion]
  foreach line [split [read $report] "\n"] {
    if {[regexp {\(\s*([-\d.]+),\s*([-\d.]+)\s*\)\s*-\s*\(\s*([-\d.]+),\s*([-\d.]+)\s*\)} $line -> x0 y0 x1 y1]} {
      puts $svg [rect [list [expr {round($x0 * $micron)}] [expr {round($y0 * $micron)}] \
        [expr {round($x1 * $micron)}] [expr {round($y1 * $micron)}]] red 0.35]
      incr tiles
    }
  }
  close $report
}

# Legend
set y 14
dict for {unit fill} $colours {
  puts $svg [format {<rect x="4" y="%d" width="10" height="10" fill="%s"/><text x="18" y="%d" font-size="11">%s</text>} [expr {$y - 9}] $fill $y $unit]
  incr y 14
}
puts $svg "</svg>"
close $svg
dict for {unit count} $counts {
  puts "picture: $unit $count named cells"
}
puts "picture: $tiles congested tiles, written to $out/placement.svg"
