# FAR CLOCK SINKS
# Sourced by cts.tcl after ring_tree.tcl, whose procedures it uses. The tree builder put
# some of the top's clock buffers on branch points over a partition, and legalization moved
# them into a channel up to 1.5 mm from their flops: on top-route-8's first round the link
# FIFO 3 leaves at (2653, 533) and (2653, 896) drove flops in the south band and the east
# spine, and an aligner leaf at (1450, 1380) flops 740 um away, with up to 233 ps of clock
# slew at typical against 150 (19 pins, run top-probe-1).
# Here every flop or gate clock pin farther than 300 um from the tree buffer that drives it
# is moved to a buffer of its own group: the far pins are split at every gap of over 300 um,
# and each group gets sg13g2_buf_16 repeaters every 400 um or less from the driver, along
# the path that leaf_route picks, and sg13g2_buf_8 leaves of at most 8 pins at their own centers. In the clock stage of
# top-route-12, 57 pins below 16 tree buffers were far.

proc leaf_blocked { x y boxes } {
  foreach box $boxes {
    if { $x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax] } {
      return 1
    }
  }
  return 0
}

# Points at even steps along a path of corners, one point every 400 um or less.
proc leaf_points { corners } {
  set length 0
  foreach a [lrange $corners 0 end-1] b [lrange $corners 1 end] {
    set length [expr { $length + abs([lindex $b 0] - [lindex $a 0]) + abs([lindex $b 1] - [lindex $a 1]) }]
  }
  set count [expr { max(0, int(ceil(double($length) / [to_dbu 400.0])) - 1) }]
  set points {}
  for {set k 1} {$k <= $count} {incr k} {
    set along [expr { $length * $k / ($count + 1) }]
    foreach a [lrange $corners 0 end-1] b [lrange $corners 1 end] {
      lassign $a x0 y0
      lassign $b x1 y1
      set run [expr { abs($x1 - $x0) + abs($y1 - $y0) }]
      if { $along <= $run } {
        set x [expr { $x0 + ($x1 > $x0 ? 1 : ($x1 < $x0 ? -1 : 0)) * min($along, abs($x1 - $x0)) }]
        set y [expr { $y0 + ($y1 > $y0 ? 1 : ($y1 < $y0 ? -1 : 0)) * max(0, $along - abs($x1 - $x0)) }]
        lappend points [list $x $y]
        break
      }
      set along [expr { $along - $run }]
    }
  }
  return [list $length $points]
}

# The path from (x0, y0) to (x1, y1) whose repeaters and corners fall least often on a
# partition or an SRAM, then the shortest: an L either way, or down a channel or the west
# margin, where the H-tree's columns run, for a sink on the other side of a row of heads.
# Returns the count of blocked points and the repeaters' points.
proc leaf_route { x0 y0 x1 y1 boxes } {
  set paths [list [list [list $x0 $y0] [list $x1 $y0] [list $x1 $y1]] \
    [list [list $x0 $y0] [list $x0 $y1] [list $x1 $y1]]]
  dict for {index branch} [dict get [htree_plan] branches] {
    set column [dict get $branch column_x]
    lappend paths [list [list $x0 $y0] [list $column $y0] [list $column $y1] [list $x1 $y1]]
  }
  set best ""
  foreach corners $paths {
    lassign [leaf_points $corners] length points
    set blocked 0
    foreach point [concat $points [lrange $corners 1 end-1]] {
      incr blocked [leaf_blocked {*}$point $boxes]
    }
    if { $best eq "" || $blocked < [lindex $best 0] || \
      ($blocked == [lindex $best 0] && $length < [lindex $best 1]) } {
      set best [list $blocked $length $points]
    }
  }
  return [list [lindex $best 0] [lindex $best 2]]
}

