# Scan chain lengths from a database

set chain_count 16
set spread_limit 0.10

proc fail {message} {
  puts "chains: FAIL $message"
  exit 1
}

# Check the input
if {![info exists ::env(ODB)] || $::env(ODB) eq ""} {
  fail "set ODB (ODB=6_final.odb openroad -exit -no_init scripts/chain_lengths.tcl)"
}
if {![file exists $::env(ODB)]} {
  fail "missing database $::env(ODB)"
}
puts "chains: reading $::env(ODB)"
read_db $::env(ODB)
set block [ord::get_db_block]
if {$block eq "NULL"} {
  fail "no block in $::env(ODB)"
}

proc kind_of {master} {
  regsub {_ASAP7_75t_(R|L|SL|SRAM)$} $master {} base
  switch -regexp -- $base {
    {^(BUF|HB|CKBUF)} { return buffer }
    {^(INV|CKINV)} { return inverter }
    {^SDF[HL]} { return flop }
    {^D[HL]L} { return latch }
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

proc input_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    fail "[$inst getName] has no net on $pin"
  }
  return [$iterm getNet]
}

# Walk each chain back from scan_out through buffers, inverters, flops
# (QN from SI) and lockup latches (Q from D) to its scan_in
set lengths {}
set chained 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set bterm [$block findBTerm "scan_out\[$chain\]"]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    fail "no net on scan_out\[$chain\]"
  }
  set net [$bterm getNet]
  set flops 0
  set latches 0
  set inversions 0
  set visited [dict create]
  while {1} {
    set driver [driver_of $net]
    if {![llength $driver]} {
      fail "chain $chain: net [$net getName] has no driver"
    }
    lassign $driver type source
    if {$type eq "port"} {
      if {$source ne "scan_in\[$chain\]"} {
        fail "chain $chain starts at port $source"
      }
      break
    }
    set inst [$source getInst]
    if {[dict exists $visited [$inst getName]]} {
      fail "chain $chain loops through [$inst getName]"
    }
    dict set visited [$inst getName] 1
    set pin [[$source getMTerm] getName]
    set master [[$inst getMaster] getName]
    switch [kind_of $master] {
      buffer {
        set net [input_net $inst A]
      }
      inverter {
        incr inversions
        set net [input_net $inst A]
      }
      flop {
        if {$pin ne "QN"} {
          fail "chain $chain leaves [$inst getName] by $pin"
        }
        incr flops
        incr inversions
        set net [input_net $inst SI]
      }
      latch {
        incr latches
        set net [input_net $inst D]
      }
      default {
        fail "chain $chain passes through $master [$inst getName] (pin $pin)"
      }
    }
  }
  if {$flops == 0} {
    fail "chain $chain holds no flops"
  }
  puts [format "chains: chain %2d  %5d flops  %d lockup latches  %s" $chain $flops $latches \
    [expr {$inversions % 2 ? "inverting" : "non-inverting"}]]
  lappend lengths $flops
  incr chained $flops
}

# Count the scan flops that no chain reaches
set scan_flops 0
foreach inst [$block getInsts] {
  if {[kind_of [[$inst getMaster] getName]] eq "flop"} {
    incr scan_flops
  }
}
set shortest [tcl::mathfunc::min {*}$lengths]
set longest [tcl::mathfunc::max {*}$lengths]
set spread [expr {double($longest - $shortest) / $longest}]
puts [format "chains: %d of %d scan flops on %d chains, lengths %d to %d, spread %.1f%% of the longest" \
  $chained $scan_flops $chain_count $shortest $longest [expr {100.0 * $spread}]]
if {$chained != $scan_flops} {
  fail "[expr {$scan_flops - $chained}] scan flops are on no chain"
}
if {$spread > $spread_limit} {
  fail [format "chain lengths differ by %.1f%%, more than %.0f%%" [expr {100.0 * $spread}] [expr {100.0 * $spread_limit}]]
}
puts "chains: PASS, $chain_count chains within [expr {int(100 * $spread_limit)}]% of each other"
