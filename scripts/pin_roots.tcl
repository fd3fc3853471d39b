# Input pins' root drivers of a database

proc fail {message} {
  puts "pin_roots: FAIL $message"
  exit 1
}

foreach var {ODB OUT} {
  if {![info exists ::env($var)]} { fail "$var is not set" }
}
if {![file readable $::env(ODB)]} { fail "cannot read $::env(ODB)" }
read_db $::env(ODB)
set block [ord::get_db_block]
if {$block eq "NULL"} { fail "no block in $::env(ODB)" }

# The driver behind any buffers on a net: instance/pin, port:NAME or none:NET
proc root_driver {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    if {[llength [$net getBTerms]]} {
      return "port:[[lindex [$net getBTerms] 0] getName]"
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || $driver eq ""} { return "none:[$net getName]" }
    set inst [$driver getInst]
    if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
      return "[$inst getName]/[[$driver getMTerm] getName]"
    }
    set net [[$inst findITerm A] getNet]
  }
  fail "buffer chain deeper than 64 at [$net getName]"
}

# One line a cell, buffers, fill and taps aside: instance, then PIN=ROOT for
# each signal input
set out [open $::env(OUT) w]
set count 0
foreach inst [$block getInsts] {
  if {[regexp {^(BUF|HB)|TAP|FILL|DECAP} [[$inst getMaster] getName]]} continue
  set pins {}
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal]} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    lappend pins "[[$iterm getMTerm] getName]=[root_driver $net]"
  }
  puts $out "[$inst getName] [join [lsort $pins] { }]"
  incr count
}
close $out
puts "pin_roots: $count cells written to $::env(OUT)"
