# Scan chain order and BIST result map

set design dmd_engine
set chain_count 16
set macro_count 22
set script scripts/write_test_files.tcl

proc fail {message} {
  puts "test files: FAIL $message"
  exit 1
}

# Check the inputs
foreach name {TEST_DB TEST_FILES_DIR} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "set $name (TEST_DB=6_final.odb TEST_FILES_DIR=doc/test openroad -exit -no_init $script)"
  }
}
set database $::env(TEST_DB)
set out $::env(TEST_FILES_DIR)
if {![file exists $database]} {
  fail "missing database $database"
}
file mkdir $out

# Remove the old files first, so that a failed run leaves none behind
set chain_file [file join $out ${design}_scan_chains.txt]
set map_file [file join $out ${design}_bist_map.txt]
file delete -force $chain_file $map_file
set run [expr {[info exists ::env(TEST_RUN)] ? $::env(TEST_RUN) : "unnamed"}]
set digest [lindex [exec sha256sum $database] 0]

puts "test files: reading $database"
if {[catch {read_db $database} message]} {
  fail "cannot read $database: $message"
}
set block [ord::get_db_block]
if {$block eq "NULL"} {
  fail "no block in $database"
}
if {[$block getName] ne $design} {
  fail "the block is [$block getName], not $design"
}

proc kind_of {master} {
  regsub {_ASAP7_75t_(R|L|SL|SRAM)$} $master {} base
  switch -regexp -- $base {
    {^(BUF|HB|CKBUF)} { return buffer }
    {^(INV|CKINV)} { return inverter }
    {^ICG} { return gate }
    {^SDF[HL]} { return flop }
    {^DLL} { return latch }
    default { return other }
  }
}

# Return the driving pin of a net, or the name of its input port
proc driver_of {net} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return [list port [$bterm getName]]
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [list pin $iterm]
    }
  }
  return {}
}

# Instance names as in the netlist, without the database's escapes
proc plain {name} {
  return [string map {\\ ""} $name]
}

proc input_net {inst pin {where ""}} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    fail "$where[plain [$inst getName]] has no net on $pin"
  }
  return [$iterm getNet]
}

# Follow a clock or enable net back through buffers, inverters and clock
# gates to its port, and return the port and the inversions on the way
set roots [dict create]
proc root_of {net what} {
  global roots
  set key [$net getName]
  if {[dict exists $roots $key]} {
    return [dict get $roots $key]
  }
  set inversions 0
  set start $net
  for {set depth 0} {$depth < 64} {incr depth} {
    set driver [driver_of $net]
    if {![llength $driver]} {
      fail "$what: net [plain [$net getName]] has no driver"
    }
    lassign $driver type source
    if {$type eq "port"} {
      set result [list $source [expr {$inversions % 2}]]
      dict set roots $key $result
      return $result
    }
    set inst [$source getInst]
    set master [[$inst getMaster] getName]
    switch [kind_of $master] {
      buffer {
        set net [input_net $inst A]
      }
      inverter {
        incr inversions
        set net [input_net $inst A]
      }
      gate {
        set net [input_net $inst CLK]
      }
      default {
        fail "$what: net [plain [$start getName]] leads to $master [plain [$inst getName]]"
      }
    }
  }
  fail "$what: net [plain [$start getName]] passes more than 64 cells"
}

# Check the ports
for {set chain 0} {$chain < $chain_count} {incr chain} {
  foreach port [list "scan_in\[$chain\]" "scan_out\[$chain\]"] {
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
      fail "no net on port $port"
    }
  }
}

