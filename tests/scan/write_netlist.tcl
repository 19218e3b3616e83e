# Netlist of a placed level with its stitched chains. Run in openroad with SCAN_DESIGN and
# SCAN_NETLIST set.
read_db $::env(SCAN_DESIGN)
write_verilog $::env(SCAN_NETLIST)
