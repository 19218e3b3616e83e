# BEAT AND ROW PIN BUFFERS
# The buffer of each north-edge pin goes to the first row below the halo of the SRAM under
# the pin, so that the pin's net runs straight down TopMetal1. Left to the global placer, the
# buffers followed their flops, and the nets crossed the north SRAMs on Metal5, the only
# horizontal layer there, and overflowed above the gap between the SRAMs. The detailed placer
# legalizes them.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die_top [[$block getDieArea] yMax]
set halo [expr {round($::env(MACRO_HALO_Y) * $dbu)}]

set north_macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [[$inst getBBox] yMin] > [[$block getCoreArea] yMax] / 2} {
    lappend north_macros [$inst getBBox]
  }
}

set moved 0
foreach bterm [$block getBTerms] {
  set box [[lindex [$bterm getBPins] 0] getBBox]
  if {[$box yMax] < $die_top} continue
  set net [$bterm getNet]
  if {$net eq "NULL"} continue
  set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]

  # the first row below the macro above the pin, or below both where the pin is over the gap
  set bottom $die_top
  foreach macro $north_macros {
    if {$pin_x >= [$macro xMin] && $pin_x <= [$macro xMax]} { set bottom [$macro yMin] }
  }
  if {$bottom == $die_top} {
    set bottom [tcl::mathfunc::min {*}[lmap macro $north_macros {$macro yMin}]]
  }
  set y ""
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {[$row_box yMax] <= $bottom - $halo && $pin_x >= [$row_box xMin] && $pin_x <= [$row_box xMax] && \
      ($y eq "" || [$row_box yMin] > $y)} {
      set y [$row_box yMin]
    }
  }
  if {$y eq ""} { utl::error FLW 916 "no row below the pin [$bterm getName]" }

  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} continue
    $inst setLocation [expr {$pin_x - [[$inst getMaster] getWidth] / 2}] $y
    incr moved
  }
}
utl::info FLW 915 "north pin buffers placed below their pins: $moved"
