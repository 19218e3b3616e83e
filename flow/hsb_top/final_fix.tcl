# Arguments by environment: FIX_DESIGN (the routed top after its last full route),
# FIX_PARASITICS (sign-off's extraction of it), FIX_RESULTS, FIX_SDC, FIX_LIBS_SLOW,
# FIX_LIBS_FAST, FIX_PORT_NETS (input port patterns whose nets take no hold delay),
# ECO_ROUND, ECO_HEAD_INSERTION (for clock_eco.tcl), PLATFORM_DIR, FILL_CELLS.
source [file join [file dirname [info script]] .. common eco_steps.tcl]
set results $::env(FIX_RESULTS)
set htree_guides [file join [file dirname [info script]] htree_guides.tcl]

# CORNERS AND EXTRACTION
read_routed_design $::env(FIX_DESIGN) $::env(FIX_SDC) $::env(FIX_PARASITICS) \
  $::env(FIX_LIBS_SLOW) $::env(FIX_LIBS_FAST)
set block [ord::get_db_block]

# The first ECO round held the input ports' nets from repair.
source [file join [file dirname [info script]] port_nets.tcl]
set port_nets [port_nets $::env(FIX_PORT_NETS)]
unset_dont_touch [get_nets $port_nets]

proc report_state { label } {
  puts "$label"
  report_worst_slack -max -digits 3
  report_worst_slack -min -digits 3
  report_tns -digits 3
  report_check_types -max_slew -max_capacitance -violators
}
report_state BEFORE

# SNAPSHOT
set before [snapshot]

remove_fillers
global_route -start_incremental

# CLOCK BALANCE
# The last full route moved the groups' and branches' arrivals again, so they are balanced
# on this extraction once more. Stages are only ever added, after a tap or a branch buffer.
source [file join [file dirname [info script]] clock_eco.tcl]

# PORT BUDGETS FROM THE BALANCED TREE
# The SDC counts each port budget from the register nearest the mean clock arrival, which it
# picks when it is read. The balance moves the groups' arrivals and not the mean, so the
# register picked before it can be far from the mean after it: in repair-2's first final
# fix, u_node/access_wdata[11] came 0.14 ns later, the budgets started that much later than
# sign-off's, and a rasterizer input that the repairs timed at +0.18 ns of hold missed by
# 0.021 ns at sign-off. The SDC is read again here, on the balanced tree.
read_sdc $::env(FIX_SDC)
set_propagated_clock [all_clocks]
report_state "AFTER THE CLOCK BALANCE"

# SIZING, THEN BUFFERS
# Every repair here is timed on the extraction of this routed database. A net that it makes
# has no extraction, and the resizer refuses estimates mixed with it (EST-0104), so a new
# net counts no wire. Sizing therefore goes first. repair_design is left out: its fanout
# buffers, sized for no wire, drove up to 670.9 fF against 300 (top-probe-7). The driver of
# every pin over its slew or capacitance limit is sized up instead, one step a round.
proc limit_violators {} {
  sta::redirect_string_begin
  report_check_types -max_slew -max_capacitance -violators
  set report [sta::redirect_string_end]
  set pins {}
  foreach line [split $report "\n"] {
    if { [regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)} $line -> pin] } {
      lappend pins $pin
    }
  }
  return [lsort -unique $pins]
}
for {set round 0} {$round < 3} {incr round} {
  set drivers {}
  foreach pin [limit_violators] {
    set slash [string last / $pin]
    set inst [$block findInst [string range $pin 0 [expr { $slash - 1 }]]]
    if { $inst eq "NULL" } {
      set inst [$block findInst [string map {[ \\[ ] \\]} [string range $pin 0 [expr { $slash - 1 }]]]]
    }
    if { $slash < 0 || $inst eq "NULL" } {
      continue
    }
    set iterm [$inst findITerm [string range $pin [expr { $slash + 1 }] end]]
    if { $iterm eq "NULL" || [$iterm getNet] eq "NULL" } {
      continue
    }
    foreach driver [[$iterm getNet] getITerms] {
      if { [$driver isOutputSignal] } {
        dict set drivers [[$driver getInst] getName] [$driver getInst]
      }
    }
  }
  set sized 0
  dict for {name inst} $drivers {
    if { [size_up $inst] ne "" } {
      incr sized
    }
  }
  puts "Final fix: round $round sized up $sized drivers of pins over a slew or capacitance limit"
  if { !$sized } {
    break
  }
}