# Walk each chain back from scan_out to scan_in. Each entry keeps the
# inversions between the cell's output and scan_out.
set chains {}
set chained [dict create]
set positions [dict create]
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set net [[$block findBTerm "scan_out\[$chain\]"] getNet]
  set entries {}
  set inversions 0
  set buffers 0
  set inverters 0
  set visited [dict create]
  while {1} {
    set driver [driver_of $net]
    if {![llength $driver]} {
      fail "chain $chain: net [plain [$net getName]] has no driver"
    }
    lassign $driver type source
    if {$type eq "port"} {
      if {$source ne "scan_in\[$chain\]"} {
        fail "chain $chain starts at port $source"
      }
      break
    }
    set inst [$source getInst]
    set name [$inst getName]
    if {[dict exists $visited $name]} {
      fail "chain $chain loops through [plain $name]"
    }
    dict set visited $name 1
    set pin [[$source getMTerm] getName]
    set master [[$inst getMaster] getName]
    switch [kind_of $master] {
      buffer {
        incr buffers
        set net [input_net $inst A "chain $chain: "]
      }
      inverter {
        incr buffers
        incr inverters
        incr inversions
        set net [input_net $inst A "chain $chain: "]
      }
      flop {
        if {$pin ne "QN"} {
          fail "chain $chain leaves [plain $name] by $pin"
        }
        lassign [root_of [input_net $inst SE] "scan enable of [plain $name]"] enable_port enable_inverted
        if {$enable_port ne "scan_enable" || $enable_inverted} {
          fail "chain $chain: [plain $name] has its SE from $enable_port[expr {$enable_inverted ? ", inverted" : ""}]"
        }
        lassign [root_of [input_net $inst CLK] "clock of [plain $name]"] clock clock_inverted
        if {$clock_inverted} {
          fail "chain $chain: [plain $name] has an inverted clock from $clock"
        }
        lappend entries [list flop $name $master $clock QN $inversions]
        dict set chained $name $chain
        incr inversions
        set net [input_net $inst SI "chain $chain: "]
      }
      latch {
        if {$pin ne "Q"} {
          fail "chain $chain leaves [plain $name] by $pin"
        }
        lassign [root_of [input_net $inst CLK] "clock of [plain $name]"] clock clock_inverted
        if {$clock_inverted} {
          fail "chain $chain: [plain $name] has an inverted clock from $clock"
        }
        lappend entries [list lockup $name $master $clock Q $inversions]
        set net [input_net $inst D "chain $chain: "]
      }
      default {
        fail "chain $chain passes through $master [plain $name] (pin $pin)"
      }
    }
  }

  # Turn the walk around, so the list runs from scan_in to scan_out
  set entries [lreverse $entries]
  set flops [llength [lsearch -all -index 0 $entries flop]]
  if {$flops == 0} {
    fail "chain $chain holds no flops"
  }

  # A change of clock needs a lockup latch on the first flop's clock
  set previous {}
  foreach entry $entries {
    lassign $entry kind name master clock
    if {$kind eq "lockup"} {
      if {![llength $previous] || [lindex $previous 0] ne "flop" || [lindex $previous 3] ne $clock} {
        fail "chain $chain: lockup latch [plain $name] does not follow a flop of its clock $clock"
      }
    } elseif {[llength $previous] && [lindex $previous 3] ne $clock && [lindex $previous 0] ne "lockup"} {
      fail "chain $chain passes from [lindex $previous 3] to $clock without a lockup latch before [plain $name]"
    }
    set previous $entry
  }
  set position 0
  foreach entry [lsearch -all -inline -index 0 $entries flop] {
    dict set positions [lindex $entry 1] [list $chain $position]
    incr position
  }
  set latches [expr {[llength $entries] - $flops}]
  puts [format "test files: chain %2d  %5d flops  %d lockup latches  %3d buffers  %3d inverters  %s" \
    $chain $flops $latches [expr {$buffers - $inverters}] $inverters [expr {$inversions % 2 ? "inverting" : "non-inverting"}]]
  lappend chains [list $entries $inversions $buffers $inverters]
}

# Every scan flop must lie on a chain
set loose {}
foreach inst [$block getInsts] {
  if {[kind_of [[$inst getMaster] getName]] eq "flop" && ![dict exists $chained [$inst getName]]} {
    lappend loose [$inst getName]
  }
}
if {[llength $loose]} {
  fail "[llength $loose] scan flops are on no chain, the first [plain [lindex $loose 0]]"
}

# Find the BIST result flops and the collar flops that feed them
proc flops_behind {inst pin pattern} {
  set found {}
  set nets [list [input_net $inst $pin]]
  set seen [dict create]
  for {set level 0} {$level < 8 && [llength $nets]} {incr level} {
    set next {}
    foreach net $nets {
      if {[dict exists $seen [$net getName]]} continue
      dict set seen [$net getName] 1
      set driver [driver_of $net]
      if {[lindex $driver 0] ne "pin"} continue
      set cell [[lindex $driver 1] getInst]
      if {[kind_of [[$cell getMaster] getName]] eq "flop"} {
        if {[string match $pattern [plain [$cell getName]]] && $cell ne $inst} {
          lappend found $cell
        }
        continue
      }
      foreach iterm [$cell getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
          lappend next [$iterm getNet]
        }
      }
    }
    set nets $next
  }
  return [lsort -unique $found]
}

proc bus_width {master pattern} {
  set width 0
  foreach mterm [$master getMTerms] {
    if {[regexp $pattern [$mterm getName]]} {
      incr width
    }
  }
  return $width
}

set results [dict create]
set macros [dict create]
foreach inst [$block getInsts] {
  set name [plain [$inst getName]]
  if {[[$inst getMaster] isBlock]} {
    dict set macros $name $inst
  } elseif {[regexp {^u_bist\.fail_flags\[(\d+)\]\$} $name -> bit] && [kind_of [[$inst getMaster] getName]] eq "flop"} {
    if {[dict exists $results $bit]} {
      fail "two flops for BIST result bit $bit"
    }
    dict set results $bit $inst
  }
}
if {[dict size $macros] != $macro_count} {
  fail "[dict size $macros] macros, expected $macro_count"
}
if {[dict size $results] != $macro_count} {
  fail "[dict size $results] BIST result flops u_bist.fail_flags\[*\], expected $macro_count"
}

