# Placed timing of the functional mode at the slow corner, with placement parasitics.
# The partition is timed by its Liberty view, so paths inside it are left out.
set kit $::env(FLOW_HOME)/platforms/ihp-sg13g2
set srams $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
read_liberty $kit/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $srams/RM_IHPSG13_1P_512x32_c2_bm_bist_slow_1p08V_125C.lib
read_liberty $::env(HEAD_SLOW_LIB)
read_db results/ihp-sg13g2/hsb_top/base/3_place.odb
read_sdc $::env(HSB_SDC_DIR)/hsb_top_func.sdc
source $kit/setRC.tcl
estimate_parasitics -placement

puts "WORST"
report_wns -digits 3
report_tns -digits 3
report_worst_slack -min -digits 3
puts "cells [llength [get_cells *]]"

puts "\nSETUP PATHS"
report_checks -path_delay max -group_path_count 12 -endpoint_path_count 1 -format end -digits 3
report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 -fields {fanout cap slew} -digits 3

puts "\nHOLD PATHS"
report_checks -path_delay min -group_path_count 5 -format end -digits 3

puts "\nELECTRICAL"
report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 3
