read_db results/ihp-sg13g2/hsb_top/base/3_place.odb
set ::env(MIN_ROUTING_LAYER) Metal2
set ::env(MAX_ROUTING_LAYER) TopMetal2
source $::env(COMMON_FLOW)/fastroute.tcl
source [file join [file dirname [info script]] global_route.tcl]

# The flow's own 30 rounds of rip-up. After five rounds, most of what was left over the
# partitions was still being moved, and a placement that showed 4,530 ended at 633.
global_route -allow_congestion -congestion_iterations 30 -congestion_report_file route_probe_congestion.rpt \
  -verbose
write_db results/ihp-sg13g2/hsb_top/base/route_probe.odb
