# PARTITION ANTENNA DIODES
# The partition's abstract carries no gate area, so the router cannot see an antenna on a
# net that enters it, nor on one that it drives into the top's gates. Every such input and
# gate gets a diode beside it before global routing. The clock pins are left out, because
# each H-tree branch joins its driving buffer on TopMetal1, one layer above the last step.
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set ::diode_master [[ord::get_db] findMaster sg13g2_antennanp]
set ::diode_halo [expr { round(12.0 * $dbu) }]

proc add_diode { net name x y } {
  regsub -all {[^A-Za-z0-9]+} $name _ label
  set diode [odb::dbInst_create [ord::get_db_block] $::diode_master diode_$label]
  $diode setLocation $x $y
  $diode setPlacementStatus PLACED
  [$diode findITerm A] connect $net
}

# A pin inside a partition is projected out of its nearest edge, past the halo.
proc outside { box x y } {
  set halo $::diode_halo
  set distances [list [expr { $x - [$box xMin] }] [expr { [$box xMax] - $x }] \
    [expr { $y - [$box yMin] }] [expr { [$box yMax] - $y }]]
  set nearest [lsearch $distances [tcl::mathfunc::min {*}$distances]]
  switch $nearest {
    0 { return [list [expr { [$box xMin] - $halo - 1440 }] $y] }
    1 { return [list [expr { [$box xMax] + $halo }] $y] }
    2 { return [list $x [expr { [$box yMin] - $halo - 3780 }]] }
    3 { return [list $x [expr { [$box yMax] + $halo }]] }
  }
}

set inputs 0
set gates 0
foreach head [$block getInsts] {
  if { ![[$head getMaster] isBlock] || [[$head getMaster] getName] ne "hsb_head" } {
    continue
  }
  set box [$head getBBox]
  foreach iterm [$head getITerms] {
    set net [$iterm getNet]
    if { $net eq "NULL" || [$net getSigType] ni {SIGNAL RESET SCAN} } {
      continue
    }
    set pin [[$iterm getMTerm] getName]
    if { $pin eq "clk" } {
      continue
    }
    if { [$iterm isInputSignal] } {
      lassign [$iterm getAvgXY] found x y
      add_diode $net "[$head getName]_$pin" {*}[outside $box $x $y]
      incr inputs
      continue
    }
    foreach sink [$net getITerms] {
      set gate [$sink getInst]
      if { [$sink isInputSignal] && ![[$gate getMaster] isBlock] } {
        add_diode $net "[$gate getName]_[[$sink getMTerm] getName]" {*}[$gate getLocation]
        incr gates
      }
    }
  }
}
utl::info FLW 960 "partition diodes: $inputs at partition inputs, $gates at gates that partitions drive"

global_connect
detailed_placement -max_displacement {1200 800}
check_placement
