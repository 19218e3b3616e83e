source [file join [file dirname [info script]] geometry.tcl]

set block [ord::get_db_block]

proc halo_blockage { inst margin } {
  set box [$inst getBBox]
  set grow [to_dbu $margin]
  odb::dbBlockage_create [ord::get_db_block] \
    [expr { [$box xMin] - $grow }] [expr { [$box yMin] - $grow }] \
    [expr { [$box xMax] + $grow }] [expr { [$box yMax] + $grow }]
}

# HEADS
set heads {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] == "hsb_head" } {
    if { ![regexp {^u_head([0-3])$} [$inst getName] -> index] } {
      error "unexpected partition instance [$inst getName]"
    }
    lassign $head_origin($index) x y
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation R0 -exact
    $inst setPlacementStatus FIRM
    dict set heads $index $inst
  }
}
if { [dict size $heads] != 4 } {
  error "found [dict size $heads] of the four hsb_head instances"
}

# SEED SRAM
# The SRAM is as wide as the top's region north of the inner corner, and it blocks
# Metal2 to Metal4. It therefore sits in the region's north-east corner, past the end of
# the beat bus, which runs from the aligner at the inner corner up to head 0's beat pins.
# Its pins face south, into the sequencer, and it is flush with the core's edges to leave
# no strip of rows without a strap.
set seed_srams {}
foreach inst [$block getInsts] {
  if { [string match RM_IHPSG13_* [[$inst getMaster] getName]] } {
    lappend seed_srams $inst
  }
}
if { [llength $seed_srams] != 1 } {
  error "expected one SRAM in the top, found [llength $seed_srams]"
}
set seed_sram [lindex $seed_srams 0]
set seed_width [expr { [[$seed_sram getMaster] getWidth] / double($dbu) }]
set seed_height [expr { [[$seed_sram getMaster] getHeight] / double($dbu) }]
set seed_x [expr { floor(($half_width - $core_x - $seed_width) / $site_width) * $site_width }]
set seed_y [expr { floor(($die_height - $core_y - $seed_height) / $row_height) * $row_height }]
place_macro -macro_name [$seed_sram getName] -location [list $seed_x $seed_y] -orientation R0 -exact
$seed_sram setPlacementStatus FIRM

# HALOS AND CHANNELS
# A hard ring keeps cells off the partitions' edge pins. The plain channels
# get a soft blockage, so that only clock and repair buffers land there.
dict for {index inst} $heads {
  halo_blockage $inst $head_halo
}
halo_blockage $seed_sram $head_halo

foreach {west east} {1 2 2 3} {
  set west_box [[dict get $heads $west] getBBox]
  set east_box [[dict get $heads $east] getBBox]
  set channel_blockage [odb::dbBlockage_create $block \
    [$west_box xMax] [$west_box yMin] [$east_box xMin] [$west_box yMax]]
  $channel_blockage setSoft
}

# The macro placer stops on the L-shaped core (MPL-0065) even with every macro
# fixed, so the stage's call to it after this script is skipped.
rename rtl_macro_placer {}
proc rtl_macro_placer { args } {
  puts "Macros are placed by [info script]"
}
