# Swaps applied to a fresh database

# Apply the swaps to the routed database as it was read. The ECO session's
# own database is not used, because its extraction rewrote the wires, and
# close-2's GDS from it failed drc and lvs.
set in $::env(ECO_IN)
set out $::env(ECO_OUT)
set list $::env(ECO_SWAPS)
read_db $in
set block [ord::get_db_block]
set db [ord::get_db]
set file [open $list]
set count 0
foreach line [split [string trim [read $file]] "\n"] {
  if {$line eq ""} {
    continue
  }
  lassign $line name master_name
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "eco_apply: no instance $name in $in"
  }
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    error "eco_apply: no master $master_name"
  }
  if {![$inst swapMaster $master]} {
    error "eco_apply: $name could not take $master_name"
  }
  incr count
}
close $file
write_db $out
puts "eco_apply: $count swaps applied to $in, wrote $out"
