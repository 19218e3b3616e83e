set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set um [expr {1.0 / $dbu}]

proc ports {pattern} {
  set found [lsort -dictionary [lmap term [[ord::get_db_block] getBTerms] {
    if {![string match $pattern [$term getName]]} continue
    $term getName
  }]]
  if {![llength $found]} { utl::error FLW 910 "no port matches $pattern" }
  return $found
}

proc macro_of {pattern} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $pattern [[$inst getMaster] getName]]} { return $inst }
  }
  utl::error FLW 911 "no macro of master $pattern"
}

proc bbox_um {object} {
  set box [$object getBBox]
  set scale [expr {1.0 / [[ord::get_db_block] getDbUnitsPerMicron]}]
  lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { expr {$value * $scale} }
}

# BEAT AND ROW PINS
# The top has only TopMetal2 over the partition, so it meets these pins with TopMetal1
# wires from outside the north edge. A 1.64 um pin needs 1.64 um of space, so the pins take
# every second TopMetal1 track, from the north-east corner westward, clear of the supply
# straps. A pin keeps one free track from a strap. On the wider partition of release 1.1 a
# VSS strap stood at the core's east edge, 2.18 um from the first pin, and the global router
# found no way south for that pin's net beside it, which left shorts on TopMetal1.
set beat_pins [concat [ports in_valid] [ports in_beat*] [ports in_data*] [ports row_*] [ports slot_ready]]
set straps {}
foreach net {VDD VSS} {
  foreach swire [[$block findNet $net] getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia] || [[$wire getTechLayer] getName] ne "TopMetal1"} continue
      lappend straps [list [expr {[$wire xMin] * $um}] [expr {[$wire xMax] * $um}]]
    }
  }
}
proc clear_of_straps {x straps} {
  foreach strap $straps {
    lassign $strap low high
    if {$x + 0.82 + 1.64 + 2.28 > $low && $x - 0.82 - 1.64 - 2.28 < $high} { return 0 }
  }
  return 1
}
set core [$block getCoreArea]
set track [expr {int(floor(([$core xMax] * $um - 0.82 - 1.46) / 2.28))}]
set last_x 1e9
set top_y [expr {[$die yMax] * $um - 1.64}]
foreach pin $beat_pins {
  while {1} {
    set x [expr {1.46 + 2.28 * $track}]
    if {$x < 0.82} { utl::error FLW 912 "beat and row pins overflow the north edge" }
    incr track -1
    if {$last_x - $x >= 3.28 - 1e-6 && [clear_of_straps $x $straps]} break
  }
  place_pin -pin_name $pin -layer TopMetal1 -location [list $x $top_y] -pin_size {1.64 3.28}
  set last_x $x
}
utl::info FLW 914 "beat and row pins reach from x [format %.2f $x] to the north-east corner"

# HEAD-DRIVER PINS
# South edge, in the gap between the south macros, alternating Metal2 and Metal4 so that
# neighbors sit two tracks apart on each layer.
set link_pins [concat [ports hd_valid] [ports hd_data*] [ports hd_last] [ports hd_credit]]
foreach inst [$block getInsts] {
  if {[string match RM_IHPSG13_2P_512x32* [[$inst getMaster] getName]]} {
    lassign [bbox_um $inst] - y0 x1 -
    if {$y0 < 0.5 * [$die yMax] * $um} { set buffer_x1 $x1 }
  }
}
lassign [bbox_um [macro_of RM_IHPSG13_1P_256x32*]] grid_x0 - - -
set width [expr {0.48 * [llength $link_pins]}]
if {$grid_x0 - $buffer_x1 < $width + 2.0} {
  utl::error FLW 913 "head-driver pins need $width um between the south macros"
}
set x [expr {0.48 * ceil((0.5 * ($buffer_x1 + $grid_x0) - 0.5 * $width) / 0.48)}]
set index 0
foreach pin $link_pins {
  set layer [expr {$index % 2 ? "Metal4" : "Metal2"}]
  place_pin -pin_name $pin -layer $layer -location [list $x 0.5] -pin_size {0.2 1.0}
  set x [expr {$x + 0.48}]
  incr index
}

# SIDE PINS
# Neighbor links face their neighbors. The ring and the scan chains run head 0 to head 3
# from west to east, so each enters on the west edge and leaves on the east. Resets, test
# pins, the ring clock and the head number come in on the west edge with the ring. All
# sit on Metal3 in the logic band, centered between the macro rows.
proc place_side {pins edge center} {
  set block [ord::get_db_block]
  set um [expr {1.0 / [$block getDbUnitsPerMicron]}]
  set die [$block getDieArea]
  set x [expr {$edge eq "west" ? 0.5 : [$die xMax] * $um - 0.5}]
  set y [expr {0.42 * round(($center - 0.42 * [llength $pins]) / 0.42)}]
  foreach pin $pins {
    place_pin -pin_name $pin -layer Metal3 -location [list $x $y] -pin_size {1.0 0.2}
    set y [expr {$y + 0.84}]
  }
}
set south_top 0.0
set north_bottom [expr {[$die yMax] * $um}]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  lassign [bbox_um $inst] - y0 - y1
  if {$y0 < 0.5 * [$die yMax] * $um} { set south_top [expr {max($south_top, $y1)}] }
  if {$y0 >= 0.5 * [$die yMax] * $um} { set north_bottom [expr {min($north_bottom, $y0)}] }
}
set band_center [expr {0.5 * ($south_top + $north_bottom)}]
set west_pins [concat [ports west_*] [ports ring_in_*] [ports ring_clk] [ports ring_rst_n] [ports rst_n] \
  [ports scan_en] [ports test_mode] [ports scan_in*] [ports head_id*]]
set east_pins [concat [ports east_*] [ports ring_out_*] [ports scan_out*]]
place_side $west_pins west $band_center
place_side $east_pins east $band_center

# CLOCK PIN
# On the west edge at mid-height, on Metal5, where the H-tree comes in from the channel or
# the margin beside the partition. An area pin in the middle of the partition, reached by a
# via from TopMetal2, got no access point from the top's detailed router (DRT-0073).
set clock_y [expr {0.42 * round(0.5 * [$die yMax] * $um / 0.42)}]
place_pin -pin_name clk -layer Metal5 -location [list 0.5 $clock_y] -pin_size {1.0 0.4}
