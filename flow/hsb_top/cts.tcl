source [file join [file dirname [info script]] htree_plan.tcl]

# CLOCK WIRES
# The H-tree runs on TopMetal1 and TopMetal2, whose resistance is about 300 times below the
# estimate's clock wire, and the top's own tree runs on Metal2 to Metal5. The two are
# estimated apart. For the top's tree, 1.1 ohm/um and 0.16 fF/um came nearest to sign-off's
# extraction of top-full-1 (group means from 0.19 ns early to 0.27 ns late, against up to
# 0.77 ns late with the 1.7 ohm/um that the router's layer mix had suggested); the routed
# ECO balances the rest on the extraction.
proc estimate_clock { wires } {
  if { $wires eq "htree" } {
    set_wire_rc -clock -resistance 1.0e-5 -capacitance 1.0e-4
  } else {
    set_wire_rc -clock -resistance 1.1e-3 -capacitance 1.6e-4
  }
  estimate_parasitics -placement
}

# Port budgets count from the mean clock arrival, which exists only once the tree is built,
# so the constraints are read again before the delay and the repair.
set ::clock_tree_built 1
read_sdc $::env(HSB_SDC_DIR)/hsb_top_flow.sdc
estimate_clock htree

# TOP TREE DELAY
# The partitions' flops see a tap's arrival plus the partition's own insertion, which its
# views state. Each group of the top's flops is delayed by delay cells ahead of its tap,
# coarse ones first, and every partition branch alike ahead of its start buffer, until each group's mean and the partitions' come within half a fine step of
# the latest of them.
# The hook runs inside a procedure, so what the procedures below share is global.
set file [open $::env(HEAD_INSERTION)]
set ::head_insertion [string trim [read $file]]
close $file
set ::block [ord::get_db_block]
set plan [htree_plan]

# CLOCK FANOUT
# Behind a clock gate, the tree builder's buffers stand every 300 um, more than any gate's
# flops span, so the root buffer drove all 16 to 32 leaf buffers itself (top-full-1, fanout
# 32 against 8).
source [file join $::env(COMMON_FLOW) clock_sizes.tcl]
split_clock_fanout

# RING FLOPS AND FAR SINKS
# The ring node's flops get a tree of fixed shape, the partitions' ring_clk pins repeaters up
# to a buffer beside each pin, and clock pins far from their tree buffer leaves near them.
# These were ECO steps on the routed top before (top-route-9 to -11); here the delay balance
# and the repair below already see them.
source [file join [file dirname [info script]] ring_tree.tcl]
source [file join [file dirname [info script]] far_leaves.tcl]

# LEAF SIZES
# As in the partition, leaves hold 0.18 ns of slew at the slow corner, about 0.12 ns at the
# typical corner, where sign-off allows 0.15 ns.
set_wire_rc -clock -resistance 1.1e-3 -capacitance 1.6e-4
size_clock_leaves 0.18
set ::spine_y [dict get $plan spine_y]
report_worst_slack -max

proc arrival { pin } {
  return [get_property [get_pins $pin] arrival_max_rise]
}

proc head_flops {} {
  set taps {}
  foreach index {0 1 2 3} {
    lappend taps [arrival u_head$index/clk]
  }
  puts [format "Tap arrivals %s ns" [lmap tap $taps { format %.3f $tap }]]
  return [expr { [tcl::mathop::+ {*}$taps] / 4.0 + $::head_insertion }]
}

proc mean_arrival { pins } {
  set sum 0.0
  foreach pin $pins {
    set sum [expr { $sum + [get_property [get_pins $pin] arrival_max_rise] }]
  }
  return [expr { $sum / [llength $pins] }]
}

# FEED SIZES
# Each feed buffer takes the smallest size whose TopMetal wire to its taps' entry stages
# stays within 0.25 ns of slew at the slow corner. The wire's resistance is under 40 ohm on
# the longest feed, against some 300 ohm for the driver, so no feed needs a repeater.
estimate_clock htree
foreach inst [$::block getInsts] {
  if { ![string match htree_feed* [$inst getName]] } {
    continue
  }
  foreach size {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} {
    replace_cell [get_cells [$inst getName]] $size
    set worst 0.0
    foreach iterm [[[$inst findITerm X] getNet] getITerms] {
      if { [$iterm isInputSignal] } {
        set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
        set worst [expr { max($worst, [get_property $pin slew_max]) }]
      }
    }
    if { $worst <= 0.25 } {
      break
    }
  }
  puts [format "Feed %s: %s, %.3f ns of slew at its taps' entries" [$inst getName] $size $worst]
}

# A group's delay goes just ahead of its tap, a branch's just ahead of its start buffer on
# the spine, where a small cell drives only the next stage.
proc delay_before { tap cell count } {
  lassign [[$::block findInst $tap] getLocation] x y
  set die [$::block getDieArea]
  set side [expr { $x > ([$die xMin] + [$die xMax]) / 2 ? -1 : 1 }]
  set x [expr { $x + $side * ($count + 3) * [to_dbu 6.0] }]
  insert_buffer -load_pins [get_pins $tap/A] -buffer_cell $cell -buffer_name ${tap}_delay$count \
    -location [list [expr { $x / 1000.0 }] [expr { $y / 1000.0 }]]
}

