# The H-tree carries clk from the west pin along the spine to a branch point above head 2's
# column, where four branches of equal wire and buffers leave for the partitions' clock pins
# and a fifth starts the top's own tree. htree_guides.tcl draws the routes of the same nets again
# before detailed routing, from the positions that this script leaves.
source [file join [file dirname [info script]] htree_plan.tcl]

set block [ord::get_db_block]
set buffer_master [[ord::get_db] findMaster $::htree_buffer]

proc htree_buffer { name x y input_net {master ""} } {
  set block [ord::get_db_block]
  if { $master eq "" } {
    set master $::htree_buffer
  }
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set output_net [odb::dbNet_create $block "${name}_clk"]
  $output_net setSigType CLOCK
  [$inst findITerm A] connect $input_net
  [$inst findITerm X] connect $output_net
  htree_place $inst $x $y
  return $inst
}

# FENCES
# The fences served placement. The tree builder's buffers belong to none of them and would
# be kept out of the boxes around their own sinks, so the fences go before the tree.
foreach group [$block getGroups] {
  foreach inst [$group getInsts] {
    $group removeInst $inst
  }
  odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
  odb::dbRegion_destroy $region
}

# SINKS
# Everything on clk but the partitions moves to the top's own branch.
set clock_net [$block findNet clk]
set top_sinks {}
foreach iterm [$clock_net getITerms] {
  if { [[$iterm getInst] getMaster] != [[ord::get_db] findMaster hsb_head] } {
    lappend top_sinks $iterm
  }
}
foreach iterm $top_sinks {
  $iterm disconnect
}

# TRUNK
# Two buffers carry the pin to the branch point, the second halfway along the spine.
set plan [htree_plan]
set pin_x [dict get $plan pin_x]
set spine_y [dict get $plan spine_y]
set branch_x [dict get $plan branch_x]
set root [htree_buffer htree_root [expr { $pin_x + [to_dbu 12.0] }] $spine_y $clock_net]
set middle [htree_buffer htree_trunk [expr { ($pin_x + $branch_x) / 2 }] $spine_y \
  [[$root findITerm X] getNet]]
set branch_net [[$middle findITerm X] getNet]

# BRANCHES
# Each branch buffer stands where its distance to the partition pin makes every branch
# equally long, and its corner buffer sits in the spine above the branch's column.
dict for {index branch} [dict get $plan branches] {
  set start [htree_buffer htree_branch$index [dict get $branch start_x] $spine_y $branch_net]
  set corner [htree_buffer htree_corner$index [dict get $branch column_x] $spine_y \
    [[$start findITerm X] getNet]]
  set tap_net [[$corner findITerm X] getNet]
  [[$block findInst u_head$index] findITerm clk] connect $tap_net
  puts [format "H-tree branch %d: %.2f um in the spine, %.2f um down or up, %.2f um into the pin" \
    $index [expr { [dict get $branch spine] / 1000.0 }] [expr { [dict get $branch drop] / 1000.0 }] \
    [expr { [dict get $branch reach] / 1000.0 }]]
}

# TOP BRANCH
# The top's own flops hang on a fifth buffer at the branch point. Each group of sinks (a
# link FIFO, a broadcast stage, the aligner, the control region) gets a tap buffer at its
# center with the tree builder's tree below it, and the taps are fed over TopMetal like the
# partitions, from feed buffers in the spine above the H-tree's columns. A tree from the branch point to the taps on Metal2 to Metal5 took 1.8 to
# 2.3 ns with 65 repeaters, and the partitions' branches were delayed to meet it (release
# 1.1).
set top_start [htree_buffer htree_top [dict get $plan top_x] $spine_y $branch_net]
set top_net [[$top_start findITerm X] getNet]
# The clock gates of a group get a tap of their own: behind a gate and its tree, a group's
# gated flops came about 0.5 ns after its free ones (top-full-1, port skew 0.907 ns), and
# with two taps the delay stages set each apart.
set groups {}
set gate_groups {}
foreach iterm $top_sinks {
  set module [lindex [split [[$iterm getInst] getName] /] 0]
  if { $module in {u_sequencer u_regs u_node} } {
    set module control
  }
  set name [regsub {^u_} $module {}]
  if { [string match sg13g2_slgcp* [[[$iterm getInst] getMaster] getName]] } {
    set name ${name}_gates
    dict set gate_groups $name 1
  }
  dict lappend groups $name $iterm
}

proc sink_center { iterms } {
  set xs [lmap iterm $iterms { lindex [[$iterm getInst] getLocation] 0 }]
  set ys [lmap iterm $iterms { lindex [[$iterm getInst] getLocation] 1 }]
  return [list [expr { [tcl::mathop::+ {*}$xs] / [llength $xs] }] [expr { [tcl::mathop::+ {*}$ys] / [llength $ys] }]]
}

