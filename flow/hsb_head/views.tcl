set corner $::env(VIEW_CORNER)
set kit $::env(FLOW_HOME)/platforms/ihp-sg13g2
set srams $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib

# ONE CORNER
# Each corner gets a session of its own, because with several corners loaded the fast model
# takes the slow clock-to-output.
set cell_corner [dict get {slow slow_1p08V_125C fast fast_1p32V_m40C typ typ_1p20V_25C} $corner]
set sram_corner [dict get {slow slow_1p08V_125C fast fast_1p32V_m55C typ typ_1p20V_25C} $corner]
read_liberty $kit/lib/sg13g2_stdcell_$cell_corner.lib
foreach sram {RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist} {
  read_liberty $srams/${sram}_$sram_corner.lib
}
read_db $::env(VIEW_SOURCE)

# A database with a clock tree is timed with propagated clocks, and its port budgets count
# from the tree's mean arrival.
set clock_tree [expr {[info exists ::env(VIEW_CLOCK_TREE)] && $::env(VIEW_CLOCK_TREE)}]
set ::clock_tree_built $clock_tree
read_sdc $::env(HSB_SDC_DIR)/hsb_head_views.sdc
source $kit/setRC.tcl
# The routed views read sign-off's own extraction of the routed partition. OpenRCX with the
# platform's rules read the clock tree lighter: the flops' mean arrival came out 1.401 ns at
# the slow corner against 1.741 ns on sign-off's parasitics of the same database.
if {[info exists ::env(VIEW_SPEF_DIR)]} {
  read_spef $::env(VIEW_SPEF_DIR)/$cell_corner.spef
} elseif {[info exists ::env(VIEW_EXTRACT)] && $::env(VIEW_EXTRACT)} {
  extract_parasitics -ext_model_file $kit/IHP_rcx_patterns.rules
} else {
  estimate_parasitics -placement
}
if {$clock_tree} { set_propagated_clock [all_clocks] }

# INSERTION
# The top delays its own tree to the mean arrival at the partition's flops, so that figure
# goes along with the views. It counts flops only: the clock gates sit early in the tree and
# pulled the mean of all registers 0.06 ns below that of the flops.
if {$clock_tree} {
  set sum 0.0
  set count 0
  foreach pin [all_registers -clock clk -clock_pins] {
    if { [string match sg13g2_slgcp* [get_property [get_cells -of_objects $pin] ref_name]] } {
      continue
    }
    set sum [expr { $sum + [get_property $pin arrival_max_rise] }]
    incr count
  }
  if { $count == 0 } {
    error "views: no flop on clk"
  }
  set file [open $::env(VIEW_DIR)/hsb_head_$corner.insertion w]
  puts $file [format %.4f [expr { $sum / $count }]]
  close $file
  puts [format "views: %d flops on clk, mean arrival %.4f ns" $count [expr { $sum / $count }]]
}

# TIMING MODEL
# The model would otherwise carry the source latency into every arc.
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name hsb_head_$corner -cell_name hsb_head $::env(VIEW_DIR)/hsb_head_$corner.lib

# ABSTRACT
# A whole-layer obstruction also covers the partition's own pins, where the top's router
# then finds no access. Each pin is cut out of it with one track pitch around it.
proc obstruction_without_pins {die holes} {
  lassign $die die_x0 die_y0 die_x1 die_y1
  set ys [list $die_y0 $die_y1]
  foreach hole $holes { lappend ys [lindex $hole 1] [lindex $hole 3] }
  set ys [lsort -integer -unique $ys]
  set rects {}
  foreach y0 [lrange $ys 0 end-1] y1 [lrange $ys 1 end] {
    set cuts {}
    foreach hole $holes {
      lassign $hole x0 hole_y0 x1 hole_y1
      if {$hole_y0 <= $y0 && $hole_y1 >= $y1} { lappend cuts [list $x0 $x1] }
    }
    set x $die_x0
    foreach cut [lsort -integer -index 0 $cuts] {
      lassign $cut x0 x1
      if {$x0 > $x} { lappend rects [list $x $y0 $x0 $y1] }
      set x [expr {max($x, $x1)}]
    }
    if {$x < $die_x1} { lappend rects [list $x $y0 $die_x1 $y1] }
  }

  # merge slabs that continue a rectangle of the same width
  set merged {}
  set open_at {}
  foreach rect $rects {
    lassign $rect x0 y0 x1 y1
    set key "$x0 $x1"
    if {[dict exists $open_at $key]} {
      set index [dict get $open_at $key]
      if {[lindex $merged $index 3] == $y0} {
        lset merged $index 3 $y1
        continue
      }
    }
    dict set open_at $key [llength $merged]
    lappend merged $rect
  }
  return $merged
}

if {$corner eq "slow"} {
  set lef $::env(VIEW_DIR)/hsb_head.lef
  write_abstract_lef -bloat_occupied_layers $lef
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set box [$block getDieArea]
  set die [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  set holes {}
  foreach term [$block getBTerms] {
    foreach pin [$term getBPins] {
      foreach shape [$pin getBoxes] {
        set layer [$shape getTechLayer]
        set bloat [$layer getPitch]
        dict lappend holes [$layer getName] [list [expr {max([$shape xMin] - $bloat, [$box xMin])}] \
          [expr {max([$shape yMin] - $bloat, [$box yMin])}] [expr {min([$shape xMax] + $bloat, [$box xMax])}] \
          [expr {min([$shape yMax] + $bloat, [$box yMax])}]]
      }
    }
  }
  set file [open $lef]
  set text [read $file]
  close $file
  if {![regexp -indices {\n  OBS\n.*?\n  END\n} $text span]} { utl::error FLW 940 "no obstruction in $lef" }
  set obstruction "\n  OBS\n"
  foreach {- layer} [regexp -all -inline {LAYER (\S+) ;} [string range $text {*}$span]] {
    append obstruction "    LAYER $layer ;\n"
    set layer_holes [expr {[dict exists $holes $layer] ? [dict get $holes $layer] : {}}]
    foreach rect [obstruction_without_pins $die $layer_holes] {
      append obstruction "     RECT  [join [lmap value $rect { expr {$value / double($dbu)} }]] ;\n"
    }
  }
  append obstruction "  END\n"
  set file [open $lef w]
  puts -nonewline $file [string replace $text {*}$span $obstruction]
  close $file
}
