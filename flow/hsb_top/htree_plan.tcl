set ::htree_buffer sg13g2_buf_16

# DELAY CELLS
# Driving the next stage's input, sg13g2_dlygate4sd3_1 gives 0.71 ns at the slow corner and
# 0.34 ns at the fast one for 3.7 uW, sg13g2_buf_1 0.19 and 0.09 ns for 1.0 uW, and
# sg13g2_buf_16 0.18 and 0.10 ns for 12.8 uW (internal power at 115 MHz on the slow
# corner's Liberty). So the delay cell takes the coarse steps and the small buffer the fine
# ones, and a group's entry stage is the shorter delay cell.
set ::delay_coarse sg13g2_dlygate4sd3_1
set ::delay_fine sg13g2_buf_1
set ::entry_cell sg13g2_dlygate4sd1_1
set ::tap_buffer sg13g2_buf_8

proc to_dbu { um } {
  return [expr { round($um * [[ord::get_db_tech] getDbUnitsPerMicron]) }]
}

proc box_center { box } {
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

# BRANCH GEOMETRY
# Each partition's clock pin is on its west edge at mid-height, so every branch comes down
# the channel or margin west of its partition: head 2 and head 3 through the channels
# between the heads, heads 0 and 1 through the west margin, as far from their edge as a
# channel's middle. The branch point sits midway between the outer columns, above head 2's
# column, and each branch runs along the spine, turns into its column and enters its pin.
proc htree_plan {} {
  set block [ord::get_db_block]
  foreach index {0 1 2 3} {
    set head($index) [$block findInst u_head$index]
    set head_box($index) [$head($index) getBBox]
    set tap($index) [box_center [[$head($index) findITerm clk] getBBox]]
  }
  set spine_y [expr { ([$head_box(1) yMax] + [$head_box(0) yMin]) / 2 }]
  set half_channel [expr { ([$head_box(2) xMin] - [$head_box(1) xMax]) / 2 }]
  foreach index {0 1 2 3} {
    set column($index) [expr { [$head_box($index) xMin] - $half_channel }]
  }
  set branch_x [expr { ($column(1) + $column(3)) / 2 }]

  # Every branch gets the length of the longest; a shorter one starts further from its
  # column.
  set longest 0
  foreach index {0 1 2 3} {
    lassign $tap($index) tap_x tap_y
    set drop($index) [expr { abs($tap_y - $spine_y) }]
    set reach($index) [expr { abs($tap_x - $column($index)) }]
    set length [expr { abs($branch_x - $column($index)) + $drop($index) + $reach($index) }]
    set longest [expr { max($longest, $length) }]
  }
  set branches [dict create]
  foreach index {0 1 2 3} {
    set spine [expr { $longest - $drop($index) - $reach($index) }]
    set side [expr { $branch_x < $column($index) ? -1 : 1 }]
    dict set branches $index [dict create \
      column_x $column($index) start_x [expr { $column($index) + $side * $spine }] \
      spine $spine drop $drop($index) reach $reach($index) \
      tap_x [lindex $tap($index) 0] tap_y [lindex $tap($index) 1]]
  }

  set clock_pin [lindex [[$block findBTerm clk] getBPins] 0]
  set pin_x [lindex [box_center [$clock_pin getBBox]] 0]
  return [dict create pin_x $pin_x spine_y $spine_y branch_x $branch_x \
    top_x [expr { $branch_x + [to_dbu 20.0] }] branches $branches]
}

# PLACEMENT
# A buffer goes on the free site nearest to its spot, searching rows outward from it, and
# stays there as FIRM.
proc htree_place { inst x y } {
  set block [ord::get_db_block]
  set master [$inst getMaster]
  set width [$master getWidth]
  set rows {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    if { $x < [$box xMin] || $x + $width > [$box xMax] } {
      continue
    }
    lappend rows [list [expr { abs([$box yMin] - $y) }] $row]
  }
  foreach entry [lsort -integer -index 0 $rows] {
    set row [lindex $entry 1]
    set box [$row getBBox]
    set site [[$row getSite] getWidth]
    set site_x [expr { [$box xMin] + round(($x - [$box xMin]) / double($site)) * $site }]
    set free 1
    foreach other [$block getInsts] {
      if { $other == $inst || ![[$other getMaster] isCore] } {
        continue
      }
      if { [$other getPlacementStatus] ni {FIRM LOCKED} } {
        continue
      }
      set other_box [$other getBBox]
      if { [$other_box yMin] == [$box yMin] && [$other_box xMin] < $site_x + $width && \
        [$other_box xMax] > $site_x } {
        set free 0
        break
      }
    }
    if { $free } {
      $inst setOrient [$row getOrient]
      $inst setLocation $site_x [$box yMin]
      $inst setPlacementStatus FIRM
      return
    }
  }
  error "no row for [$inst getName] at $x $y"
}

# The clock pins below a tap, through the tree's buffers and the clock gates.
proc tap_sinks { tap } {
  set sinks {}
  set nets [list [[$tap findITerm X] getNet]]
  while { [llength $nets] } {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if { $net eq "NULL" } {
      continue
    }
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if { [string match sg13g2_buf_* $master] || [string match sg13g2_inv_* $master] || \
        [string match sg13g2_dlygate* $master] } {
        set output [$inst findITerm X]
        if { $output eq "NULL" } {
          set output [$inst findITerm Y]
        }
        lappend nets [$output getNet]
      } elseif { [string match sg13g2_slgcp_* $master] } {
        lappend nets [[$inst findITerm GCLK] getNet]
      } else {
        lappend sinks "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  return $sinks
}

# GROUP FEEDS
# A group tap is fed from the spine over TopMetal: on TopMetal1 up or down one of the
# H-tree's columns, which run in the channels and the west margin, and across on TopMetal2
# at the tap's height. The column is the nearest one whose run from the spine to the tap's
# height crosses no partition. The column west of head 2 also serves the top's region above
# the spine, since head 0 ends west of it.
proc feed_column { plan x y } {
  set block [ord::get_db_block]
  set spine_y [dict get $plan spine_y]
  set low [expr { min($y, $spine_y) }]
  set high [expr { max($y, $spine_y) }]
  set best ""
  dict for {index branch} [dict get $plan branches] {
    set column [dict get $branch column_x]
    set crossed 0
    foreach head {0 1 2 3} {
      set box [[$block findInst u_head$head] getBBox]
      if { $column > [$box xMin] && $column < [$box xMax] && $high > [$box yMin] && $low < [$box yMax] } {
        set crossed 1
      }
    }
    if { !$crossed && ($best eq "" || abs($column - $x) < abs($best - $x)) } {
      set best $column
    }
  }
  if { $best eq "" } {
    utl::error FLW 953 "no column reaches a tap at ([expr { $x / 1000.0 }], [expr { $y / 1000.0 }])"
  }
  return $best
}

# Length of a feed from the spine at the column to the tap, for the driver's size.
proc feed_length { plan column x y } {
  return [expr { abs([dict get $plan spine_y] - $y) + abs($x - $column) }]
}
