source [file join [file dirname [info script]] .. common abstract.tcl]
set corner $::env(VIEW_CORNER)
set kit $::env(FLOW_HOME)/platforms/ihp-sg13g2
set srams $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

# ONE CORNER
# Each corner gets a session of its own, because with several corners loaded the fast model
# takes the slow clock-to-output.
set cell_corner [dict get {slow slow_1p08V_125C fast fast_1p32V_m40C typ typ_1p20V_25C} $corner]
set sram_corner [dict get {slow slow_1p08V_125C fast fast_1p32V_m55C typ typ_1p20V_25C} $corner]
read_liberty $kit/lib/sg13g2_stdcell_$cell_corner.lib
set sram_names {RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist}
foreach sram $sram_names {
  read_liberty $srams/lib/${sram}_$sram_corner.lib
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
if {$corner eq "slow"} {
  set lef $::env(VIEW_DIR)/hsb_head.lef
  write_abstract_with_pin_windows $lef
  set cell_lefs [list $kit/lef/sg13g2_stdcell.lef]
  foreach sram $sram_names {
    lappend cell_lefs $srams/lef/$sram.lef
  }
  add_pin_antenna_areas $lef $cell_lefs
}
