# H-TREE ROUTES
# The global router takes any free layer for the H-tree. Its guides are drawn again here so
# that the detailed router keeps every branch on the same path: TopMetal2 along the spine,
# TopMetal1 down the columns, Metal5 for the last step into the partition's pin, and a stack
# of vias at each buffer.
source [file join [file dirname [info script]] htree_plan.tcl]

# The flow sources this file inside a procedure, and the procedures below share these.
global spine_y spine_band stack pin_margin
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set plan [htree_plan]
set spine_y [dict get $plan spine_y]
set stack {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1 TopMetal2}
set spine_band [to_dbu 20.0]    ;# half height of the spine's TopMetal2 guide
set head_band [to_dbu 4.0]      ;# half height of the last step into a pin
set column_band [to_dbu 8.0]    ;# half width of a column, inside the channel
set pin_margin [to_dbu 3.0]

proc guide { net layer x0 y0 x1 y1 } {
  set layer [[ord::get_db_tech] findLayer $layer]
  set box [odb::new_Rect [expr { min($x0, $x1) }] [expr { min($y0, $y1) }] \
    [expr { max($x0, $x1) }] [expr { max($y0, $y1) }]]
  odb::dbGuide_create $net $layer $layer $box 0
}

proc pin_stack { net box layers } {
  global pin_margin
  foreach layer $layers {
    guide $net $layer [expr { [$box xMin] - $pin_margin }] [expr { [$box yMin] - $pin_margin }] \
      [expr { [$box xMax] + $pin_margin }] [expr { [$box yMax] + $pin_margin }]
  }
}

proc spine_net { net } {
  global spine_y spine_band stack
  foreach guide [$net getGuides] {
    odb::dbGuide_destroy $guide
  }
  set xs {}
  foreach iterm [$net getITerms] {
    set box [$iterm getBBox]
    pin_stack $net $box $stack
    lappend xs [$box xMin] [$box xMax]
  }
  guide $net TopMetal2 [tcl::mathfunc::min {*}$xs] [expr { $spine_y - $spine_band }] \
    [tcl::mathfunc::max {*}$xs] [expr { $spine_y + $spine_band }]
}

# SPINE
# Every net from the root buffer to the corner buffers and the group feed buffers runs along
# the spine, delay buffers included.
set spine_nets {}
set nets [list [[[$block findInst htree_root] findITerm X] getNet]]
while { [llength $nets] } {
  set net [lindex $nets 0]
  set nets [lrange $nets 1 end]
  lappend spine_nets $net
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if { ![$iterm isInputSignal] || ![string match htree_* [$inst getName]] } {
      continue
    }
    if { [string match htree_corner* [$inst getName]] || [string match htree_feed* [$inst getName]] } {
      continue
    }
    lappend nets [[$inst findITerm X] getNet]
  }
}
foreach net $spine_nets {
  spine_net $net
}

# COLUMNS
# A branch leaves its corner buffer on TopMetal1 down its column, and at the height of the
# partition's clock pin it steps onto Metal5 and into the pin on the partition's west edge.
dict for {index branch} [dict get $plan branches] {
  set corner [$block findInst htree_corner$index]
  set net [[$corner findITerm X] getNet]
  foreach guide [$net getGuides] {
    odb::dbGuide_destroy $guide
  }
  set corner_box [[$corner findITerm X] getBBox]
  pin_stack $net $corner_box {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1}
  set column_x [dict get $branch column_x]
  set tap_x [dict get $branch tap_x]
  set tap_y [dict get $branch tap_y]
  guide $net TopMetal1 [expr { min([$corner_box xMin], $column_x - $column_band) }] [expr { $spine_y - $spine_band }] \
    [expr { max([$corner_box xMax], $column_x + $column_band) }] [expr { $spine_y + $spine_band }]
  guide $net TopMetal1 [expr { $column_x - $column_band }] [expr { $spine_y - $spine_band }] \
    [expr { $column_x + $column_band }] [expr { $tap_y + ($tap_y > $spine_y ? $head_band : -$head_band) }]
  foreach layer {Metal5 TopMetal1} {
    guide $net $layer [expr { $column_x - $column_band }] [expr { $tap_y - $head_band }] \
      [expr { $column_x + $column_band }] [expr { $tap_y + $head_band }]
  }
  set pin_box [[[$block findInst u_head$index] findITerm clk] getBBox]
  guide $net Metal5 [expr { $column_x - $column_band }] [expr { $tap_y - $head_band }] \
    [expr { [$pin_box xMax] + $pin_margin }] [expr { $tap_y + $head_band }]
}
# GROUP FEEDS
# A feed leaves its buffer in the spine on TopMetal1 up or down its column, and at each
# tap's height turns onto TopMetal2 to the tap's entry stage.
set feeds 0
foreach feed [$block getInsts] {
  if { ![string match htree_feed* [$feed getName]] } {
    continue
  }
  set net [[$feed findITerm X] getNet]
  foreach guide [$net getGuides] {
    odb::dbGuide_destroy $guide
  }
  set feed_box [[$feed findITerm X] getBBox]
  pin_stack $net $feed_box {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1}
  lassign [box_center $feed_box] column_x
  set ys [list $spine_y]
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] } {
      continue
    }
    set box [$iterm getBBox]
    lassign [box_center $box] x y
    lappend ys $y
    pin_stack $net $box $stack
    guide $net TopMetal2 [expr { min($x, $column_x) - $column_band }] [expr { $y - $column_band }] \
      [expr { max($x, $column_x) + $column_band }] [expr { $y + $column_band }]
  }
  guide $net TopMetal1 [expr { $column_x - $column_band }] [expr { [tcl::mathfunc::min {*}$ys] - $column_band }] \
    [expr { $column_x + $column_band }] [expr { [tcl::mathfunc::max {*}$ys] + $column_band }]
  incr feeds
}

puts "H-tree guides drawn for [expr { [llength $spine_nets] + [dict size [dict get $plan branches]] + $feeds }] nets"
