# Clock gates off the macro tree

# Take the SRAM access gates off the clock net, to be hung on the register
# tree after it is built. The tree builder would put them on a macro tree
# of their own that it balances only coarsely against the registers.
set ::detached_gates {}
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set iterm [$inst findITerm CLK]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    continue
  }
  lappend ::detached_gates [list [$inst getName] [$net getName]]
  $iterm disconnect

  # Upsize the gate, whose output drives a 25 fF SRAM clock pin
  set master [[$inst getMaster] getName]
  set stronger [[ord::get_db] findMaster [string map {ICGx1_ ICGx4_} $master]]
  if {$stronger ne "NULL"} {
    $inst swapMaster $stronger
  }
}
puts "pre_cts: detached [llength $::detached_gates] clock gates from the clock net"
