# Netlist of a placed or routed level with its stitched chains. Run in openroad with
# SCAN_DESIGN and SCAN_NETLIST set. Fill, tap and diode cells have no function.
read_db $::env(SCAN_DESIGN)
write_verilog -remove_cells {sg13g2_fill_1 sg13g2_fill_2 sg13g2_antennanp sg13g2_decap_4 sg13g2_decap_8} \
  $::env(SCAN_NETLIST)
