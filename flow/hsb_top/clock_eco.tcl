# CLOCK BALANCE ON THE EXTRACTION
# Sourced by the ECO script (ECO_CLOCK_TCL) and the final fix stage with sign-off's
# extraction of the routed top loaded at both corners, before any repair. The tree stage
# balanced the top's groups and the partition branches on estimates, which missed sign-off's
# extraction of top-full-1 by up to 0.77 ns a group and left the four partition pins 114 ps
# apart. Here the partition branches take stages after their start buffers, chosen once for
# the smallest tap spread at both corners, and each group's mean arrival at its flops is then
# brought within half a step of the target by delay cells just ahead of its tap. The
# partition's arrival is its pin's plus the partition's own mean flop insertion
# (ECO_HEAD_INSERTION, from its routed views). Delays only ever grow here.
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

# The arrival of clk at a pin at one corner, the latest over its paths.
proc corner_arrival { pin corner } {
  set latest ""
  get_property [get_pins $pin] arrival_max_rise
  foreach vertex [[get_pins $pin] vertices] {
    set paths [$vertex path_iterator rise max]
    while { [$paths has_next] } {
      set path [$paths next]
      if { [lindex [$path tag] 1] ne $corner } {
        continue
      }
      set time [sta::time_sta_ui [$path arrival]]
      if { $latest eq "" || $time > $latest } {
        set latest $time
      }
    }
    $paths finish
  }
  if { $latest eq "" } {
    utl::error FLW 953 "clock ECO: no $corner arrival at $pin"
  }
  return $latest
}

