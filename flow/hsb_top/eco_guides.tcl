# Sourced by the ECO script after its global route (ECO_GUIDES_TCL).

# CLOCK ROUTES KEPT
# A clock net whose pins, masters and places the ECO left as they were gets back the guides
# that eco_edits.tcl noted, the route that was extracted and balanced. The H-tree's own nets
# then get theirs from htree_guides.tcl below.
set kept 0
set tech [ord::get_db_tech]
dict for {name entry} $::eco_clock_routes {
  lassign $entry pins guides
  set net [[ord::get_db_block] findNet $name]
  if { $net eq "NULL" || [clock_net_pins $net] ne $pins } {
    continue
  }
  foreach guide [$net getGuides] {
    odb::dbGuide_destroy $guide
  }
  foreach guide $guides {
    lassign $guide layer via_layer x0 y0 x1 y1 congested
    odb::dbGuide_create $net [$tech findLayer $layer] [$tech findLayer $via_layer] \
      [odb::new_Rect $x0 $y0 $x1 $y1] $congested
  }
  incr kept
}
puts "ECO: $kept of [dict size $::eco_clock_routes] clock nets keep their global route"
source [file join [file dirname [info script]] htree_guides.tcl]

# The repairs are over, and the antenna rounds must reach the input ports' nets too
# (ODB-0373 on a diode otherwise).
unset_dont_touch [get_nets $::eco_port_nets]
