# Swaps applied to a fresh database

# The swap-only ECO measures in a session that has extracted the wires,
# and the extractor rewrites them there (close-2: the GDS merge then joined
# 19 paths and the GDS failed drc and lvs), so its database is not written;
# its swaps are applied here instead, to the routed database as it was.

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