# The new stage takes the driver's output pin, and the driver drives the stage alone, so
# that the loads keep their net and its wires.
proc eco_delay_after { driver master name x y } {
  set block [ord::get_db_block]
  set inst [$block findInst $driver]
  set output [$inst findITerm X]
  set net [$output getNet]
  set stage [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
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

# The stages between a branch's start buffer and its corner buffer.
proc branch_stages { index } {
  set block [ord::get_db_block]
  set stages 0
  set inst [$block findInst htree_branch$index]
  while { 1 } {
    set loads {}
    foreach iterm [[[$inst findITerm X] getNet] getITerms] {
      if { [$iterm isInputSignal] } {
        lappend loads [$iterm getInst]
      }
    }
    if { [llength $loads] != 1 || [[lindex $loads 0] getName] eq "htree_corner$index" } {
      return $stages
    }
    set inst [lindex $loads 0]
    incr stages
  }
}

set taps {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [regexp {^htree_tap_[A-Za-z0-9_]+$} $name] && ![regexp {_(delay[0-9]+|eco[0-9a-z]+_[0-9]+)$} $name] } {
    dict set taps $name [tap_sinks $inst]
  }
}
set means [dict map {tap sinks} $taps { mean_of $sinks }]
set heads {}
set fast_heads {}
foreach index {0 1 2 3} {
  lappend heads [expr { [corner_arrival u_head$index/clk slow] + $head_insertion }]
  lappend fast_heads [corner_arrival u_head$index/clk fast]
}
# The target is the latest item before any stage: delays only ever grow here.
set target [tcl::mathfunc::max {*}$heads {*}[dict values $means]]

# PARTITION BRANCHES
# The four branches are delayed together, once, by stages chosen from this one timing of
# the extraction. A stage after the start buffer that takes over its wire leaves that wire
# without extraction, timed as if it had none (0.15 to 0.23 ns early a branch on repair-1's
# routed top), so the branches are not timed again to decide. The branches' wires do not
# track between the corners: on repair-1's ECO result the four pins were 129 ps apart at the
# slow corner and 66 ps at the fast one, in another order. So the stages are chosen for the
# smallest spread at the worse of both corners plus a tenth of the partitions' delay past
# the target, over every choice that leaves the partitions between 0.1 ns before the target
# and 0.3 ns after it, then for the fewest changes. A branch takes sg13g2_buf_16 stages
# after its start buffer, each 0.092 ns at the slow corner and 0.040 ns at the fast one,
# and then has its first or its first and third stage after the start buffer made an
# sg13g2_buf_4, each 0.054 and 0.019 ns more; such a stage drives an sg13g2_buf_16 and
# never the branch's wire. These steps were read off repair-1's ECO result, one change of
# each kind timed alone.
set branch_step {0.092 0.040}
set swap_step {0.054 0.019}
set choices {}
foreach index {0 1 2 3} {
  set chain [branch_stages $index]
  set options {}
  for {set big 0} {$big <= 12} {incr big} {
    for {set small 0} {$small <= 2} {incr small} {
      if { ($small >= 1 && $chain + $big < 2) || ($small >= 2 && $chain + $big < 4) } {
        continue
      }
      set slow [expr { [lindex $heads $index] + $big * [lindex $branch_step 0] + $small * [lindex $swap_step 0] }]
      set fast [expr { [lindex $fast_heads $index] + $big * [lindex $branch_step 1] + $small * [lindex $swap_step 1] }]
      if { $slow >= $target - 0.1 && $slow <= $target + 0.3 } {
        lappend options [list $big $small $slow $fast]
      }
    }
  }
  if { ![llength $options] } {
    utl::error FLW 954 "clock ECO: branch $index has no choice of stages near the target"
  }
  lappend choices $options
}
proc spread { values } {
  return [expr { [tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values] }]
}
set best ""
foreach a [lindex $choices 0] {
  foreach b [lindex $choices 1] {
    foreach c [lindex $choices 2] {
      foreach d [lindex $choices 3] {
        set picked [list $a $b $c $d]
        set slow [lmap item $picked { lindex $item 2 }]
        set fast [lmap item $picked { lindex $item 3 }]
        set middle [expr { ([tcl::mathfunc::max {*}$slow] + [tcl::mathfunc::min {*}$slow]) / 2.0 }]
        set cost [expr { round(1e4 * (max([spread $slow], [spread $fast]) + 0.1 * ($middle - $target))) }]
        set changes [::tcl::mathop::+ {*}[lmap item $picked { expr { [lindex $item 0] + [lindex $item 1] } }]]
        if { $best eq "" || $cost < [lindex $best 0] || ($cost == [lindex $best 0] && $changes < [lindex $best 1]) } {
          set best [list $cost $changes $picked]
        }
      }
    }
  }
}
set picked [lindex $best 2]
puts [format "Clock ECO: target %.3f ns, partitions %s (slow, with insertion), %s (fast, at the pins)" $target \
  [join [lmap head $heads { format %.3f $head }] " "] [join [lmap head $fast_heads { format %.3f $head }] " "]]
set stages 0
set swaps 0
foreach index {0 1 2 3} item $picked {
  lassign $item big small slow fast
  puts [format "Clock ECO: branch %d takes %d sg13g2_buf_16 stages and %d sg13g2_buf_4, to %.3f ns slow and %.3f ns fast" \
    $index $big $small $slow $fast]
  lassign [[$block findInst htree_branch$index] getLocation] x y
  set position [branch_stages $index]
  for {set count 0} {$count < $big} {incr count} {
    incr position
    eco_delay_after htree_branch$index $::htree_buffer htree_branch${index}_eco$::env(ECO_ROUND)_$count \
      [expr { $x + [to_dbu 6.0] * $position }] $spine_y
  }
  incr stages $big
  incr swaps $small
  set inst [$block findInst htree_branch$index]
  for {set position 1} {$position <= 2 * $small - 1} {incr position} {
    foreach iterm [[[$inst findITerm X] getNet] getITerms] {
      if { [$iterm isInputSignal] } {
        set inst [$iterm getInst]
      }
    }
    if { $position % 2 } {
      $inst swapMaster [[ord::get_db] findMaster sg13g2_buf_4]
    }
  }
}
set partitions_slow [lmap item $picked { lindex $item 2 }]
puts [format "Clock ECO: %d branch stages added and %d made sg13g2_buf_4, partitions %.0f ps apart at the slow corner and %.0f ps at the fast one as chosen" \
  $stages $swaps [expr { 1000.0 * [spread $partitions_slow] }] [expr { 1000.0 * [spread [lmap item $picked { lindex $item 3 }]] }]]

# TOP GROUPS
# Each group's mean arrival at its flops is brought within half a fine step of the later of
# the target and the partitions' mean, by delay cells just ahead of its tap. A fine stage
# adds about 0.19 ns ahead of a tap and a coarse one 0.71 ns at the slow corner. The stage
# sits on the short net from the entry stage, so its timing here holds.
set half_step 0.1
set coarse_step 0.7
set group_target [expr { max($target, [::tcl::mathop::+ {*}$partitions_slow] / 4.0) }]
for {set round 0} {$round < 30} {incr round} {
  set means [dict map {tap sinks} $taps { mean_of $sinks }]
  puts [format "Clock ECO round %d: target %.3f ns, groups %s" $round $group_target \
    [join [lmap {tap mean} $means { format "%s %.3f" [regsub htree_tap_ $tap {}] $mean }] ", "]]
  set late 0
  dict for {tap mean} $means {
    set gap [expr { $group_target - $mean }]
    if { $gap > $half_step } {
      set cell [expr { $gap > $coarse_step - $half_step ? $::delay_coarse : $::delay_fine }]
      eco_delay_before $tap $cell ${tap}_eco$::env(ECO_ROUND)_$round
      incr late
    }
  }
  incr stages $late
  if { !$late } {
    break
  }
}
if { $round == 30 } {
  utl::error FLW 951 "clock ECO: groups still apart after 30 rounds"
}
puts "Clock ECO: $stages delay stages, groups in $round rounds"
set timed_slow {}
set timed_fast {}
foreach index {0 1 2 3} {
  lappend timed_slow [format %.3f [expr { [corner_arrival u_head$index/clk slow] + $head_insertion }]]
  lappend timed_fast [format %.3f [corner_arrival u_head$index/clk fast]]
}
puts "Clock ECO: partitions timed after the stages $timed_slow (slow), $timed_fast (fast); a branch whose wire a stage took over is timed without it"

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