proc delay_before_branch { index cell count } {
  lassign [[$::block findInst htree_branch$index] getLocation] x y
  set x [expr { $x - ($count + 1) * [to_dbu 6.0] }]
  insert_buffer -load_pins [get_pins htree_branch$index/A] -buffer_cell $cell \
    -buffer_name htree_branch${index}_delay$count -location [list [expr { $x / 1000.0 }] [expr { $::spine_y / 1000.0 }]]
}

set taps {}
foreach inst [$::block getInsts] {
  if { [string match htree_tap_* [$inst getName]] } {
    dict set taps [$inst getName] [tap_sinks $inst]
  }
}
# The partitions' flops are estimated with the H-tree's wires, a group with the top's wires
# below its entry stage and the H-tree's above it.
# The estimate gives a group's tree on Metal2 to Metal5 0.3 to 0.9 ns less than the
# extraction does, and the H-tree's TopMetal branches about 0.3 ns less (top-power-1: the
# groups balanced to the partitions here came 0 to 0.53 ns after them on the extraction,
# and the ECO delayed every branch by six sg13g2_buf_16). So the groups aim 0.4 ns before
# the partitions here, and the ECO brings them up on the extraction with delay cells. The
# target is set before any delay, so that a group that overshoots by less than half a
# step does not pull the others after it.
set half_step 0.1
set coarse_step 0.7
set group_lead 0.4
set target ""
for {set count 0} {$count < 40} {incr count} {
  estimate_clock top
  set means [dict map {tap sinks} $taps { expr { [mean_arrival $sinks] - [arrival [regsub tap $tap entry]/A] } }]
  estimate_clock htree
  set partitions [head_flops]
  set means [dict map {tap mean} $means { expr { $mean + [arrival [regsub tap $tap entry]/A] } }]
  if { $target eq "" } {
    set target [tcl::mathfunc::max [expr { $partitions - $group_lead }] {*}[dict values $means]]
  }
  puts [format "Partition flops %.3f ns, top groups %s ns after %d rounds" $partitions \
    [join [lmap {tap mean} $means { format "%s %.3f" [regsub htree_tap_ $tap {}] $mean }] ", "] $count]
  set late 0
  dict for {tap mean} $means {
    set gap [expr { $target - $mean }]
    if { $gap > $coarse_step - $half_step } {
      delay_before $tap $::delay_coarse $count
      incr late
    } elseif { $gap > $half_step } {
      delay_before $tap $::delay_fine $count
      incr late
    }
  }
  # All four branches take the same cell, so the taps keep their spread at both corners.
  set gap [expr { $target - $partitions }]
  if { $gap > 0.05 } {
    set cell [expr { $gap > $coarse_step - $half_step ? $::delay_coarse : $::delay_fine }]
    foreach index {0 1 2 3} {
      delay_before_branch $index $cell $count
    }
    incr late
  }
  if { !$late } {
    break
  }
}
if { $count == 40 } {
  utl::error FLW 950 "the top's groups and the partitions' flops are still apart after 40 rounds"
}

# RING GROUPS
# The ring node's groups lie at different distances from the ring tap. In release 1.1 the
# group of the ring reset synchronizer came 0.68 ns before the group of the node's data
# register at the slow corner, which made most of the 0.696 ns of ring_clk skew. Each
# group's mean arrival is brought within half a fine step of the latest group's by delay
# cells ahead of its hub.
estimate_clock top
set hubs {}
foreach inst [$::block getInsts] {
  if { [regexp {^ring_regs_g[0-9]+_hub$} [$inst getName]] } {
    dict set hubs [$inst getName] [tap_sinks $inst]
  }
}
set ring_target ""
for {set count 0} {$count < 20} {incr count} {
  set means [dict map {hub sinks} $hubs { mean_arrival $sinks }]
  if { $ring_target eq "" } {
    set ring_target [tcl::mathfunc::max {*}[dict values $means]]
  }
  puts [format "Ring groups %s ns after %d rounds" \
    [join [lmap {hub mean} $means { format "%s %.3f" [regsub {^ring_regs_(g[0-9]+)_hub$} $hub {\1}] $mean }] ", "] $count]
  set late 0
  dict for {hub mean} $means {
    set gap [expr { $ring_target - $mean }]
    if { $gap > $coarse_step - $half_step } {
      delay_before $hub $::delay_coarse $count
      incr late
    } elseif { $gap > $half_step } {
      delay_before $hub $::delay_fine $count
      incr late
    }
  }
  if { !$late } {
    break
  }
}

# REPAIR
read_sdc $::env(HSB_SDC_DIR)/hsb_top_flow.sdc
repair_timing_helper
detailed_placement
