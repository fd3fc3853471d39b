# Placed timing report

set stage [expr {[info exists ::env(TIMING_STAGE)] ? $::env(TIMING_STAGE) : "3_place"}]
set out build/flow/reports/timing
file mkdir $out

# Load through the flow, which reads both corners
source $::env(SCRIPTS_DIR)/load.tcl
puts "timing: loading $stage"
load_design $stage.odb $stage.sdc
estimate_parasitics -placement

# Group the failing endpoints by unit, the first part of the register name
set units [dict create]
set worst_paths [dict create]
set total 0.0
set paths [find_timing_paths -corner slow -path_delay max -group_path_count 1000000 -endpoint_path_count 1 -slack_max 0]
foreach path $paths {
  set slack [get_property $path slack]
  set total [expr {$total + $slack}]
  set unit [lindex [split [get_full_name [get_property $path endpoint]] .] 0]
  if {![string match u_* $unit]} {
    set unit "ports and top"
  }
  dict lappend units $unit $slack
  if {![dict exists $worst_paths $unit]} {
    dict set worst_paths $unit [format "%8.1f ps  %s -> %s" $slack \
      [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  }
}
set worst [expr {[dict size $units] ? [tcl::mathfunc::min {*}[concat {*}[dict values $units]]] : 0.0}]
set hold [get_property [lindex [find_timing_paths -corner fast -path_delay min] 0] slack]
puts [format "timing: setup WNS %.1f ps, TNS %.1f ps, %d failing endpoints (slow)" $worst $total [llength $paths]]
puts [format "timing: hold WNS %.1f ps (fast, before the clock tree)" $hold]
puts "timing: failing endpoints by unit"
dict for {unit slacks} $units {
  puts [format "timing:   %-16s %6d endpoints, worst %8.1f ps" $unit [llength $slacks] [tcl::mathfunc::min {*}$slacks]]
}
puts "timing: worst path of each unit"
dict for {unit line} $worst_paths {
  puts "timing:   $line"
}

report_checks -corner slow -path_delay max -group_path_count 20 -endpoint_path_count 1 \
  -fields {slew cap fanout} -format end > $out/$stage.ends.rpt
report_checks -corner slow -path_delay max -group_path_count 5 -endpoint_path_count 1 \
  -fields {slew cap fanout} > $out/$stage.paths.rpt
puts "timing: worst paths in $out/$stage.paths.rpt and $out/$stage.ends.rpt"
