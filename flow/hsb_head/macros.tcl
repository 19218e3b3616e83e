set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set site_x [expr {round(0.48 * $dbu)}]
set track_y [expr {round(0.42 * $dbu)}]

# SRAMS BY MASTER
# Line-buffer halves go north and south in name order, the mask SRAM north-east and the
# grid SRAM south-east.
set line_buffers {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  switch -glob $master {
    RM_IHPSG13_2P_512x32* { lappend line_buffers $inst }
    RM_IHPSG13_1P_512x32* { set mask $inst }
    RM_IHPSG13_1P_256x32* { set grid $inst }
  }
}
if {[llength $line_buffers] != 2 || ![info exists mask] || ![info exists grid]} {
  utl::error FLW 901 "expected two 2P 512x32, one 1P 512x32 and one 1P 256x32 SRAM"
}
set line_buffers [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $line_buffers]
lassign $line_buffers north_buffer south_buffer

proc snap_down {value step} { expr {($value / $step) * $step} }

# NORTH ROW
# Pins face south, into the logic band.
foreach {inst edge} [list $north_buffer west $mask east] {
  set width [[$inst getMaster] getWidth]
  set height [[$inst getMaster] getHeight]
  set x [expr {$edge eq "west" ? [$core xMin] : [snap_down [expr {[$core xMax] - $width}] $site_x]}]
  set y [snap_down [expr {[$core yMax] - $height}] $track_y]
  $inst setOrient R0
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
}

# SOUTH ROW
# Flipped about the x axis, so that pins face north into the logic band.
foreach {inst edge} [list $south_buffer west $grid east] {
  set width [[$inst getMaster] getWidth]
  set x [expr {$edge eq "west" ? [$core xMin] : [snap_down [expr {[$core xMax] - $width}] $site_x]}]
  $inst setOrient MX
  $inst setLocation $x [$core yMin]
  $inst setPlacementStatus FIRM
}

# LEGALITY
set grid_step [expr {round([[ord::get_db_tech] getManufacturingGrid])}]
set placed [list $north_buffer $mask $south_buffer $grid]
foreach inst $placed {
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    utl::error FLW 902 "[$inst getName] lies outside the core"
  }
  if {[$box xMin] % $grid_step || [$box yMin] % $grid_step} {
    utl::error FLW 903 "[$inst getName] is off the manufacturing grid"
  }
  foreach other $placed {
    if {$other eq $inst} continue
    set near [$other getBBox]
    if {[$box xMin] < [$near xMax] && [$near xMin] < [$box xMax] && [$box yMin] < [$near yMax] && [$near yMin] < [$box yMax]} {
      utl::error FLW 904 "[$inst getName] overlaps [$other getName]"
    }
  }
}

set gap [expr {[[$grid getBBox] xMin] - [[$south_buffer getBBox] xMax]}]
utl::info FLW 905 "gap between the south macros: [expr {$gap / double($dbu)}] um"
