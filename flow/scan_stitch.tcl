# Scan chain stitching

set block [ord::get_db_block]
set db [ord::get_db]
set chain_count 16
set stripes 4

proc port_net {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL"} {
    error "scan stitch: no port $name"
  }
  return [$bterm getNet]
}

# Return the net on an output pin, made if the pin is open
proc output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "scan_[$inst getName]_$pin"]
    $iterm connect $net
  }
  return $net
}

# A port buffer at the port's place on the core edge, with its input on
# net_in and its output on a new net, which it returns
proc port_buffer {port_name master_name net_in name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $port_name]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master_name] $name]
  set net_out [odb::dbNet_create $block "${name}_net"]
  [$buffer findITerm A] connect $net_in
  [$buffer findITerm Y] connect $net_out
  set core [$block getCoreArea]
  set box [$bterm getBBox]
  set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax] - 1000)}]
  set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax] - 1000)}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  return $net_out
}

# Collect scan flops by clock
set ring_flops {}
set core_flops {}
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} continue
  set clocks [lmap clock [get_property [get_pins [$inst getName]/CLK] clocks] {get_name $clock}]
  lassign [$inst getLocation] x y
  set entry [list $x $y $inst]
  if {$clocks eq "ring_clk"} {
    lappend ring_flops $entry
  } elseif {$clocks eq "clk"} {
    lappend core_flops $entry
  } else {
    error "scan stitch: [$inst getName] has clocks '$clocks'"
  }
}
set total [expr {[llength $ring_flops] + [llength $core_flops]}]
puts "scan stitch: [llength $ring_flops] ring_clk and [llength $core_flops] clk flops"

# Order flops in vertical stripes of equal count, up and down in turn
proc serpentine {entries stripes} {
  set by_x [lsort -integer -index 0 $entries]
  set size [expr {int(ceil(double([llength $by_x]) / $stripes))}]
  set order {}
  for {set stripe 0} {$stripe < $stripes} {incr stripe} {
    set part [lrange $by_x [expr {$stripe * $size}] [expr {($stripe + 1) * $size - 1}]]
    if {$stripe % 2} {
      set part [lsort -integer -decreasing -index 1 $part]
    } else {
      set part [lsort -integer -index 1 $part]
    }
    lappend order {*}[lmap entry $part {lindex $entry 2}]
  }
  return $order
}
set ring_order [serpentine $ring_flops 1]
set core_order [serpentine $core_flops $stripes]

# Cut equal chains, ring flops at the head of the first ones
set chains {}
set ring_index 0
set core_index 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set length [expr {($total * ($chain + 1)) / $chain_count - ($total * $chain) / $chain_count}]
  set ring_part [lrange $ring_order $ring_index [expr {$ring_index + $length - 1}]]
  incr ring_index [llength $ring_part]
  set core_length [expr {$length - [llength $ring_part]}]
  set core_part [lrange $core_order $core_index [expr {$core_index + $core_length - 1}]]
  incr core_index $core_length
  lappend chains [list $ring_part $core_part]
}

# Keep a synchronizer's first stage off the end of a chain, because its
# captured value is not stable when the chain is unloaded
proc is_first_stage {inst} {
  return [string match *sync*stage1* [$inst getName]]
}

set lockups 0
set lengths {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  lassign [lindex $chains $chain] ring_part core_part
  set flops [concat $ring_part $core_part]
  if {[is_first_stage [lindex $flops end]]} {
    set index [expr {[llength $flops] - 2}]
    while {$index >= [llength $ring_part] && [is_first_stage [lindex $flops $index]]} {
      incr index -1
    }
    if {$index < [llength $ring_part]} {
      error "scan stitch: chain $chain can only end on a synchronizer"
    }
    set keeper [lindex $flops $index]
    set flops [concat [lreplace $flops $index $index] [list $keeper]]
  }

  # Link scan_in, the flops and scan_out. The flow buffered the ports
  # before the chains reached them, so each gets its buffer here.
  set previous [port_buffer "scan_in\[$chain\]" BUFx2_ASAP7_75t_R \
    [port_net "scan_in\[$chain\]"] "scan_in_buffer_$chain"]
  set previous_clock ""
  foreach inst $flops {
    set clock [[$inst findITerm CLK] getNet]
    set is_ring [expr {[lsearch -exact $ring_part $inst] >= 0}]
    if {$previous_clock ne "" && $previous_ring && !$is_ring} {
      # Hold ring data for the low phase of ring_clk across the change of tree
      set flavor [lindex [split [[$previous_inst getMaster] getName] _] end]
      set latch [odb::dbInst_create $block [$db findMaster DLLx1_ASAP7_75t_$flavor] "scan_lockup_$chain"]
      [$latch findITerm CLK] connect $previous_clock
      [$latch findITerm D] connect $previous
      $latch setLocation {*}[$previous_inst getLocation]
      $latch setPlacementStatus PLACED
      set previous [output_net $latch Q]
      incr lockups
    }
    [$inst findITerm SI] connect $previous
    set previous [output_net $inst QN]
    set previous_clock $clock
    set previous_ring $is_ring
    set previous_inst $inst
  }

  # Move scan_out from its tie cell, and the port buffer that the flow put
  # behind it, to a buffer of its own after the last flop
  set bterm [$block findBTerm "scan_out\[$chain\]"]
  set tie_net [$bterm getNet]
  $bterm connect [port_buffer "scan_out\[$chain\]" BUFx4_ASAP7_75t_R $previous "scan_out_buffer_$chain"]
  while {$tie_net ne "NULL" && ![llength [$tie_net getBTerms]]} {
    set next_net "NULL"
    set loads 0
    foreach iterm [$tie_net getITerms] {
      if {[$iterm isInputSignal]} {
        incr loads
      }
    }
    if {$loads} {
      break
    }
    foreach iterm [$tie_net getITerms] {
      set cell [$iterm getInst]
      set master [[$cell getMaster] getName]
      if {[string match TIELO* $master]} {
        odb::dbInst_destroy $cell
      } elseif {[regexp {^BUF} $master]} {
        set next_net [[$cell findITerm A] getNet]
        odb::dbInst_destroy $cell
      } else {
        error "scan stitch: scan_out\[$chain\] was driven by $master"
      }
    }
    odb::dbNet_destroy $tie_net
    set tie_net $next_net
  }
  lappend lengths [llength $flops]
}
global_connect

set shortest [tcl::mathfunc::min {*}$lengths]
set longest [tcl::mathfunc::max {*}$lengths]
puts "scan stitch: $chain_count chains of $shortest to $longest flops, $lockups lockup latches"

set scan_open 0
source [file join [file dirname [info script]] check_constraints.tcl]
