set corner $::env(FLAT_CORNER)
set level $::env(FLAT_LEVEL)
set head_out $::env(FLAT_HEAD_OUT)

# LIBRARIES FOR ONE CORNER
set cell_corner [dict get {slow slow_1p08V_125C fast fast_1p32V_m40C} $corner]
set sram_corner [dict get {slow slow_1p08V_125C fast fast_1p32V_m55C} $corner]
set libraries [list $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_$cell_corner.lib]
foreach sram {RM_IHPSG13_2P_512x32 RM_IHPSG13_1P_512x32 RM_IHPSG13_1P_256x32} {
  lappend libraries $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/${sram}_c2_bm_bist_$sram_corner.lib
}

# LEVELS
# Each parasitics entry is an instance path and a file, with an empty path for the top's own.
if {$level eq "top"} {
  set top_out $::env(FLAT_TOP_OUT)
  set design hsb_top
  set netlists [list $head_out/layout/final.v $top_out/layout/final.v]
  set parasitics [list {} $top_out/parasitics/$cell_corner.spef]
  foreach copy {0 1 2 3} {
    lappend parasitics u_head$copy $head_out/parasitics/$cell_corner.spef
  }
} else {
  set design hsb_head
  set netlists [list $head_out/layout/final.v]
  set parasitics [list {} $head_out/parasitics/$cell_corner.spef]
}
set sdc $::env(FLAT_SDC)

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

# PARASITICS
# The top's file must be read first. A partition's port nets are then added to the top's
# networks of the same nets, where the top's file read later would replace them.
foreach {path file} $parasitics {
  if {$path eq ""} {
    read_spef $file
  } else {
    read_spef -path $path $file
  }
}

# An output with no net or no load (the tree's dummy loads, unused SRAM outputs) has no
# wire to annotate, so only drivers with a load count as unannotated. The report indents
# a driver by one space and the loads that a partial network misses by two.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
set unannotated {}
foreach line [split $annotation "\n"] {
  if {![regexp {^ (\S+)$} $line -> name]} continue
  set net ""
  set driver [get_pins -quiet $name]
  if {$driver ne ""} {
    set net [get_nets -quiet -of_objects $driver]
  } elseif {[get_ports -quiet $name] ne ""} {
    set driver [get_ports $name]
    set net [get_nets -quiet $name]
  }
  if {$driver ne ""} {
    if {$net in {"" NULL}} continue
    set others [expr {[llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] - 1}]
    if {$others == 0} continue
  }
  lappend unannotated $name
}
puts [join [lsearch -all -inline [split $annotation "\n"] Found*] "\n"]
puts "unannotated drivers with a load: [llength $unannotated] [lrange $unannotated 0 9]"

# CONSTRAINTS
# The SDC takes its hold budgets from the corner's role, and its port budgets from the
# propagated tree.
set ::env(SIGNOFF_ROLE) $corner
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
