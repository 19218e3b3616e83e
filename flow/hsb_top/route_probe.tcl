read_db results/ihp-sg13g2/hsb_top/base/3_place.odb
set ::env(MIN_ROUTING_LAYER) Metal2
set ::env(MAX_ROUTING_LAYER) TopMetal2
source $::env(COMMON_FLOW)/fastroute.tcl

# Five rounds of rip-up are enough to show where the overflow stays.
global_route -allow_congestion -congestion_iterations 5 -congestion_report_file route_probe_congestion.rpt \
  -verbose
write_db results/ihp-sg13g2/hsb_top/base/route_probe.odb
