# Outline queries

# Return the notch of an L polygon as {x0 y0 x1 y1} in database units: the
# rectangle between the inner corner and the bounding box's northeast corner.
# Only the notch's edges have vertices inside the box on both axes, and the
# polygon may hold many collinear ones, so the corner is their least x and y.
proc notch_of {polygon} {
  set box [$polygon getEnclosingRect]
  set points [$polygon getPoints]
  set inner_x {}
  set inner_y {}
  for {set i 0} {$i < [$points size]} {incr i} {
    set point [$points get $i]
    set x [$point getX]
    set y [$point getY]
    if {$x > [$box xMin] && $x < [$box xMax] && $y > [$box yMin] && $y < [$box yMax]} {
      lappend inner_x $x
      lappend inner_y $y
    }
  }
  if {![llength $inner_x]} {
    error "outline is not an L: no inner corner found"
  }
  return [list [tcl::mathfunc::min {*}$inner_x] [tcl::mathfunc::min {*}$inner_y] [$box xMax] [$box yMax]]
}

proc die_notch {block} {
  return [notch_of [$block getDieAreaPolygon]]
}

proc core_notch {block} {
  return [notch_of [$block getCoreAreaPolygon]]
}

proc to_dbu {block microns} {
  return [expr {round($microns * [$block getDbUnitsPerMicron])}]
}

proc to_um {block dbu} {
  return [expr {double($dbu) / [$block getDbUnitsPerMicron]}]
}
