# GLOBAL CONNECTIONS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# TOP GRID
# TopMetal2 spans the whole die, partitions included. The straps are 5 um
# wide for the top's 2% drop share, and a VDD or VSS strap every 25.2 um
# puts several pairs in the 120 um south band.
define_pdn_grid -name top -voltage_domains CORE -pins {}
add_pdn_stripe -grid top -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid top -layer TopMetal1 -width 2.2 -pitch 75.6 -offset 13.6
add_pdn_stripe -grid top -layer TopMetal2 -width 5.0 -pitch 50.4 -spacing 20.2 -offset 10.0 \
  -extend_to_boundary
add_pdn_connect -grid top -layers {Metal1 TopMetal1}
add_pdn_connect -grid top -layers {TopMetal1 TopMetal2}

# PARTITIONS
# The partition's own TopMetal1 straps are its supply pins. Only vias join
# them to the top's TopMetal2.
define_pdn_grid -name heads -macro -cells hsb_head -grid_over_boundary
add_pdn_connect -grid heads -layers {TopMetal1 TopMetal2}

# SEED SRAM
# The SRAM's supply pins run upright on Metal4, so Metal5 straps cross them
# and reach the top's TopMetal1.
set srams {}
foreach master [[ord::get_db] getLibs] {
  foreach cell [$master getMasters] {
    if { [string match RM_IHPSG13_* [$cell getName]] } {
      lappend srams [$cell getName]
    }
  }
}
define_pdn_grid -name seed_sram -macro -cells $srams -halo 5.0 -grid_over_boundary
add_pdn_stripe -grid seed_sram -layer Metal5 -width 2.2 -pitch 15.12 -offset 5.0
add_pdn_connect -grid seed_sram -layers {Metal4 Metal5}
add_pdn_connect -grid seed_sram -layers {Metal5 TopMetal1}