# A driver that has no larger size, such as a scan flop of the aligner on the beat bus (812 fF
# against 600 on release 1.1's first route), gets a buffer beside it that takes its whole net.
set nets {}
foreach pin [limit_violators] {
  set slash [string last / $pin]
  set inst [$block findInst [string range $pin 0 [expr { $slash - 1 }]]]
  if { $inst eq "NULL" } {
    set inst [$block findInst [string map {[ \\[ ] \\]} [string range $pin 0 [expr { $slash - 1 }]]]]
  }
  if { $slash < 0 || $inst eq "NULL" } {
    continue
  }
  set iterm [$inst findITerm [string range $pin [expr { $slash + 1 }] end]]
  if { $iterm ne "NULL" && [$iterm getNet] ne "NULL" } {
    dict set nets [[$iterm getNet] getName] [$iterm getNet]
  }
}
set split 0
set scale [expr { 1.0 / [$block getDbUnitsPerMicron] }]
dict for {name net} $nets {
  foreach driver [$net getITerms] {
    if { ![$driver isOutputSignal] } {
      continue
    }
    lassign [[$driver getInst] getLocation] x y
    insert_buffer -net $name -buffer_cell sg13g2_buf_16 -buffer_name fix_split_$split \
      -net_name fix_split_${split}_net -location [list [expr { $x * $scale }] [expr { $y * $scale }]]
    incr split
  }
}
puts "Final fix: $split nets over a limit after sizing got a buffer behind their driver"
# Setup is repaired to 0.1 ns. Sign-off counts the port budgets from the register nearest
# the mean clock arrival of the finished layout, and this stage's own changes move that
# mean: in repair-2's second final fix the rasterizer input rast_valid into the aligner's
# count kept at least 0.05 ns here and ended at +0.009 ns at sign-off.
repair_timing -setup -setup_margin 0.1 -skip_buffering -skip_gate_cloning -skip_buffer_removal \
  -repair_tns 100
repair_timing -setup -setup_margin 0.1 -repair_tns 100

# HOLD
# No delay cell goes where it would leave less than 0.08 ns of setup slack, so that hold
# repair never spends a port's setup budget. Timed here on the extraction, with only short
# new wires to come, that check holds: the delay cell that took hd2_ready's setup in
# top-probe-5 came from a round that routed the whole top again after it. The rasterizer
# inputs keep most of their setup budget and can take a delay cell (top-route-13 missed
# hold on six of them by up to 11 ps with every port net held). The margin is 0.08 ns:
# the balance's new clock nets count no wire here, and in repair-2's first final fix the
# two stages that it put ahead of the aligner's gate tap came 0.067 ns later at sign-off
# than timed here, which a capture flop below that tap loses from its hold.
repair_timing -hold -hold_margin 0.08 -setup_margin 0.08

# ANTENNA DIODES
# In top-power-2's final fix, ten nets into new hold delay cells on rasterizer and beat-bus
# inputs broke the antenna rule after the route. The stock repair's round also routed the
# H-tree's trunk again, which was not over the rule: it left TopMetal2 for 1.8 mm of Metal3,
# and the partition pins ended 121 ps apart at sign-off. With a diode beside every input of
# the cells that this stage adds, H-tree and group stages apart, the repair after the route
# has little left to do.
set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
set diodes 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [dict exists $before $name] || [string match htree_* $name] || [string match ring_regs_* $name] } {
    continue
  }
  if { [[$inst getMaster] getName] eq "sg13g2_antennanp" } {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { ![$iterm isInputSignal] || $net eq "NULL" || [$net getSigType] ni {SIGNAL RESET SCAN} } {
      continue
    }
    regsub -all {[^A-Za-z0-9]+} "${name}_[[$iterm getMTerm] getName]" _ label
    set diode [odb::dbInst_create $block $diode_master fix_diode_$label]
    $diode setLocation {*}[$inst getLocation]
    $diode setPlacementStatus PLACED
    [$diode findITerm A] connect $net
    incr diodes
  }
}
puts "Final fix: $diodes antenna diodes beside the inputs of new cells"
source [file join [file dirname [info script]] late_diodes.tcl]

