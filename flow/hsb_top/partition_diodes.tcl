# PARTITION ANTENNA DIODES
# The partition's abstract carries no gate area, so the router cannot see an antenna on a
# net that enters it, nor on one that it drives into the top's gates. Every such input and
# gate gets a diode beside it before global routing. The clock pins are left out, because
# each H-tree branch joins its driving buffer on TopMetal1, one layer above the last step.
source [file join [file dirname [info script]] diodes.tcl]
set block [ord::get_db_block]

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
