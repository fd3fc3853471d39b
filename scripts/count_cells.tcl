# Cell count by unit

yosys -import

set platform $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set out build/flow/count
file mkdir $out

set libraries {}
foreach group {AO INVBUF OA SIMPLE} {
  lappend libraries {*}[glob $platform/asap7sc7p5t_${group}_LVT_SS_nldm_*.lib*]
}
set sequential [glob $platform/asap7sc7p5t_SEQ_LVT_SS_nldm_*.lib]

# Unzip the libraries that ABC reads
set mapped {}
foreach library $libraries {
  if {[string match *.gz $library]} {
    set plain $out/[file rootname [file tail $library]]
    exec gzip -dc $library > $plain
    lappend mapped $plain
  } else {
    lappend mapped $library
  }
}

puts "count: reading RTL"
foreach library [glob $platform/asap7sc7p5t_SEQ_*VT_SS_nldm_*.lib] {
  read_liberty -lib $library
}
foreach macro {fakeram_256x128 fakeram7_256x32 fakeram7_256x34 fakeregfile_32x46} {
  read_liberty -lib $platform/$macro.lib
}
foreach file [lsort [glob rtl/*.v]] {
  read_verilog -defer $file
}
hierarchy -check -top dmd_engine

puts "count: synthesizing with the hierarchy kept"
synth -top dmd_engine
dfflibmap -liberty $sequential -dont_use DFFHQx4*
set abc_libraries [concat {*}[lmap library $mapped {list -liberty $library}]]
abc -D 1111 {*}$abc_libraries -dont_use *x1p*_ASAP7* -dont_use *xp*_ASAP7*
opt_clean
tee -q -o $out/stat.txt stat

# Find the units, the modules instantiated by the top
set report [open $out/stat.txt]
set lines [split [read $report] "\n"]
close $report
set start [lsearch -glob $lines "*design hierarchy*"]
if {$start < 0} {
  error "count: no hierarchy in the statistics"
}
set units {}
set top_indent -1
foreach line [lrange $lines [expr {$start + 4}] end] {
  if {![regexp {^(\s+\d+\s+)(\S+)$} $line -> lead module]} break
  if {$module eq "dmd_engine"} {
    set top_indent [string length $lead]
  } elseif {$top_indent > 0 && [string length $lead] == $top_indent} {
    regsub {^\$paramod[^\\]*\\} $module {} unit
    regsub {\\.*$} $unit {} unit
    lappend units $unit
  }
}

# Flatten each unit into itself and count its cells
puts "count: flattening [llength $units] units"
foreach unit $units {
  setattr -mod -set keep_hierarchy 1 *$unit*
}
flatten
tee -q -o $out/units.txt stat

set report [open $out/units.txt]
set text [read $report]
close $report
puts "count: cells by unit, submodules included"
set module ""
foreach line [split $text "\n"] {
  if {[regexp {^=== (.+) ===$} $line -> module]} continue
  if {$module eq "" || ![regexp {^\s+(\d+) cells$} $line -> cells]} continue
  regsub {^\$paramod[^\\]*\\} $module {} name
  regsub {\\.*$} $name {} name
  if {$name in $units} {
    puts [format "  %-20s %8d" $name $cells]
  }
  set module ""
}
set hierarchy [string range $text [string first "design hierarchy" $text] end]
regexp {\n\s+(\d+) cells\n} $hierarchy -> total
puts [format "  %-20s %8d" total $total]
puts "count: done, statistics in $out"