# A group of one or two flops, such as the reset synchronizer, joins the nearest group of
# flops. A group of gates stands however small.
dict for {name iterms} $groups {
  if { [llength $iterms] > 2 || [dict exists $gate_groups $name] } {
    continue
  }
  lassign [sink_center $iterms] x y
  set nearest ""
  set best 0
  dict for {other members} $groups {
    if { $other eq $name || [llength $members] <= 2 || [dict exists $gate_groups $other] } {
      continue
    }
    lassign [sink_center $members] other_x other_y
    set distance [expr { abs($other_x - $x) + abs($other_y - $y) }]
    if { $nearest eq "" || $distance < $best } {
      set nearest $other
      set best $distance
    }
  }
  dict lappend groups $nearest {*}$iterms
  dict unset groups $name
}

# GROUP FEEDS
# A tap's input comes from an entry stage beside it, so that delay stages can later go
# between the two without touching the feed's TopMetal route. Each column gets a feed
# buffer in the spine for the taps above it and one for those below, with at most 8 taps
# each. The feed buffers start as the H-tree's type; cts.tcl sizes them to their wires.
set feeds [dict create]
dict for {name iterms} $groups {
  lassign [sink_center $iterms] x y
  set key [list [feed_column $plan $x $y] [expr { $y > $spine_y ? "up" : "down" }]]
  dict lappend feeds $key [list $name $x $y $iterms]
}
dict for {key members} $feeds {
  if { [llength $members] > 8 } {
    utl::error FLW 954 "feed [join $key] has [llength $members] taps, more than 8"
  }
}
if { [dict size $feeds] > 8 } {
  utl::error FLW 952 "[dict size $feeds] group feeds, more than the fanout limit of the top branch"
}
set tap_nets {}
set feed_index 0
dict for {key members} $feeds {
  set column [lindex $key 0]
  set feed [htree_buffer htree_feed$feed_index $column $spine_y $top_net]
  set feed_net [[$feed findITerm X] getNet]
  foreach member $members {
    lassign $member name x y iterms
    set entry [htree_buffer htree_entry_$name [expr { $x - [to_dbu 12.0] }] $y $feed_net $::entry_cell]
    set tap [htree_buffer htree_tap_$name $x $y [[$entry findITerm X] getNet] $::tap_buffer]
    set tap_net [[$tap findITerm X] getNet]
    foreach iterm $iterms {
      $iterm connect $tap_net
    }
    lappend tap_nets [$tap_net getName]
    puts [format "H-tree tap %s: %d sinks, feed %d at x = %.1f um, %s" $name [llength $iterms] $feed_index \
      [expr { $column / 1000.0 }] [lindex $key 1]]
  }
  incr feed_index
}

# RING CLOCK
# The top node's ring flops and gates get a tap at their center, and the tree builder's
# ring_clk tree reaches it and the partitions' pins. As one die-wide tree, ring_clk had a
# leaf buffer 1.3 mm from the node's flops, with 1.0 ns of clock slew at them (top-full-1).
set ring_net [$block findNet ring_clk]
set ring_sinks {}
foreach iterm [$ring_net getITerms] {
  if { [$iterm isInputSignal] && [[$iterm getInst] getMaster] != [[ord::get_db] findMaster hsb_head] } {
    lappend ring_sinks $iterm
  }
}
foreach iterm $ring_sinks {
  $iterm disconnect
}
lassign [sink_center $ring_sinks] x y
set ring_tap [htree_buffer ring_tap $x $y $ring_net]
set ring_tap_net [[$ring_tap findITerm X] getNet]
foreach iterm $ring_sinks {
  $iterm connect $ring_tap_net
}
puts "Ring tap: [llength $ring_sinks] sinks"

# TREE BUILDER NETS
# Given these nets alone, the tree builder leaves the trunk and branches as they are. A
# gated clock net gets a tree only when it is named.
set tree_nets [list {*}$tap_nets ring_clk [$ring_tap_net getName]]
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] == "sg13g2_slgcp_1" } {
    lappend tree_nets [[[$inst findITerm GCLK] getNet] getName]
  }
}
# Clock net repair is left out, since it would buffer the trunk and branches unevenly. The
# tree's nets get no wider rule: with it on some 1,500 clock nets the global route of the
# top overflowed about 11,000 times after 25 rounds, against 1,617 for the placed top alone.
# The tree builder's wires are estimated as sign-off's extraction gave the top's tree nets
# (1.1 ohm/um and 0.16 fF/um, top-full-1).
set_wire_rc -clock -resistance 1.1e-3 -capacitance 1.6e-4
# Leaves and tree levels take sg13g2_buf_4 as in the partition, and cts.tcl then sizes
# the leaves to their loads.
set ::env(CTS_ARGS) [list -sink_clustering_enable -apply_ndr none -dont_use_dummy_load \
  -sink_clustering_size $::env(CTS_CLUSTER_SIZE) -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) \
  -distance_between_buffers $::env(CTS_BUF_DISTANCE) -buf_list $::env(CTS_BUF_LIST) \
  -sink_clustering_buffer sg13g2_buf_4 -tree_buf sg13g2_buf_4 -clk_nets [join $tree_nets " "]]
puts "H-tree: [llength $top_sinks] sinks on the top's branch, [llength $tree_nets] nets for the tree builder"