set map {}
set mapped [dict create]
for {set bit 0} {$bit < $macro_count} {incr bit} {
  if {![dict exists $results $bit]} {
    fail "no flop for BIST result bit $bit"
  }
  set result [dict get $results $bit]
  set stages [flops_behind $result D "u_bist.fail_q\\\[$bit\\\]*"]
  if {[llength $stages] != 1} {
    fail "BIST result bit $bit: [llength $stages] flops u_bist.fail_q\[$bit\] feed [plain [$result getName]]"
  }
  set collars [flops_behind [lindex $stages 0] D "*.bist_fail*"]
  if {[llength $collars] != 1} {
    fail "BIST result bit $bit: [llength $collars] collar flops feed u_bist.fail_q\[$bit\]"
  }
  set collar [lindex $collars 0]
  set prefix [lindex [split [plain [$collar getName]] \$] 0]
  regsub {\.bist_fail$} $prefix {} prefix
  set owned {}
  foreach name [dict keys $macros] {
    if {[string first "$prefix." $name] == 0} {
      lappend owned $name
    }
  }
  if {[llength $owned] != 1} {
    fail "BIST result bit $bit: collar $prefix holds [llength $owned] macros"
  }
  set macro [lindex $owned 0]
  if {[dict exists $mapped $macro]} {
    fail "BIST result bits [dict get $mapped $macro] and $bit both come from $macro"
  }
  dict set mapped $macro $bit

  set master [[dict get $macros $macro] getMaster]
  set address [bus_width $master {^r?addr_in\[\d+\]$}]
  set width [bus_width $master {^(wd_in|wdata_in)\[\d+\]$}]
  if {$address == 0 || $width == 0} {
    fail "no address or data pins on [$master getName]"
  }
  if {![dict exists $positions [$collar getName]]} {
    fail "collar flop [plain [$collar getName]] is on no chain"
  }
  lassign [dict get $positions [$collar getName]] chain position
  set register [format 0x%02X [expr {4 + $bit / 16}]]
  lappend map [list $bit $register [expr {$bit % 16}] $macro [$master getName] [expr {1 << $address}] $width \
    [plain [$collar getName]] $chain $position]
  puts [format "test files: BIST bit %2d  %s bit %2d  %-40s %s" $bit $register [expr {$bit % 16}] $macro [$master getName]]
}

# Write the chain order
set file [open $chain_file w]
puts $file "# $design scan chain order"
puts $file "# Written by $script from run $run"
puts $file "# Database [file tail $database], sha256 $digest"
puts $file "#"
puts $file "# Cells run from scan_in (position 0) to scan_out. load_inv is 1 when the"
puts $file "# cell's output after a load is the inverse of the bit applied at scan_in,"
puts $file "# unload_inv is 1 when scan_out shows the inverse of the cell's output."
puts $file "# A lockup latch takes no shift cycle and has no position."
for {set chain 0} {$chain < $chain_count} {incr chain} {
  lassign [lindex $chains $chain] entries inversions buffers inverters
  set total [expr {$inversions % 2}]
  set flops [llength [lsearch -all -index 0 $entries flop]]
  puts $file ""
  puts $file "chain $chain scan_in scan_in\[$chain\] scan_out scan_out\[$chain\] length $flops inverting $total buffers [expr {$buffers - $inverters}] inverters $inverters"
  puts $file "# position kind instance cell clock output load_inv unload_inv"
  set position 0
  foreach entry $entries {
    lassign $entry kind name master clock output after
    if {$kind eq "flop"} {
      set load [expr {($total + $after) % 2}]
      puts $file "$position flop [plain $name] $master $clock $output $load [expr {$after % 2}]"
      incr position
    } else {
      puts $file "- lockup [plain $name] $master $clock $output [expr {($total + $after) % 2}] [expr {$after % 2}]"
    }
  }
  puts $file "end chain $chain"
}
close $file
puts "test files: wrote $chain_file ([file size $chain_file] bytes)"

# Write the BIST result map
set file [open $map_file w]
puts $file "# $design memory BIST result map"
puts $file "# Written by $script from run $run"
puts $file "# Database [file tail $database], sha256 $digest"
puts $file "#"
puts $file "# A result bit is 1 when its macro failed the last march. Core registers"
puts $file "# BIST_FAIL (0x04 holds bits 0 to 15, 0x05 bits 16 to 21) are read over"
puts $file "# the configuration ring. The collar flop holds the same flag during the"
puts $file "# march, at the given chain and position."
puts $file "# bit register register_bit macro cell depth width collar_flop chain position"
foreach row $map {
  puts $file [join $row " "]
}
close $file
puts "test files: wrote $map_file ([file size $map_file] bytes)"
puts "test files: PASS, $chain_count chains and $macro_count BIST result bits"
