set kit $::env(FLOW_HOME)/platforms/ihp-sg13g2
set srams $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
read_liberty $kit/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach view [glob $srams/RM_IHPSG13_{2P_512x32,1P_512x32,1P_256x32}_c2_bm_bist_slow_1p08V_125C.lib] {
  read_liberty $view
}
read_db results/ihp-sg13g2/hsb_head/base/3_place.odb
# functional mode, slow corner, placement parasitics
read_sdc $::env(HSB_SDC_DIR)/hsb_head_func.sdc
source $kit/setRC.tcl
estimate_parasitics -placement

puts "WORST"
report_worst_slack -max -digits 3
report_tns -digits 3
report_worst_slack -min -digits 3
puts "cells [llength [get_cells *]]"

puts "\nREGISTER TO REGISTER"
report_checks -path_delay max -from [all_registers] -to [all_registers] -group_path_count 3 -fields {fanout cap slew} -digits 3

puts "\nSETUP PATHS"
report_checks -path_delay max -group_path_count 12 -endpoint_path_count 1 -format end -digits 3
report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 -fields {fanout cap slew} -digits 3

puts "\nHOLD PATHS"
report_checks -path_delay min -group_path_count 5 -format end -digits 3
