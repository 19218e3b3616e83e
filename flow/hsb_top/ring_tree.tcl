# RING NODE CLOCK TREE, BUILT AGAIN
# Sourced by cts.tcl after the tree builder, before the delay balance and repair. The tree
# builder's subtree below the ring tap
# for the top's ring flops (the ring node's and the ring ports' registers) put its buffers on
# branch points over head 0 and legalization moved them into the spine and the west margin:
# in top-full-2 leaf buffers at (273, 1603) and (760, 1425) drove node flops at
# (1450..1630, 1980..2136), 1.3 mm away, with 1.1 ns of clock slew at the typical corner on
# 55 pins. Here that subtree is replaced by one of fixed shape:
#   ring tap -> root -> root delay -> for each group of flops: repeaters every 400 um or
#   less along the spine and then up or down to the group -> hub at the group's center ->
#   leaves of at most 8 flops at their own centers.
# The groups are the flops split at every gap of over 300 um in x or y, and a group gets as
# many repeaters as its distance needs, so the near groups come early; cts.tcl and the ECO
# put delay cells ahead of their hubs. The one delay stage at the root holds the top's ring
# flops inside the partitions' range of ring_clk arrivals (2.60 to 3.39 ns at the slow
# corner in top-full-2), whose spread the skew target counts.
# The new buffers stand where the plan puts them; the clock stage legalizes them.

set ring_block [ord::get_db_block]
set ring_db [ord::get_db]

proc ring_center { iterms } {
  set sx 0.0
  set sy 0.0
  foreach iterm $iterms {
    lassign [box_center [[$iterm getInst] getBBox]] x y
    set sx [expr { $sx + $x }]
    set sy [expr { $sy + $y }]
  }
  set n [llength $iterms]
  return [list [expr { round($sx / $n) }] [expr { round($sy / $n) }]]
}

proc ring_new_buffer { name master x y } {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set net [odb::dbNet_create $block ${name}_out]
  $net setSigType CLOCK
  [$inst findITerm X] connect $net
  $inst setOrient R0
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return $inst
}

proc ring_output { inst } {
  return [[$inst findITerm X] getNet]
}

# Splits at the widest gap of over 300 um along x or y, recursively; returns lists of iterms.
proc ring_groups { iterms } {
  set best_gap 0
  set best {}
  foreach axis {0 1} {
    set sorted [lsort -integer -index 0 [lmap iterm $iterms {
      list [lindex [box_center [[$iterm getInst] getBBox]] $axis] $iterm }]]
    for {set i 0} {$i < [llength $sorted] - 1} {incr i} {
      set gap [expr { [lindex $sorted [expr { $i + 1 }] 0] - [lindex $sorted $i 0] }]
      if { $gap > $best_gap } {
        set best_gap $gap
        set best [list [lmap entry [lrange $sorted 0 $i] { lindex $entry 1 }] \
          [lmap entry [lrange $sorted [expr { $i + 1 }] end] { lindex $entry 1 }]]
      }
    }
  }
  if { $best_gap <= [to_dbu 300.0] } {
    return [list $iterms]
  }
  return [concat [ring_groups [lindex $best 0]] [ring_groups [lindex $best 1]]]
}

