# Arguments by environment: ECO_DESIGN (routed database), ECO_SDC, ECO_PARASITICS (folder
# with the sign-off extraction of that database), ECO_RESULTS (output folder), ECO_LIBS_SLOW,
# ECO_LIBS_FAST, ECO_SCAN_OUTPUTS (port pattern), PLATFORM_DIR.
source [file join [file dirname [info script]] eco_steps.tcl]

# CORNERS
read_routed_design $::env(ECO_DESIGN) $::env(ECO_SDC) $::env(ECO_PARASITICS) \
  $::env(ECO_LIBS_SLOW) $::env(ECO_LIBS_FAST)
set block [ord::get_db_block]

proc eco_box_center { box } {
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

puts "BEFORE"
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3

# SNAPSHOT
set before [snapshot]

remove_fillers
# ECO_GLOBAL_ROUTE=full (the top) routes every net globally again after the edits, with the
# flow's layers and adjustment, instead of the incremental mode: on the top's first round of
# top-route-7 the incremental mode stayed over 55 minutes in its maze routing of 1,562 nets.
# Only the nets whose wires are destroyed below are routed again in detail either way.
set full_global_route [expr { [info exists ::env(ECO_GLOBAL_ROUTE)] && $::env(ECO_GLOBAL_ROUTE) eq "full" }]
if { !$full_global_route } {
  global_route -start_incremental
}

# LEVEL'S OWN EDITS
# ECO_CLOCK_TCL, when given, is sourced here, on the extraction and before any repair: the
# top balances its clock groups and partition branches in it.
if { [info exists ::env(ECO_CLOCK_TCL)] && $::env(ECO_CLOCK_TCL) ne "" } {
  source $::env(ECO_CLOCK_TCL)
}

# SCAN OUTPUTS
# The chains end on a flop's output at the port, which stitching leaves without a buffer.
foreach term [$block getBTerms] {
  if { ![string match $::env(ECO_SCAN_OUTPUTS) [$term getName]] } {
    continue
  }
  set net [$term getNet]
  set buffered 0
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] && [string match sg13g2_buf* [[[$iterm getInst] getMaster] getName]] } {
      set buffered 1
    }
  }
  if { !$buffered } {
    regsub -all {[^A-Za-z0-9]+} [$term getName] _ label
    insert_buffer -net [$net getName] -buffer_cell sg13g2_buf_4 -buffer_name eco_${label}buffer
  }
}

# REPAIR
# The cells that were there stay put while the new and resized ones are legalized between them.
# ECO_DESIGN_MARGIN (percent, 10 by default) is kept below the slew and capacitance limits.
# The top asks for 50: it routes every net again after this repair, and in top-full-2 nets
# repaired within 10% of the limit came back at up to 1.8 times the slew limit.
set design_margin [expr { [info exists ::env(ECO_DESIGN_MARGIN)] ? $::env(ECO_DESIGN_MARGIN) : 10 }]
repair_design -slew_margin $design_margin -cap_margin $design_margin

# MACRO INPUT SLEW
# repair_design counted the mask SRAM's A_MEN (0.634 ns at the slow corner against its
# 0.595 ns) and changed nothing, so the driver of any SRAM input over 0.5 ns is sized up.
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isBlock] } {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { ![$iterm isInputSignal] || $net eq "NULL" } {
      continue
    }
    set slew [get_property [get_pins [$inst getName]/[[$iterm getMTerm] getName]] slew_max]
    if { $slew <= 0.5 } {
      continue
    }
    foreach driver [$net getITerms] {
      if { ![$driver isOutputSignal] } {
        continue
      }
      set cell [$driver getInst]
      set master [[$cell getMaster] getName]
      set stronger [size_up $cell]
      if { $stronger ne "" } {
        puts "ECO: [$inst getName]/[[$iterm getMTerm] getName] at $slew ns, [$cell getName] $master to $stronger"
      }
    }
  }
}

repair_timing -setup -setup_margin 0.02 -repair_tns 100
repair_timing -hold -hold_margin 0.03

# BUFFERS OVER PARTITIONS
# At the top, repair puts a buffer where the net's tree wants it, often over a partition,
# and legalization then moves it up to 400 um to the nearest free row: in top-full-1 such an
# sg13g2_buf_1 drove 593 fF at 3.7 ns of slew. A new buffer of the kit's family that stands
# over an instance of a master in ECO_OVER_MASTERS (empty in the partition) becomes
# sg13g2_buf_8, so that the longer wires it will drive stay within the limits.
set over_boxes {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] in [split [expr { [info exists ::env(ECO_OVER_MASTERS)] ? $::env(ECO_OVER_MASTERS) : "" }]] } {
    lappend over_boxes [$inst getBBox]
  }
}
set db [ord::get_db]
set over_sized 0
foreach inst [$block getInsts] {
  if { [dict exists $before [$inst getName]] || \
    ![regexp {^sg13g2_buf_([0-9]+)$} [[$inst getMaster] getName] -> size] || $size >= 8 } {
    continue
  }
  lassign [$inst getLocation] x y
  foreach box $over_boxes {
    if { $x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax] } {
      $inst swapMaster [$db findMaster sg13g2_buf_8]
      incr over_sized
      break
    }
  }
}
puts "ECO: $over_sized new buffers over partitions sized to sg13g2_buf_8"