# LEGALIZATION
set locked [lock_unchanged_cells $before]
detailed_placement
puts "Final fix: [llength $locked] cells held in place during legalization"
puts "Final fix: [gates_without_diode] gates that partitions drive without a diode beside them"

# CHANGED NETS
# A cell that kept its place and master has only the nets at its reconnected pins routed
# again, so that a delay stage on the H-tree leaves the trunk's wires as they were.
lassign [changed_nets $before 1] changed_insts changed_nets
destroy_wires $changed_nets
puts "Final fix: $changed_insts cells new, moved or resized, [dict size $changed_nets] nets to route again"

# ROUTING OF THE CHANGED NETS
global_route -end_incremental -congestion_report_file $results/fix_congestion.rpt
source $htree_guides

# The detailed router can stop on a partition pin of an untouched net that it finds no
# access point for (DRT-1231). That net's wires are destroyed too, and the route repeated.
proc route_changed { results } {
  for {set attempt 0} {$attempt < 5} {incr attempt} {
    if { ![catch { detailed_route -droute_end_iter 64 -verbose 1 -output_drc $results/fix_drc.rpt } message] } {
      return
    }
    if { ![regexp {DRT-1231.*?([^ ]+/[^ ]+)\.?$} $message -> pin_name] } {
      error $message
    }
    set iterm [[ord::get_db_block] findITerm $pin_name]
    if { $iterm eq "NULL" || [$iterm getNet] eq "NULL" || [[$iterm getNet] getWire] eq "NULL" } {
      error $message
    }
    puts "Final fix: no access point at $pin_name, its net [[$iterm getNet] getName] routed again"
    odb::dbWire_destroy [[$iterm getNet] getWire]
  }
  error "detailed route still stops after $attempt attempts"
}
route_changed $results

# ANTENNAS
# A round of the stock repair can route the H-tree's nets again (above). For its global
# route, clock nets keep to TopMetal1 and TopMetal2, where the H-tree runs, and the spine
# nets' routes are printed below.
set_routing_layers -signal Metal2-TopMetal2 -clock TopMetal1-TopMetal2

set rounds [repair_antenna_rounds { route_changed $results }]
puts "Final fix: [check_antennas] nets over an antenna rule after $rounds rounds of repair"

# H-TREE ROUTES
# The length of each spine net of the H-tree on TopMetal and below it, for the log.
proc route_layers { net } {
  set lengths {top 0.0 below 0.0}
  set wire [$net getWire]
  if { $wire eq "NULL" } {
    return $lengths
  }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set layer ""
  set last ""
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  while { 1 } {
    set op [$decoder next]
    if { $op == $odb::dbWireDecoder_END_DECODE } {
      break
    }
    if { $op in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT] } {
      set layer [[$decoder getLayer] getName]
      set last ""
    } elseif { $op == $odb::dbWireDecoder_TECH_VIA || $op == $odb::dbWireDecoder_VIA } {
      set layer [[$decoder getLayer] getName]
      set last [$decoder getPoint]
    } elseif { $op == $odb::dbWireDecoder_POINT } {
      set point [$decoder getPoint]
      if { $last ne "" } {
        set key [expr { [string match TopMetal* $layer] ? "top" : "below" }]
        dict set lengths $key [expr { [dict get $lengths $key] + (abs([lindex $point 0] - [lindex $last 0]) + \
          abs([lindex $point 1] - [lindex $last 1])) / double($dbu) }]
      }
      set last $point
    }
  }
  return $lengths
}
foreach name {htree_root_clk htree_trunk_clk htree_branch0_clk htree_branch1_clk htree_branch2_clk htree_branch3_clk} {
  set net [$block findNet $name]
  if { $net ne "NULL" } {
    puts [format "Final fix: %s %.0f um on TopMetal, %.0f um below" $name {*}[dict values [route_layers $net]]]
  }
}

write_routed_result $locked $results
