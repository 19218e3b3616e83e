source [file join [file dirname [info script]] geometry.tcl]

# L OUTLINE
# The rectangle loses its north-east quarter to the rasterizer, so the die is
# the polygon below and the notch holds no row, cell or wire of ours.
set ::env(DIE_AREA) [list \
  0 0 $die_width 0 $die_width $half_height \
  $half_width $half_height $half_width $die_height 0 $die_height]

set ::env(CORE_AREA) [list \
  $core_x $core_y [expr { $die_width - $core_x }] $core_y \
  [expr { $die_width - $core_x }] [expr { $half_height - $core_y }] \
  [expr { $half_width - $core_x }] [expr { $half_height - $core_y }] \
  [expr { $half_width - $core_x }] [expr { $die_height - $core_y }] \
  $core_x [expr { $die_height - $core_y }]]

puts [format "Outline: head %.2f x %.2f um, die %.2f x %.2f um, west margin %.2f um, spine %.2f um" \
  $head_width $head_height $die_width $die_height $west_margin [expr { $half_height - $spine_bottom }]]