# NEW BUFFERS BY SPAN
# A net made by this repair has no extracted parasitics, so repair sized its driver as if it
# had no wire: in top-full-2 the new sg13g2_buf_1 fanout8697 drove 713.8 fF over 1.2 mm.
# With ECO_NEW_BUFFER_SPAN="A B" (um; the top), a new buffer whose output net's pins span a
# half-perimeter over A becomes sg13g2_buf_4 at least, and over B sg13g2_buf_8.
if { [info exists ::env(ECO_NEW_BUFFER_SPAN)] && $::env(ECO_NEW_BUFFER_SPAN) ne "" } {
  lassign $::env(ECO_NEW_BUFFER_SPAN) span_4 span_8
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set span_sized 0
  foreach inst [$block getInsts] {
    if { [dict exists $before [$inst getName]] || \
      ![regexp {^sg13g2_buf_([0-9]+)$} [[$inst getMaster] getName] -> size] || $size >= 8 } {
      continue
    }
    set net [[$inst findITerm X] getNet]
    if { $net eq "NULL" } {
      continue
    }
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
      lassign [eco_box_center [[$iterm getInst] getBBox]] x y
      lappend xs $x
      lappend ys $y
    }
    foreach term [$net getBTerms] {
      foreach pin [$term getBPins] {
        lassign [eco_box_center [$pin getBBox]] x y
        lappend xs $x
        lappend ys $y
      }
    }
    set span [expr { double([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + \
      [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / $dbu }]
    set target [expr { $span > $span_8 ? 8 : ($span > $span_4 ? 4 : $size) }]
    if { $target > $size } {
      $inst swapMaster [$db findMaster sg13g2_buf_$target]
      incr span_sized
    }
  }
  puts "ECO: $span_sized new buffers sized up by their net's span"
}

# LEGALIZATION
set locked [lock_unchanged_cells $before]
detailed_placement
puts "ECO: [llength $locked] cells held in place during legalization"

# CHANGED NETS
# By default every net of a changed cell is routed again, as the partition was signed off.
# ECO_REROUTE=pins (the top) routes again only the reconnected pins' nets of a cell that kept
# its place and master.
set by_pins [expr { [info exists ::env(ECO_REROUTE)] && $::env(ECO_REROUTE) eq "pins" }]
lassign [changed_nets $before $by_pins] changed_insts changed_nets
foreach term [$block getBTerms] {
  set net [$term getNet]
  if { $net ne "NULL" && [string match $::env(ECO_SCAN_OUTPUTS) [$term getName]] } {
    dict set changed_nets [$net getName] $net
  }
}
puts "ECO: $changed_insts cells new, moved or resized, [dict size $changed_nets] nets changed"
# ECO_DETAIL_ROUTE=all (the top) routes every signal net again in detail, on the new global
# route: with only the changed nets routed again, the top's first round of top-route-7 stopped
# in detailed routing on a partition pin of an untouched net without an access point
# (DRT-1231, u_head1/in_data[68]), as sign-off's notes on ECOs describe.
if { [info exists ::env(ECO_DETAIL_ROUTE)] && $::env(ECO_DETAIL_ROUTE) eq "all" } {
  foreach net [$block getNets] {
    if { [$net getSigType] ni {POWER GROUND} } {
      dict set changed_nets [$net getName] $net
    }
  }
}
destroy_wires $changed_nets
puts "ECO: [dict size $changed_nets] nets to route again"

# ROUTING
if { $full_global_route } {
  set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    $::env(ECO_LAYER_ADJUSTMENT)
  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
  # A few overflowing cells at under 20% usage are left to the detailed router, whose
  # result sign-off's routing check judges: the top's second round of the first ECO form
  # ended with 14 of 2.2 million (Metal5 10, Metal3 2, TopMetal2 2) and stopped here. The
  # report file names each; over ECO_MAX_OVERFLOW (20) cells the run stops.
  set congestion_report $::env(ECO_RESULTS)/eco_congestion.rpt
  file delete $congestion_report
  global_route -congestion_iterations 30 -verbose -allow_congestion \
    -congestion_report_file $congestion_report
  set overflow 0
  if { [file exists $congestion_report] } {
    set file [open $congestion_report]
    set overflow [regexp -all -line {^\s*violation type:} [read $file]]
    close $file
  }
  set max_overflow [expr { [info exists ::env(ECO_MAX_OVERFLOW)] ? $::env(ECO_MAX_OVERFLOW) : 20 }]
  puts "ECO: $overflow global routing overflow markers in $congestion_report"
  if { $overflow > $max_overflow } {
    utl::error FLW 952 "ECO: $overflow global routing overflow markers, over $max_overflow"
  }
} else {
  global_route -end_incremental
}
# ECO_GUIDES_TCL, when given, draws guides of the level's own again (the top's H-tree).
if { [info exists ::env(ECO_GUIDES_TCL)] && $::env(ECO_GUIDES_TCL) ne "" } {
  source $::env(ECO_GUIDES_TCL)
}
detailed_route -droute_end_iter 64 -verbose 1 -output_drc $::env(ECO_RESULTS)/eco_drc.rpt

# ANTENNAS
set rounds [repair_antenna_rounds {
  detailed_route -droute_end_iter 64 -verbose 1 -output_drc $::env(ECO_RESULTS)/eco_drc.rpt
}]
puts "ECO: [check_antennas] nets over an antenna rule after $rounds rounds of repair"

write_routed_result $locked $::env(ECO_RESULTS)
