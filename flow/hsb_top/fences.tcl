source [file join [file dirname [info script]] geometry.tcl]

# The global placer counts every fixed cell of the die against each region and
# diverges (GPL-0304), so fences are made after it. Each fenced module is moved
# into its box, and the detailed placer then legalizes it inside the
# region. The regions are inclusive, so that other cells may stay where the
# global placer put them.
set block [ord::get_db_block]

proc pin_center { inst pattern } {
  set xs {}
  set ys {}
  foreach iterm [$inst getITerms] {
    if { [string match $pattern [[$iterm getMTerm] getName]] } {
      lassign [$iterm getAvgXY] found x y
      lappend xs $x
      lappend ys $y
    }
  }
  set scale [expr { 1.0 / [[ord::get_db_tech] getDbUnitsPerMicron] }]
  return [list [expr { [tcl::mathop::+ {*}$xs] * $scale / [llength $xs] }] \
    [expr { [tcl::mathop::+ {*}$ys] * $scale / [llength $ys] }]]
}

# A box shrinks to whole sites and rows, so that no legal cell pokes out of it.
proc snap_box { box } {
  lassign $box left bottom right top
  return [list [to_dbu [expr { ceil($left / 0.48) * 0.48 }]] [to_dbu [expr { ceil($bottom / 3.78) * 3.78 }]] \
    [to_dbu [expr { floor($right / 0.48) * 0.48 }]] [to_dbu [expr { floor($top / 3.78) * 3.78 }]]]
}

proc fence_members { prefix } {
  set members {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { [string match "${prefix}/*" [$inst getName]] && ![[$inst getMaster] isBlock] } {
      lappend members $inst
    }
  }
  if { $members == {} } {
    utl::error FLW 944 "no instance under $prefix to fence"
  }
  return $members
}

proc fence_region { name members box } {
  set block [ord::get_db_block]
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region {*}[snap_box $box]
  set group [odb::dbGroup_create $region $name]
  foreach inst $members {
    $group addInst $inst
  }
  utl::info FLW 945 "fence $name: [llength $members] instances"
}

# The module keeps its shape where it fits and is squeezed only along an axis
# where it does not, so that its nets stay as short as the global placer left them.
proc squeeze { members box } {
  lassign [snap_box $box] x1 y1 x2 y2
  set xs [lmap inst $members { lindex [$inst getLocation] 0 }]
  set ys [lmap inst $members { lindex [$inst getLocation] 1 }]
  set moves {}
  foreach values [list $xs $ys] low [list $x1 $y1] high [list $x2 $y2] margin {10.0 4.0} {
    set first [tcl::mathfunc::min {*}$values]
    set span [expr { max([tcl::mathfunc::max {*}$values] - $first, 1) }]
    set room [expr { $high - $low - [to_dbu $margin] }]
    set scale [expr { min(1.0, double($room) / $span) }]
    set start [expr { min(max($first, $low), $low + $room - $span * $scale) }]
    lappend moves [lmap value $values { expr { round($start + ($value - $first) * $scale) } }]
  }
  foreach inst $members x [lindex $moves 0] y [lindex $moves 1] {
    $inst setLocation $x $y
  }
}

proc fence { name prefix box } {
  set members [fence_members $prefix]
  fence_region $name $members $box
  squeeze $members $box
}

set heads {}
foreach inst [$block getInsts] {
  if { [regexp {^u_head([0-3])$} [$inst getName] -> index] } {
    dict set heads $index $inst
  }
}

# LINK FIFOS
# Each link FIFO is packed into a block of rows beside its south pins, at the density
# below. Scaled as a whole, head 0's FIFO kept the slant that its pull towards head 0 gave
# it and legalized into a triangle, so the cells are dealt out afresh: in columns by their
# global x, and within a column by their global y. The block keeps the global placer's
# order and no more of its shape.
set pack_density 0.6

proc cell_area { insts } {
  set area 0.0
  foreach inst $insts {
    set master [$inst getMaster]
    set area [expr { $area + [$master getWidth] * [$master getHeight] }]
  }
  set scale [[ord::get_db_tech] getDbUnitsPerMicron]
  return [expr { $area / $scale / $scale }]
}

proc pack { members box } {
  lassign [snap_box $box] x1 y1 x2 y2
  set count [llength $members]
  set columns [expr { max(1, round(sqrt($count * double($x2 - $x1) / ($y2 - $y1)))) }]
  set per_column [expr { int(ceil(double($count) / $columns)) }]
  set pitch_x [expr { double($x2 - $x1) / $columns }]
  set by_x [lsort -integer -index 1 [lmap inst $members { list $inst {*}[$inst getLocation] }]]
  for { set column 0 } { $column < $columns } { incr column } {
    set slice [lrange $by_x [expr { $column * $per_column }] [expr { ($column + 1) * $per_column - 1 }]]
    set pitch_y [expr { double($y2 - $y1) / max(1, [llength $slice]) }]
    set slot 0
    foreach entry [lsort -integer -index 2 $slice] {
      set inst [lindex $entry 0]
      set x [expr { round($x1 + ($column + 0.5) * $pitch_x - [[$inst getMaster] getWidth] / 2.0) }]
      set y [expr { round($y1 + $slot * $pitch_y) }]
      $inst setLocation $x $y
      incr slot
    }
  }
}

