# Power feed points for the drop analysis

source flow/geometry.tcl

# Assume a 16 um bump pad every 50 um for each rail, over the M9 straps
set database [expr {[info exists ::env(POWER_DB)] ? $::env(POWER_DB) : "build/flow/results/asap7/dmd_engine/base/2_floorplan.odb"}]
set configuration signoff/dmd_engine.toml
set bump_pitch 50.0
set pad_size 16.0
set point_step 4.0

foreach file [list $database $configuration] {
  if {![file exists $file]} {
    puts "power sources: missing input $file"
    exit 1
  }
}
puts "power sources: reading $database"
read_db $database
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
lassign [core_notch $block] notch_x notch_y

# Collect the M9 straps of each rail as {x0 y0 x1 y1} in microns
proc straps {net_name} {
  global block micron
  set found {}
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia] || [[$wire getTechLayer] getName] ne "M9"} continue
      lappend found [list [expr {double([$wire xMin]) / $micron}] [expr {double([$wire yMin]) / $micron}] \
        [expr {double([$wire xMax]) / $micron}] [expr {double([$wire yMax]) / $micron}]]
    }
  }
  if {![llength $found]} {
    error "power sources: no M9 straps on $net_name"
  }
  return $found
}

# Return whether a pad at a site lies wholly over the L's core
proc on_core {x y} {
  global core notch_x notch_y micron pad_size
  set half [expr {$pad_size / 2 * $micron}]
  set x [expr {$x * $micron}]
  set y [expr {$y * $micron}]
  if {$x - $half < [$core xMin] || $x + $half > [$core xMax] || $y - $half < [$core yMin] || $y + $half > [$core yMax]} {
    return 0
  }
  return [expr {!($x + $half > $notch_x && $y + $half > $notch_y)}]
}

set lines {}
foreach {net offset} {VDD 0.0 VSS 0.5} {
  set points {}
  set sites 0
  set rails [straps $net]
  set x0 [expr {double([$core xMin]) / $micron + $bump_pitch / 4}]
  set y0 [expr {double([$core yMin]) / $micron + $bump_pitch / 4}]
  for {set row 0} {$y0 + $row * $bump_pitch / 2 < double([$core yMax]) / $micron} {incr row} {
    for {set column 0} {$x0 + $column * $bump_pitch / 2 < double([$core xMax]) / $micron} {incr column} {
      # Interleave the rails on a checkerboard of half the bump pitch
      if {(($row + $column) % 2) != int(2 * $offset)} continue
      set x [expr {$x0 + $column * $bump_pitch / 2}]
      set y [expr {$y0 + $row * $bump_pitch / 2}]
      if {![on_core $x $y]} continue
      incr sites
      set pad_x0 [expr {$x - $pad_size / 2}]
      set pad_x1 [expr {$x + $pad_size / 2}]
      set pad_y0 [expr {$y - $pad_size / 2}]
      set pad_y1 [expr {$y + $pad_size / 2}]
      foreach rail $rails {
        lassign $rail rail_x0 rail_y0 rail_x1 rail_y1
        if {$rail_x1 <= $pad_x0 || $rail_x0 >= $pad_x1} continue
        set center [expr {($rail_x0 + $rail_x1) / 2}]
        for {set along [expr {$pad_y0 + $point_step / 2}]} {$along < $pad_y1} {set along [expr {$along + $point_step}]} {
          if {$along > $rail_y0 && $along < $rail_y1} {
            lappend points [format {["M9", %.3f, %.3f]} $center $along]
          }
        }
      }
    }
  }
  puts "power sources: $net has $sites bump sites and [llength $points] points"
  lappend lines "sources.$net = \[\n  [join $points ",\n  "],\n\]"
}

# Replace the table [power] in the configuration
set file [open $configuration]
set text [read $file]
close $file
set kept {}
set skipping 0
foreach line [split [string trimright $text "\n"] "\n"] {
  # Table headers start in the first column, array rows are indented
  if {[regexp {^\[} $line]} {
    set skipping [expr {[string trim $line] eq "\[power\]"}]
  }
  if {!$skipping} {
    lappend kept $line
  }
}
set text "[string trimright [join $kept "\n"] "\n"]\n\n\[power\]\nmode = \"func\"\n[join $lines "\n"]\n"
set file [open $configuration w]
puts -nonewline $file $text
close $file
puts "power sources: wrote \[power\] in $configuration"