# Splits at the median along the longer side until each part has at most 8 iterms.
proc ring_leaves { iterms } {
  if { [llength $iterms] <= 8 } {
    return [list $iterms]
  }
  set xs [lmap iterm $iterms { lindex [box_center [[$iterm getInst] getBBox]] 0 }]
  set ys [lmap iterm $iterms { lindex [box_center [[$iterm getInst] getBBox]] 1 }]
  set axis [expr { [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= \
    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1 }]
  set sorted [lmap entry [lsort -integer -index 0 [lmap iterm $iterms {
    list [lindex [box_center [[$iterm getInst] getBBox]] $axis] $iterm }]] { lindex $entry 1 }]
  set half [expr { [llength $sorted] / 2 }]
  return [concat [ring_leaves [lrange $sorted 0 [expr { $half - 1 }]]] \
    [ring_leaves [lrange $sorted $half end]]]
}

proc ring_rebuild {} {
  set block [ord::get_db_block]
  if { [$block findInst ring_regs_root] ne "NULL" } {
    puts "Ring tree: the ring flops' tree was built before"
    return
  }
  set tap [$block findInst ring_tap]
  if { $tap eq "NULL" } {
    utl::error FLW 961 "ring tree: no ring_tap"
  }
  set tap_net [ring_output $tap]
  set old_root ""
  foreach iterm [$tap_net getITerms] {
    if { [$iterm isInputSignal] && [string match clkbuf_*regs* [[$iterm getInst] getName]] } {
      set old_root [$iterm getInst]
    }
  }
  if { $old_root eq "" } {
    utl::error FLW 962 "ring tree: the ring tap drives no register subtree"
  }

  # The old subtree: its buffers, the diodes on its nets and the flop clock pins below it.
  set buffers {}
  set diodes {}
  set sinks {}
  set nets [list [ring_output $old_root]]
  lappend buffers $old_root
  while { [llength $nets] } {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if { [string match sg13g2_buf_* $master] } {
        lappend buffers $inst
        lappend nets [ring_output $inst]
      } elseif { [string match sg13g2_antenna* $master] } {
        lappend diodes $inst
      } elseif { [string match sg13g2_slgcp_* $master] || [string match sg13g2_inv_* $master] } {
        utl::error FLW 963 "ring tree: [$inst getName] ($master) below the register subtree"
      } else {
        lappend sinks $iterm
      }
    }
  }
  set old_nets {}
  foreach inst $buffers {
    lappend old_nets [ring_output $inst]
  }
  foreach inst $diodes {
    odb::dbInst_destroy $inst
  }
  foreach iterm $sinks {
    $iterm disconnect
  }
  foreach inst $buffers {
    odb::dbInst_destroy $inst
  }
  foreach net $old_nets {
    odb::dbNet_destroy $net
  }

  # The new tree.
  set plan [htree_plan]
  set spine_y [dict get $plan spine_y]
  lassign [$tap getLocation] tap_x tap_y
  set root [ring_new_buffer ring_regs_root $::htree_buffer [expr { $tap_x + [to_dbu 8.0] }] $tap_y]
  [$root findITerm A] connect $tap_net
  set delay [ring_new_buffer ring_regs_root_delay $::htree_buffer [expr { $tap_x + [to_dbu 16.0] }] $tap_y]
  [$delay findITerm A] connect [ring_output $root]
  set from_net [ring_output $delay]
  set step [to_dbu 400.0]
  set group_index 0
  set leaf_count 0
  set repeater_count 0
  foreach group [ring_groups $sinks] {
    lassign [ring_center $group] hub_x hub_y
    # Along the spine from the tap to the group's x, then straight to the group.
    set length [expr { abs($hub_x - $tap_x) + abs($hub_y - $spine_y) }]
    set count [expr { max(0, int(ceil(double($length) / $step)) - 1) }]
    set net $from_net
    for {set k 1} {$k <= $count} {incr k} {
      set along [expr { $length * $k / ($count + 1) }]
      set run [expr { abs($hub_x - $tap_x) }]
      if { $along <= $run } {
        set x [expr { $tap_x + ($hub_x > $tap_x ? 1 : -1) * $along }]
        set y $spine_y
      } else {
        set x $hub_x
        set y [expr { $spine_y + ($hub_y > $spine_y ? 1 : -1) * ($along - $run) }]
      }
      set repeater [ring_new_buffer ring_regs_g${group_index}_r$k $::htree_buffer $x $y]
      [$repeater findITerm A] connect $net
      set net [ring_output $repeater]
      incr repeater_count
    }
    set hub [ring_new_buffer ring_regs_g${group_index}_hub $::htree_buffer $hub_x $hub_y]
    [$hub findITerm A] connect $net
    set leaf_index 0
    set leaves [ring_leaves $group]
    if { [llength $leaves] > 8 } {
      utl::error FLW 964 "ring tree: group $group_index needs [llength $leaves] leaves, over 8"
    }
    foreach leaf_sinks $leaves {
      lassign [ring_center $leaf_sinks] leaf_x leaf_y
      set leaf [ring_new_buffer ring_regs_g${group_index}_l$leaf_index sg13g2_buf_8 $leaf_x $leaf_y]
      [$leaf findITerm A] connect [ring_output $hub]
      foreach iterm $leaf_sinks {
        $iterm connect [ring_output $leaf]
      }
      incr leaf_index
      incr leaf_count
    }
    puts [format "Ring tree: group %d, %d flops around (%.0f, %.0f), %d repeaters, %d leaves" \
      $group_index [llength $group] [expr { $hub_x / 1000.0 }] [expr { $hub_y / 1000.0 }] $count \
      [llength $leaves]]
    incr group_index
  }
  puts "Ring tree: [llength $buffers] buffers and [llength $diodes] diodes removed, [llength $sinks]\
    flops on $group_index groups, $repeater_count repeaters, $leaf_count leaves"
}

ring_rebuild