# Every partition's ring_clk pin gets repeaters from its tree buffer every 400 um or less and
# a last buffer just outside the pin, and so does every H-tree tap farther than 300 um from
# the tree buffer that drives it. These chains stay sg13g2_buf_16: the ring links' hold
# budgets count on the top driving the partitions' ring_clk pins harder than the partition's
# own timing assumes, by 0.07 ns at the slow corner, and sg13g2_buf_4 took that away. In top-route-12 one leaf on the spine drove the taps of
# link FIFOs 2 and 3 in the south band, 1.5 and 2.5 mm away: the link 2 tap's input took
# 0.96 ns at the slow corner and 0.59 at the fast, so that those FIFOs' flops fell from the
# budgets' reference arrival by different amounts at the two corners, and hd2_ready missed
# hold at the fast corner by 30 ps (run top-probe-6). In top-full-3 head 2's ring pin hung on a wire 1.8 mm
# from its tree buffer, with 1.5 ns of slew, and head 2's ring flops arrived about 1 ns after
# the top's (ring_clk skew 1.218 ns at the slow corner). With these chains added in the ECO
# the skew fell to 0.510 ns (top-route-11).
proc leaf_pin_chain { driver net iterm boxes } {
  lassign [box_center [$iterm getBBox]] px py
  if { [[[$iterm getInst] getMaster] isBlock] } {
    lassign [box_center [[$iterm getInst] getBBox]] cx cy
    set out [expr { $px < $cx ? -1 : 1 }]
    set px [expr { $px + $out * [to_dbu 10.0] }]
  }
  lassign [box_center [$driver getBBox]] dx dy
  set best [leaf_route $dx $dy $px $py $boxes]
  $iterm disconnect
  set name [$driver getName]_pin_[[$iterm getInst] getName]
  set from $net
  set k 0
  foreach point [lindex $best 1] {
    set repeater [ring_new_buffer ${name}_r$k $::htree_buffer {*}$point]
    [$repeater findITerm A] connect $from
    set from [ring_output $repeater]
    incr k
  }
  set last [ring_new_buffer ${name}_end $::htree_buffer $px $py]
  [$last findITerm A] connect $from
  $iterm connect [ring_output $last]
  puts [format "Far leaves: %s, pin at (%.0f, %.0f), %d repeaters (%d on a macro)" \
    $name [expr { $px / 1000.0 }] [expr { $py / 1000.0 }] $k [lindex $best 0]]
  return [expr { $k + 1 }]
}

proc leaf_repair {} {
  set block [ord::get_db_block]
  set boxes {}
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] isBlock] } {
      lappend boxes [$inst getBBox]
    }
  }
  set limit [to_dbu 300.0]
  set repaired_nets 0
  set moved 0
  set new_buffers 0
  set drivers {}
  foreach inst [$block getInsts] {
    if { [string match clkbuf_* [$inst getName]] && [string match sg13g2_buf_* [[$inst getMaster] getName]] } {
      lappend drivers $inst
    }
  }
  foreach driver $drivers {
    set net [ring_output $driver]
    if { $net eq "NULL" } {
      continue
    }
    lassign [box_center [$driver getBBox]] dx dy
    set far {}
    set far_pins {}
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if { [$master isBlock] } {
        if { [[$iterm getMTerm] getName] eq "ring_clk" } {
          lappend far_pins $iterm
        }
        continue
      }
      if { [string match htree_tap_* [$inst getName]] } {
        lassign [box_center [$iterm getBBox]] x y
        if { abs($x - $dx) + abs($y - $dy) > $limit } {
          lappend far_pins $iterm
        }
        continue
      }
      if { [string match sg13g2_buf_* [$master getName]] || [string match sg13g2_antenna* [$master getName]] } {
        continue
      }
      lassign [box_center [$inst getBBox]] x y
      if { abs($x - $dx) + abs($y - $dy) > $limit } {
        lappend far $iterm
      }
    }
    foreach iterm $far_pins {
      incr new_buffers [leaf_pin_chain $driver $net $iterm $boxes]
      incr moved
    }
    if { ![llength $far] } {
      continue
    }
    incr repaired_nets
    set group_index 0
    foreach group [ring_groups $far] {
      lassign [ring_center $group] gx gy
      set best [leaf_route $dx $dy $gx $gy $boxes]
      foreach iterm $group {
        $iterm disconnect
      }
      set from $net
      set name [$driver getName]_far$group_index
      set k 0
      foreach point [lindex $best 1] {
        set repeater [ring_new_buffer ${name}_r$k $::htree_buffer {*}$point]
        [$repeater findITerm A] connect $from
        set from [ring_output $repeater]
        incr k
        incr new_buffers
      }
      set j 0
      foreach leaf_sinks [ring_leaves $group] {
        lassign [ring_center $leaf_sinks] lx ly
        set leaf [ring_new_buffer ${name}_l$j sg13g2_buf_8 $lx $ly]
        [$leaf findITerm A] connect $from
        foreach iterm $leaf_sinks {
          $iterm connect [ring_output $leaf]
        }
        incr j
        incr new_buffers
      }
      if { $j > 8 } {
        utl::error FLW 965 "far leaves: $name needs $j leaves, over 8"
      }
      puts [format "Far leaves: %s, %d far pins around (%.0f, %.0f), %d repeaters (%d on a macro), %d leaves" \
        $name [llength $group] [expr { $gx / 1000.0 }] [expr { $gy / 1000.0 }] $k [lindex $best 0] $j]
      incr moved [llength $group]
      incr group_index
    }
  }
  puts "Far leaves: $moved far clock pins, partition ring pins and far taps included, moved to $new_buffers new buffers"
}

leaf_repair
