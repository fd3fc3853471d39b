# L outline

set site_width 0.054
set row_height 0.270
set width  $::env(BOX_WIDTH)
set height $::env(BOX_HEIGHT)
set margin $::env(CORE_MARGIN_L)

proc snap {value step} {
  return [format %.3f [expr {round($value / $step) * $step}]]
}

# Snap the notch's inner corner to sites and rows
set inner_x [snap [expr {$width - $width / 3.0}] $site_width]
set inner_y [snap [expr {$height - 2.0 * $height / 5.0}] $row_height]

# Trace the die clockwise from the origin
set ::env(DIE_AREA) [list 0 0 0 $height $inner_x $height $inner_x $inner_y \
  $width $inner_y $width 0]

# Inset the core by the margin on every edge, notch edges included
set low_x  $margin
set low_y  $margin
set high_x [expr {$width - $margin}]
set high_y [expr {$height - $margin}]
set notch_x [expr {$inner_x - $margin}]
set notch_y [expr {$inner_y - $margin}]
set ::env(CORE_AREA) [list $low_x $low_y $low_x $high_y $notch_x $high_y \
  $notch_x $notch_y $high_x $notch_y $high_x $low_y]

puts "outline: box $width x $height um, notch from ($inner_x, $inner_y)"
puts "outline: die  $::env(DIE_AREA)"
puts "outline: core $::env(CORE_AREA)"
