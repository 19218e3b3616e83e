# CLOCK BALANCE ON THE EXTRACTION
# Sourced by the ECO script (ECO_CLOCK_TCL) with sign-off's extraction of the routed top
# loaded at both corners, before any repair. The tree stage balanced the top's groups and the
# partition branches on estimates, which missed sign-off's extraction of top-full-1 by up
# to 0.77 ns a group and left the four partition pins 114 ps apart. Here each group's mean
# arrival at its flops, and each partition's pin arrival plus the partition's own mean flop
# insertion (ECO_HEAD_INSERTION, from its routed views), is brought within half a step of
# the latest of them, by delay cells just ahead of the group's tap or sg13g2_buf_16 stages
# after the branch's first buffer on the spine. Delays only ever grow here.
source [file join [file dirname [info script]] htree_plan.tcl]

set file [open $::env(ECO_HEAD_INSERTION)]
set head_insertion [string trim [read $file]]
close $file
set block [ord::get_db_block]
set plan [htree_plan]
set spine_y [dict get $plan spine_y]

proc latest { pin } {
  return [get_property [get_pins $pin] arrival_max_rise]
}

proc mean_of { pins } {
  set sum 0.0
  foreach pin $pins {
    set sum [expr { $sum + [latest $pin] }]
  }
  return [expr { $sum / [llength $pins] }]
}

# The new stage takes the driver's output pin, and the driver drives the stage alone, so
# that the loads keep their net and its wires.
proc eco_delay_after { driver name x y } {
  set block [ord::get_db_block]
  set inst [$block findInst $driver]
  set output [$inst findITerm X]
  set net [$output getNet]
  set stage [odb::dbInst_create $block [[ord::get_db] findMaster $::htree_buffer] $name]
  set link [odb::dbNet_create $block ${name}_in]
  $link setSigType CLOCK
  $output disconnect
  $output connect $link
  [$stage findITerm A] connect $link
  [$stage findITerm X] connect $net
  $stage setOrient R0
  $stage setLocation $x $y
  $stage setPlacementStatus PLACED
}

# A group's stage goes between the tap and the stage ahead of it, beside the tap, so that
# the feed keeps its TopMetal route.
proc eco_delay_before { tap cell name } {
  set block [ord::get_db_block]
  set inst [$block findInst $tap]
  set input [$inst findITerm A]
  set net [$input getNet]
  set stage [odb::dbInst_create $block [[ord::get_db] findMaster $cell] $name]
  set link [odb::dbNet_create $block ${name}_out]
  $link setSigType CLOCK
  $input disconnect
  [$stage findITerm A] connect $net
  [$stage findITerm X] connect $link
  $input connect $link
  lassign [$inst getLocation] x y
  $stage setOrient R0
  $stage setLocation [expr { $x - [to_dbu 8.0] }] $y
  $stage setPlacementStatus PLACED
}

set taps {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [regexp {^htree_tap_[A-Za-z0-9_]+$} $name] && ![regexp {_(delay[0-9]+|eco[0-9]+_[0-9]+)$} $name] } {
    dict set taps $name [tap_sinks $inst]
  }
}
# A fine stage adds about 0.19 ns ahead of a tap and a coarse one 0.71 ns at the slow
# corner. A branch stage after the start buffer adds 0.094 ns at the slow corner and
# 0.042 ns at the fast one, so a branch takes one only when it trails the latest branch by
# over half of that, which keeps the taps within one stage, or when all four trail the
# target by a whole stage, which they then take together.
set half_step 0.1
set coarse_step 0.7
set branch_step 0.094
set stages 0
for {set round 0} {$round < 30} {incr round} {
  set means [dict map {tap sinks} $taps { mean_of $sinks }]
  set heads {}
  foreach index {0 1 2 3} {
    lappend heads [expr { [latest u_head$index/clk] + $head_insertion }]
  }
  # The target is the latest before any stage, so that an item that overshoots by less
  # than half a stage does not pull the others after it.
  if { $round == 0 } {
    set target [tcl::mathfunc::max {*}$heads {*}[dict values $means]]
  }
  puts [format "Clock ECO round %d: target %.3f ns, partitions %s, groups %s" $round $target \
    [join [lmap head $heads { format %.3f $head }] " "] \
    [join [lmap {tap mean} $means { format "%s %.3f" [regsub htree_tap_ $tap {}] $mean }] ", "]]
  set late 0
  dict for {tap mean} $means {
    set gap [expr { $target - $mean }]
    if { $gap > $half_step } {
      set cell [expr { $gap > $coarse_step - $half_step ? $::delay_coarse : $::delay_fine }]
      eco_delay_before $tap $cell ${tap}_eco$::env(ECO_ROUND)_$round
      incr late
    }
  }
  set latest_head [tcl::mathfunc::max {*}$heads]
  set all_late [expr { $target - $latest_head > $branch_step }]
  foreach index {0 1 2 3} {
    if { $all_late || $latest_head - [lindex $heads $index] > $branch_step / 2 } {
      lassign [[$block findInst htree_branch$index] getLocation] x y
      eco_delay_after htree_branch$index htree_branch${index}_eco$::env(ECO_ROUND)_$round \
        [expr { $x + [to_dbu 6.0] * ($round + 1) }] $spine_y
      incr late
    }
  }
  incr stages $late
  if { !$late } {
    break
  }
}
if { $round == 30 } {
  utl::error FLW 951 "clock ECO: groups and partitions still apart after 30 rounds"
}
puts "Clock ECO: $stages delay stages in $round rounds"

# RING GROUPS
# The ring node's groups, balanced on estimates in the clock stage, are brought within half
# a fine step of the latest of them again, by delay cells ahead of each group's hub.
set hubs {}
foreach inst [$block getInsts] {
  if { [regexp {^ring_regs_g[0-9]+_hub$} [$inst getName]] } {
    dict set hubs [$inst getName] [tap_sinks $inst]
  }
}
set ring_stages 0
for {set round 0} {$round < 20} {incr round} {
  set means [dict map {hub sinks} $hubs { mean_of $sinks }]
  if { $round == 0 } {
    set ring_target [tcl::mathfunc::max {*}[dict values $means]]
  }
  puts [format "Ring ECO round %d: target %.3f ns, groups %s" $round $ring_target \
    [join [lmap {hub mean} $means { format "%s %.3f" [regsub {^ring_regs_(g[0-9]+)_hub$} $hub {\1}] $mean }] ", "]]
  set late 0
  dict for {hub mean} $means {
    set gap [expr { $ring_target - $mean }]
    if { $gap > $half_step } {
      set cell [expr { $gap > $coarse_step - $half_step ? $::delay_coarse : $::delay_fine }]
      eco_delay_before $hub $cell ${hub}_eco$::env(ECO_ROUND)_$round
      incr late
    }
  }
  incr ring_stages $late
  if { !$late } {
    break
  }
}
puts "Clock ECO: $ring_stages delay stages on the ring groups in $round rounds"
