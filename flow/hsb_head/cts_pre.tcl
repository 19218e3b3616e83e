# SRAM CLOCK PINS
# The tree builder gives macros a branch of their own and delays it to the latest flops, which
# clocked the SRAMs about 0.3 ns after the registers that feed them. Their clock pins are
# taken off the net here and hung on the register tree once it is built (cts.tcl).
set ::sram_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match RM_IHPSG13_* [[$inst getMaster] getName]]} continue
  foreach iterm [$inst getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {$pin ni {A_CLK B_CLK}} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    lappend ::sram_clock_pins [list [$inst getName] $pin [$net getName]]
    $iterm disconnect
  }
}
puts "SRAM clock pins taken off the tree: [llength $::sram_clock_pins]"

# TREE BUILDER SETTINGS
# Left to choose, the tree builder put sg13g2_buf_8 at every level and leaf. Leaves and tree
# levels take sg13g2_buf_4, which holds the clock-pin slew with 8 sinks over 150 um, and only
# the roots keep sg13g2_buf_8. Dummy loads balanced nothing that the delay stages did not.
set ::env(CTS_ARGS) [list -sink_clustering_enable -repair_clock_nets -dont_use_dummy_load \
  -sink_clustering_size $::env(CTS_CLUSTER_SIZE) -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) \
  -distance_between_buffers $::env(CTS_BUF_DISTANCE) -buf_list $::env(CTS_BUF_LIST) \
  -sink_clustering_buffer sg13g2_buf_4 -tree_buf sg13g2_buf_4 -root_buf sg13g2_buf_8]
