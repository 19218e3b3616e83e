set corner $::env(BUDGET_CORNER)
set level $::env(BUDGET_LEVEL)
set head_out $::env(BUDGET_HEAD_OUT)
set sdc_dir [file normalize [file join [file dirname [info script]] .. sdc]]
if {[info exists ::env(BUDGET_SDC_DIR)]} {
  set sdc_dir [file normalize $::env(BUDGET_SDC_DIR)]
}

# LIBRARIES FOR ONE CORNER
set cell_corner [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C} $corner]
set sram_corner [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C} $corner]
set role [dict get {slow slow typ typical fast fast} $corner]
set libraries [list $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_$cell_corner.lib]
foreach sram {RM_IHPSG13_2P_512x32 RM_IHPSG13_1P_512x32 RM_IHPSG13_1P_256x32} {
  lappend libraries $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/${sram}_c2_bm_bist_$sram_corner.lib
}

# LEVELS
if {$level eq "top"} {
  set top_out $::env(BUDGET_TOP_OUT)
  set design hsb_top
  set netlists [list $head_out/layout/final.v $top_out/layout/final.v]
  set parasitics [list {} $top_out/parasitics/$cell_corner.spef]
  foreach copy {0 1 2 3} {
    lappend parasitics u_head$copy $head_out/parasitics/$cell_corner.spef
  }
} elseif {$level eq "views"} {
  # the top with the partitions as their timing views, as sign-off and the fix stage see it
  set top_out $::env(BUDGET_TOP_OUT)
  set design hsb_top
  set view_corner [dict get {slow slow typ typ fast fast} $corner]
  lappend libraries $::env(BUDGET_VIEW_DIR)/hsb_head_$view_corner.lib
  set netlists [list $top_out/layout/final.v]
  set parasitics [list {} $top_out/parasitics/$cell_corner.spef]
} else {
  set design hsb_head
  set netlists [list $head_out/layout/final.v]
  set parasitics [list {} $head_out/parasitics/$cell_corner.spef]
}
# The views' constraints leave the clock pins undriven, as the views are written.
set constraints [expr {[info exists views_constraints] && $views_constraints ? "views" : "func"}]
set sdc $sdc_dir/${design}_$constraints.sdc
foreach file [concat $libraries $netlists [lmap {path file} $parasitics {set file}] [list $sdc]] {
  if {![file readable $file]} {
    puts "$check FAIL: $level $corner, missing $file"
    exit 1
  }
}

# DESIGN
foreach library $libraries {
  read_liberty $library
}
foreach netlist $netlists {
  read_verilog $netlist
}
link_design $design

# The top's file goes first, so that a partition's port nets join the top's networks.
foreach {path file} $parasitics {
  if {$path eq ""} {
    read_spef $file
  } else {
    read_spef -path $path $file
  }
}

# CONSTRAINTS
# The SDC takes its hold budgets from the corner's role, as in sign-off.
set ::env(SIGNOFF_ROLE) $role
set ::env(SIGNOFF_CORNER) $cell_corner
set ::env(HSB_SDC_DIR) $sdc_dir
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
