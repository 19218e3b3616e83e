# Sourced by the ECO script before its repairs (ECO_CLOCK_TCL).

# CLOCK ROUTES KEPT
# The ECO routes every net globally again, and a new global route finds a new path for each.
# In release-1.1's ECO it took one of the top tree's nets (clknet_1_1_0_htree_top_clk, two
# buffers 414 um apart on the spine) down a channel, along the south band and up the next
# channel: 0.550 pF against the 0.095 pF that the clock stage and this ECO's balance had
# timed. The east groups of the top came about 1 ns later, and the final fix delayed every
# other group and partition branch after them (clk insertion 5.503 ns at the slow corner).
# So each clock net's pins and guides are noted here, before any edit, and eco_guides.tcl
# gives the old guides back to every clock net whose pins are still the same.
proc clock_net_pins { net } {
  set pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend pins [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] \
      {*}[$inst getLocation] [$inst getOrient]]
  }
  return [lsort $pins]
}
set ::eco_clock_routes [dict create]
foreach net [[ord::get_db_block] getNets] {
  if { [$net getSigType] ne "CLOCK" } {
    continue
  }
  set guides {}
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    set via_layer [$guide getViaLayer]
    if { $via_layer eq "NULL" } {
      set via_layer [$guide getLayer]
    }
    lappend guides [list [[$guide getLayer] getName] [$via_layer getName] \
      [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$guide isCongested]]
  }
  if { [llength $guides] } {
    dict set ::eco_clock_routes [$net getName] [list [clock_net_pins $net] $guides]
  }
}
puts "ECO: [dict size $::eco_clock_routes] clock nets with a global route noted"

source [file join [file dirname [info script]] clock_eco.tcl]

# The input ports' nets take no repair buffer or delay cell in this round. The final fix
# stage repairs hold there only where setup keeps its margin.
source [file join [file dirname [info script]] port_nets.tcl]
set ::eco_port_nets [port_nets $::env(ECO_PORT_NETS)]
set_dont_touch [get_nets $::eco_port_nets]
puts "ECO: [llength $::eco_port_nets] input port nets held from repair"