proc link_pins_center { index } {
  set xs {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if { [regexp "^hd${index}_" [$bterm getName]] } {
      lassign [$bterm getFirstPinLocation] found x y
      lappend xs $x
    }
  }
  set scale [[ord::get_db_tech] getDbUnitsPerMicron]
  return [expr { [tcl::mathop::+ {*}$xs] / double([llength $xs]) / $scale }]
}

# Head 0's pins leave the die at the foot of the west margin, so its FIFO fills the margin's
# width there and takes the height that it needs. The others lie in the south band, as
# wide as they need, centered on their pins.
set band_top [expr { $south_row - $head_halo }]
foreach index {0 1 2 3} {
  set members [fence_members u_link$index]
  set area [expr { [cell_area $members] / $pack_density }]
  if { $index == 0 } {
    set right [expr { $west_margin - $head_halo }]
    set top [expr { $core_y + ceil($area / ($right - $core_x) / $row_height) * $row_height }]
    set box [list $core_x $core_y $right $top]
  } else {
    set center [link_pins_center $index]
    set half [expr { $area / ($band_top - $core_y) / 2 }]
    set box [list [expr { $center - $half }] $core_y [expr { $center + $half }] $band_top]
  }
  fence_region link_fifo$index $members $box
  pack $members $box
  utl::info FLW 946 [format "link FIFO %d: %d instances in %.1f x %.1f um" $index [llength $members] \
    [expr { [lindex $box 2] - [lindex $box 0] }] [expr { [lindex $box 3] - [lindex $box 1] }]]
}

# BROADCAST STAGES
# Each head's last broadcast stage sits beside its beat pins, at the head's
# north-east corner: in the top's region for head 0 and in the spine for the
# others.
set stage_box 300.0
lassign [pin_center [dict get $heads 0] in_data*] pin_x pin_y
set region_west [expr { [[[dict get $heads 0] getBBox] xMax] / double($dbu) + $head_halo }]
fence broadcast0 u_broadcast0 [list \
  $region_west [expr { $pin_y - $stage_box / 2 }] \
  [expr { $region_west + $stage_box / 2 }] [expr { min($pin_y + $stage_box / 2, $die_height - $core_y) }]]
foreach index {1 2 3} {
  lassign [pin_center [dict get $heads $index] in_data*] pin_x pin_y
  fence broadcast$index u_broadcast$index [list \
    [expr { $pin_x - $stage_box }] [expr { $spine_bottom + $head_halo }] \
    [expr { min($pin_x + $stage_box / 2, $die_width - $core_x) }] [expr { $half_height - $core_y }]]
}

# INPUT ALIGNER
# The aligner is packed into a square at the inner corner, between the two rows of
# rasterizer pins and north of the spine. Left free, it was spread along the spine, and the
# detailed placer pushed it out of the broadcast and control regions into two wedges beside
# the corner at full density, where the beat bus and the row broadcast overflowed.
set members [fence_members u_aligner]
set side [expr { sqrt([cell_area $members] / $pack_density) }]
set aligner_east [expr { $half_width - $core_x }]
set aligner_box [list [expr { $aligner_east - $side }] [expr { $half_height + $core_y }] \
  $aligner_east [expr { $half_height + $core_y + $side }]]
fence_region aligner $members $aligner_box
pack $members $aligner_box
utl::info FLW 947 [format "aligner: %d instances in %.1f um square" [llength $members] $side]

# SEQUENCER, REGISTERS AND RING NODE
# Head 0's row pins on its north edge and the seed SRAM in the corner pull these into the
# north margin above head 0, and their wires to the spine then cross head 0, where no
# vertical layer is free. They are held in the top's region between head 0 and the
# aligner, below the broadcast stage's box and in one region, since the detailed placer
# cannot serve overlapping regions.
lassign [pin_center [dict get $heads 0] in_data*] pin_x pin_y
set region_box [list $region_west [expr { $half_height + $core_y }] \
  [lindex $aligner_box 0] [expr { $pin_y - $stage_box / 2 }]]
set control {}
foreach prefix {u_sequencer u_regs u_node} {
  set members [fence_members $prefix]
  squeeze $members $region_box
  lappend control {*}$members
}
fence_region control $control $region_box
