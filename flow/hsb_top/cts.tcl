source [file join [file dirname [info script]] htree_plan.tcl]

# H-TREE WIRES
# The H-tree runs on TopMetal1 and TopMetal2, whose resistance is about 300 times below the
# estimate's clock wire. Clock nets are estimated with those layers until routing, which makes
# the short nets of the top's own tree look a little faster than they are.
set_wire_rc -clock -resistance 1.0e-5 -capacitance 1.0e-4

# Port budgets count from the mean clock arrival, which exists only once the tree is built,
# so the constraints are read again before the delay and the repair.
set ::clock_tree_built 1
read_sdc $::env(HSB_SDC_DIR)/hsb_top_flow.sdc
estimate_parasitics -placement

# TOP TREE DELAY
# The partitions' flops see a tap's arrival plus the partition's own insertion, which its
# views state. Buffers of the H-tree's type go in front of the top's tree, or into every
# branch alike when the top's tree is the later one, until the two means come within half
# a buffer of each other.
# The hook runs inside a procedure, so what the procedures below share is global.
set file [open $::env(HEAD_INSERTION)]
set ::head_insertion [string trim [read $file]]
close $file
set ::block [ord::get_db_block]
set plan [htree_plan]
set ::spine_y [dict get $plan spine_y]
report_worst_slack -max

proc head_flops {} {
  set taps {}
  foreach index {0 1 2 3} {
    set vertex [lindex [[get_pins u_head$index/clk] vertices] 0]
    lappend taps [sta::time_sta_ui [dict get [::clock_arrival::at_vertex $vertex rise] clk slow]]
  }
  puts [format "Tap arrivals %s ns" [lmap tap $taps { format %.3f $tap }]]
  return [expr { [tcl::mathop::+ {*}$taps] / 4.0 + $::head_insertion }]
}

# Each new buffer goes right after the driver that it names, on the spine beside it.
proc delay_after { driver count } {
  set block $::block
  set spine_y $::spine_y
  set inst [$block findInst $driver]
  set net [[$inst findITerm X] getNet]
  lassign [$inst getLocation] x y
  set x [expr { $x + ($count + 1) * [to_dbu 12.0] }]
  insert_buffer -net [$net getName] -buffer_cell $::htree_buffer -buffer_name ${driver}_delay$count \
    -location [list [expr { $x / 1000.0 }] [expr { $spine_y / 1000.0 }]]
  foreach iterm [[[[$block findInst $driver] findITerm X] getNet] getITerms] {
    if { [[$iterm getInst] getName] ne $driver } {
      htree_place [$iterm getInst] $x $spine_y
    }
  }
  estimate_parasitics -placement
}

set step 0.0
for {set count 0} {$count < 24} {incr count} {
  set target [head_flops]
  set top_mean [mean_clock_arrival clk slow]
  puts [format "Partition flops %.3f ns, top flops %.3f ns after %d delay stages" $target $top_mean $count]
  if { abs($top_mean - $target) <= $step / 2 + 0.005 } {
    break
  }
  if { $top_mean < $target } {
    delay_after htree_top $count
  } else {
    foreach index {0 1 2 3} {
      delay_after htree_branch$index $count
    }
  }
  set step [expr { abs([mean_clock_arrival clk slow] - $top_mean) }]
  if { $step == 0.0 } {
    set step [expr { abs([head_flops] - $target) }]
  }
}
if { $count == 24 } {
  utl::error FLW 950 "the top's tree and the partitions' flops are still apart after 24 delay stages"
}

# REPAIR
read_sdc $::env(HSB_SDC_DIR)/hsb_top_flow.sdc
repair_timing_helper
detailed_placement
