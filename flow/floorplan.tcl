# Floorplan additions

source [file join [file dirname [info script]] geometry.tcl]

set block [ord::get_db_block]
set tech [ord::get_db_tech]

# Keep the router's notch empty on every layer. The die already excludes it,
# and these blockages hold the placer and both routers out of it as well.
lassign [die_notch $block] x0 y0 x1 y1
odb::dbBlockage_create $block $x0 $y0 $x1 $y1
set layers 0
foreach layer [$tech getLayers] {
  if {[$layer getType] eq "ROUTING"} {
    odb::dbObstruction_create $block $layer $x0 $y0 $x1 $y1
    incr layers
  }
}
puts "floorplan: notch [to_um $block $x0] [to_um $block $y0] [to_um $block $x1] [to_um $block $y1] blocked on $layers layers"

source [file join [file dirname [info script]] scan_swap.tcl]
set scan_open 1
source [file join [file dirname [info script]] check_constraints.tcl]
