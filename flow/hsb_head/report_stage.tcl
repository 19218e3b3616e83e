set corner $::env(REPORT_CORNER)
set kit $::env(FLOW_HOME)/platforms/ihp-sg13g2
set srams $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib

# ONE CORNER
set cell_corner [dict get {slow slow_1p08V_125C fast fast_1p32V_m40C} $corner]
set sram_corner [dict get {slow slow_1p08V_125C fast fast_1p32V_m55C} $corner]
read_liberty $kit/lib/sg13g2_stdcell_$cell_corner.lib
foreach sram {RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist} {
  read_liberty $srams/${sram}_$sram_corner.lib
}
read_db $::env(REPORT_DESIGN)

source $kit/setRC.tcl

# PARASITICS
# Guides stand in for the global route, and the routed database is extracted.
switch $::env(REPORT_PARASITICS) {
  placement { estimate_parasitics -placement }
  global_route {
    read_guides $::env(REPORT_GUIDES)
    estimate_parasitics -global_routing
  }
  extracted { extract_parasitics -ext_model_file $kit/IHP_rcx_patterns.rules }
}

# The port budgets count from the mean arrival, so the constraints are read once the wires
# are known. The minimum budgets of the link inputs follow the corner, as at sign-off.
set ::env(SIGNOFF_ROLE) $corner
set ::clock_tree_built 1
read_sdc $::env(HSB_SDC_DIR)/hsb_head_func.sdc
if {$::env(REPORT_PARASITICS) eq "placement"} { estimate_parasitics -placement }
set_propagated_clock [all_clocks]

puts "WORST $corner"
report_worst_slack -max -digits 3
report_tns -digits 3
report_worst_slack -min -digits 3
report_tns -min -digits 3

puts "\nCLOCKS $corner"
report_clock_latency -digits 3
report_clock_skew -setup -digits 3
report_clock_skew -hold -digits 3

# CELLS
# Fill and the SRAMs are left out. Hold buffers are the repair's hold* instances.
set cells 0
set area 0.0
set hold_cells 0
set hold_area 0.0
set clock_cells 0
set clock_area 0.0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isFiller]} continue
  set size [expr {[$master getWidth] * [$master getHeight] / 1.0e6}]
  incr cells
  set area [expr {$area + $size}]
  if {[string match hold* [$inst getName]]} {
    incr hold_cells
    set hold_area [expr {$hold_area + $size}]
  }
  if {[string match clkbuf* [$inst getName]] || [string match clkload* [$inst getName]]} {
    incr clock_cells
    set clock_area [expr {$clock_area + $size}]
  }
}
puts "\nCELLS"
puts [format "cells %d, area %.0f um2" $cells $area]
puts [format "clock buffers %d, %.0f um2" $clock_cells $clock_area]
puts [format "hold buffers %d, %.0f um2, %.2f%% of cell area" $hold_cells $hold_area [expr {100.0 * $hold_area / $area}]]
report_design_area

puts "\nSETUP PATHS $corner"
report_checks -path_delay max -group_path_count 8 -endpoint_path_count 1 -format end -digits 3
report_checks -path_delay max -group_path_count 2 -fields {fanout cap slew} -digits 3

puts "\nHOLD PATHS $corner"
report_checks -path_delay min -group_path_count 8 -endpoint_path_count 1 -format end -digits 3
report_checks -path_delay min -group_path_count 2 -fields {fanout cap slew} -digits 3
