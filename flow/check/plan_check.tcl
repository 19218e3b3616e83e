set design $::env(PLAN_DESIGN)
set stage $::env(PLAN_STAGE)
set passed 0
set failed 0

proc verdict {ok item detail} {
  upvar #0 passed passed failed failed
  if {$ok} { incr passed; puts "PASS $item: $detail" } else { incr failed; puts "FAIL $item: $detail" }
}

# FLOW SETTINGS
set settings {}
set file [open $::env(PLAN_CONFIG)]
foreach line [split [read $file] "\n"] {
  if {[regexp {^export\s+(\w+)\s*\??=\s*(.*?)\s*$} $line -> name value]} { dict set settings $name $value }
}
close $file
proc setting {name} {
  upvar #0 settings settings
  if {[dict exists $settings $name]} { return [dict get $settings $name] }
  return ""
}
verdict [expr {[setting MIN_ROUTING_LAYER] eq "Metal2" && [setting MAX_ROUTING_LAYER] eq "TopMetal1"}] \
  settings/routing_layers "[setting MIN_ROUTING_LAYER] to [setting MAX_ROUTING_LAYER]"
verdict [expr {[setting CORNERS] eq "slow fast"}] settings/corners "[setting CORNERS]"
verdict [expr {[setting GPL_TIMING_DRIVEN] eq "0"}] settings/timing_driven_placement "[setting GPL_TIMING_DRIVEN]"
verdict [expr {[setting CTS_CLUSTER_SIZE] ne "" && [setting CTS_CLUSTER_SIZE] <= 8}] settings/cts_cluster_size "[setting CTS_CLUSTER_SIZE]"
verdict [expr {[setting FILL_CELLS] ne "" && ![string match *decap* [setting FILL_CELLS]]}] settings/fill_cells "[setting FILL_CELLS]"
verdict [expr {[setting MAKE_TRACKS] ne "" && [setting SYNTH_HIERARCHICAL] eq "1"}] settings/tracks_and_hierarchy \
  "MAKE_TRACKS [setting MAKE_TRACKS], SYNTH_HIERARCHICAL [setting SYNTH_HIERARCHICAL]"

# DESIGN
if {[file extension $design] eq ".odb"} {
  read_db $design
} else {
  set kit $::env(PLATFORM_DIR)
  read_lef $kit/lef/sg13g2_tech.lef
  read_lef $kit/lef/sg13g2_stdcell.lef
  foreach lef [glob $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_*.lef] { read_lef $lef }
  read_def $design
}
set block [ord::get_db_block]
set um [expr {1.0 / [$block getDbUnitsPerMicron]}]
proc box_um {box} {
  upvar #0 um um
  lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { expr {$value * $um} }
}
proc near {a b} { expr {abs($a - $b) < 0.01} }

# OUTLINE
lassign [box_um [$block getDieArea]] die_x0 die_y0 die_x1 die_y1
lassign [setting DIE_AREA] want_x0 want_y0 want_x1 want_y1
verdict [expr {[near $die_x1 $want_x1] && [near $die_y1 $want_y1]}] outline/die "$die_x1 x $die_y1 um, planned $want_x1 x $want_y1"

# A DEF carries no core box, so the core is taken from the settings.
lassign [setting CORE_AREA] core_x0 core_y0 core_x1 core_y1

# MACROS
# North row upright with pins facing south, south row flipped with pins facing north.
# Line-buffer SRAMs on the west, mask and grid SRAMs on the east.
set halo_x [setting MACRO_HALO_X]
set halo_y [setting MACRO_HALO_Y]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend macros $inst }
}
verdict [expr {[llength $macros] == 4}] macros/count "[llength $macros] macros"
set mid_y [expr {0.5 * ($core_y0 + $core_y1)}]
foreach inst $macros {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  lassign [box_um [$inst getBBox]] x0 y0 x1 y1
  set north [expr {$y0 > $mid_y}]
  set want [expr {$north ? "R0" : "MX"}]
  verdict [expr {[$inst getOrient] eq $want}] macros/orientation/$name "[$inst getOrient], wanted $want on the [expr {$north ? "north" : "south"}] row"
  set edge_ok [expr {$north ? $y1 > $core_y1 - 3.78 : $y0 < $core_y0 + 3.78}]
  verdict $edge_ok macros/row/$name "y $y0 to $y1"
  switch -glob $master {
    RM_IHPSG13_2P_* { set side_ok [expr {$x0 < $core_x0 + 0.5}] ; set side west }
    RM_IHPSG13_1P_512x32* { set side_ok [expr {$north && $x1 > $core_x1 - 0.5}] ; set side north-east }
    RM_IHPSG13_1P_256x32* { set side_ok [expr {!$north && $x1 > $core_x1 - 0.5}] ; set side south-east }
    default { set side_ok 0 ; set side unknown }
  }
  verdict $side_ok macros/position/$name "$master at x $x0 to $x1, wanted $side"
  set inside [expr {$x0 >= $core_x0 && $y0 >= $core_y0 && $x1 <= $core_x1 && $y1 <= $core_y1}]
  verdict $inside macros/inside/$name "inside the core"

  # keep-out: no row and no cell within the halo
  set kx0 [expr {$x0 - $halo_x}]; set ky0 [expr {$y0 - $halo_y}]
  set kx1 [expr {$x1 + $halo_x}]; set ky1 [expr {$y1 + $halo_y}]
  set intruders 0
  foreach row [$block getRows] {
    lassign [box_um [$row getBBox]] rx0 ry0 rx1 ry1
    if {$rx0 < $kx1 - 0.01 && $kx0 + 0.01 < $rx1 && $ry0 < $ky1 - 0.01 && $ky0 + 0.01 < $ry1} { incr intruders }
  }
  foreach cell [$block getInsts] {
    if {[[$cell getMaster] isBlock] || ![$cell isPlaced]} continue
    lassign [box_um [$cell getBBox]] cx0 cy0 cx1 cy1
    if {$cx0 < $kx1 - 0.01 && $kx0 + 0.01 < $cx1 && $cy0 < $ky1 - 0.01 && $ky0 + 0.01 < $cy1} { incr intruders }
  }
  verdict [expr {$intruders == 0}] macros/halo/$name "$intruders rows or cells within $halo_x x $halo_y um"
}

# PINS
proc macro_box {pattern} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $pattern [[$inst getMaster] getName]]} { return [box_um [$inst getBBox]] }
  }
  return {0 0 0 0}
}
lassign [macro_box RM_IHPSG13_1P_512x32*] mask_x0 mask_y0 mask_x1 mask_y1
lassign [macro_box RM_IHPSG13_1P_256x32*] grid_x0 - - grid_y1
set south_buffer_x1 0
set band_y0 $core_y0
set band_y1 $core_y1
foreach inst $macros {
  lassign [box_um [$inst getBBox]] x0 y0 x1 y1
  if {$y0 < $mid_y} { set band_y0 [expr {max($band_y0, $y1)}] } else { set band_y1 [expr {min($band_y1, $y0)}] }
  if {$y0 < $mid_y && [string match RM_IHPSG13_2P_* [[$inst getMaster] getName]]} { set south_buffer_x1 $x1 }
}
set groups [list \
  beat_and_row {in_* row_* slot_ready} north \
  head_driver {hd_*} south_gap \
  west_edge {west_* ring_in_* ring_clk ring_rst_n rst_n scan_en test_mode scan_in* head_id*} west \
  east_edge {east_* ring_out_* scan_out*} east \
  clock {clk} west_middle]
set top_layer_ok 1
set north_x {}
set outside 0
foreach term [$block getBTerms] {
  if {[$term getSigType] in {POWER GROUND}} continue
  set name [$term getName]
  set group ""
  foreach {label patterns place} $groups {
    foreach pattern $patterns { if {$group eq "" && [string match $pattern $name]} { set group $label; set where $place } }
  }
  set pins [$term getBPins]
  if {![llength $pins]} { verdict 0 pins/$name "not placed"; continue }
  set box [lindex [[lindex $pins 0] getBoxes] 0]
  set layer [[$box getTechLayer] getName]
  if {$layer eq "TopMetal2"} { set top_layer_ok 0 }
  lassign [box_um $box] x0 y0 x1 y1
  if {$x0 < $die_x0 || $y0 < $die_y0 || $x1 > $die_x1 || $y1 > $die_y1} { incr outside }
  set cx [expr {0.5 * ($x0 + $x1)}]; set cy [expr {0.5 * ($y0 + $y1)}]
  switch $where {
    north {
      set track [expr {($cx - 1.46) / 2.28}]
      set ok [expr {$layer eq "TopMetal1" && $y1 >= $die_y1 - 0.01 && abs($track - round($track)) < 0.005}]
      lappend north_x $cx
    }
    south_gap { set ok [expr {$y0 <= $die_y0 + 0.01 && $cx > $south_buffer_x1 && $cx < $grid_x0}] }
    west { set ok [expr {$x0 <= $die_x0 + 0.01 && $cy > $band_y0 && $cy < $band_y1}] }
    east { set ok [expr {$x1 >= $die_x1 - 0.01 && $cy > $band_y0 && $cy < $band_y1}] }
    west_middle { set ok [expr {$layer eq "Metal5" && $x0 <= $die_x0 + 0.01 && abs($cy - 0.5 * $die_y1) < 0.01 * $die_y1}] }
    default { set ok 0 }
  }
  dict lappend pin_results $group $ok
  if {!$ok} { puts "  $name on $layer at ($cx, $cy) is off its place ($where)" }
}
foreach {label patterns place} $groups {
  set results [expr {[dict exists $pin_results $label] ? [dict get $pin_results $label] : {}}]
  set bad [llength [lsearch -all $results 0]]
  verdict [expr {[llength $results] && !$bad}] pins/$label "[llength $results] pins, $bad off the $place side"
}

# Beat and row pins are packed from the north-east corner: the first takes the eastmost
# track inside the core, and each next one the next track that keeps 1.64 um of space to
# its neighbor and one free track beyond that to the supply straps.
set straps {}
foreach net {VDD VSS} {
  set supply [$block findNet $net]
  if {$supply eq "NULL"} continue
  foreach swire [$supply getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia] && [[$wire getTechLayer] getName] eq "TopMetal1"} {
        lappend straps [list [expr {[$wire xMin] * $um}] [expr {[$wire xMax] * $um}]]
      }
    }
  }
}
proc slot_free {x straps} {
  foreach strap $straps {
    lassign $strap low high
    if {$x + 4.74 > $low && $x - 4.74 < $high} { return 0 }
  }
  return 1
}
set north_x [lsort -real -decreasing $north_x]
set want [expr {1.46 + 2.28 * floor(($core_x1 - 0.82 - 1.46) / 2.28)}]
while {![slot_free $want $straps]} { set want [expr {$want - 2.28}] }
set packed [expr {[llength $north_x] > 0 && abs([lindex $north_x 0] - $want) < 0.01}]
set loose ""
for {set i 1} {$i < [llength $north_x]} {incr i} {
  set east [lindex $north_x [expr {$i - 1}]]
  set west [lindex $north_x $i]
  set want [expr {$east - 2 * 2.28}]
  while {![slot_free $want $straps]} { set want [expr {$want - 2.28}] }
  if {abs($west - $want) > 0.01} { set packed 0; if {$loose eq ""} { set loose [format " (gap west of x %.2f)" $east] } }
  foreach strap $straps {
    lassign $strap low high
    if {$west + 4.74 > $low && $west - 4.74 < $high} { set packed 0 }
  }
}
set span [expr {[llength $north_x] ? [format "x %.2f to %.2f" [lindex $north_x end] [lindex $north_x 0]] : "none"}]
verdict $packed pins/beat_and_row/packing "$span$loose"
verdict $top_layer_ok pins/layers "no signal pin above TopMetal1"
verdict [expr {$outside == 0}] pins/inside "$outside pins reach beyond the die"
set supply_ok 1
foreach net {VDD VSS} {
  set term [$block findBTerm $net]
  if {$term eq "NULL"} { set supply_ok 0; continue }
  foreach pin [$term getBPins] {
    foreach shape [$pin getBoxes] { if {[[$shape getTechLayer] getName] ne "TopMetal1"} { set supply_ok 0 } }
  }
}
verdict $supply_ok pins/supplies "VDD and VSS pins on TopMetal1"

if {$stage eq "place"} {
  # UTILIZATION
  # Placed cell area over the row area, which leaves out macros and their halos.
  set row_area 0.0
  foreach row [$block getRows] {
    lassign [box_um [$row getBBox]] x0 y0 x1 y1
    set row_area [expr {$row_area + ($x1 - $x0) * ($y1 - $y0)}]
  }
  set cell_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [string match *fill* [$master getName]]} continue
    set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] * $um * $um}]
  }
  set utilization [expr {100.0 * $cell_area / $row_area}]
  verdict [expr {$utilization >= 48.0 && $utilization <= 58.0}] utilization \
    [format "%.1f%% of the rows (%.0f of %.0f um2), planned 53%% +/- 5" $utilization $cell_area $row_area]

  # SCAN CHAINS
  # Each chain is traced from its scan_in port through buffers to its scan_out port.
  proc next_loads {net} {
    set found {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      if {[string match {sg13g2_buf_*} [[$inst getMaster] getName]]} {
        foreach out [$inst getITerms] { if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend found {*}[next_loads [$out getNet]] } }
      } else {
        lappend found $iterm
      }
    }
    foreach bterm [$net getBTerms] { if {[$bterm getIoType] eq "OUTPUT"} { lappend found $bterm } }
    return $found
  }
  proc clock_root {iterm} {
    for {set depth 0} {$depth < 64} {incr depth} {
      set net [$iterm getNet]
      if {$net eq "NULL"} { return "" }
      foreach bterm [$net getBTerms] { if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] } }
      set driver ""
      foreach candidate [$net getITerms] { if {[$candidate isOutputSignal]} { set driver $candidate } }
      if {$driver eq ""} { return "" }
      set inst [$driver getInst]
      set iterm [$inst findITerm CLK]
      if {$iterm eq "NULL"} {
        foreach candidate [$inst getITerms] { if {[$candidate isInputSignal]} { set iterm $candidate; break } }
      }
    }
    return ""
  }
  set scan_flops {}
  foreach inst [$block getInsts] {
    if {[$inst findITerm SCD] ne "NULL"} { dict set scan_flops $inst 0 }
  }
  for {set k 0} {$k < 4} {incr k} {
    set want [expr {$k < 3 ? "clk" : "ring_clk"}]
    set net [[$block findBTerm "scan_in\[$k\]"] getNet]
    set length 0
    set domains {}
    set ended ""
    set last ""
    while {$net ne "NULL" && $length <= [dict size $scan_flops]} {
      set step ""
      foreach load [next_loads $net] {
        if {[string match *dbBTerm* $load] || [catch {$load getMTerm}]} {
          if {[$load getName] eq "scan_out\[$k\]"} { set ended [$load getName] }
          continue
        }
        if {[[$load getMTerm] getName] eq "SCD"} { set step [$load getInst] }
      }
      if {$ended ne "" || $step eq ""} break
      incr length
      dict incr scan_flops $step
      dict set domains [clock_root [$step findITerm CLK]] 1
      set last $step
      set net [[$step findITerm Q] getNet]
    }
    set domain_list [dict keys $domains]
    verdict [expr {$ended ne "" && $length > 0}] scan/chain$k/complete "$length flops from scan_in\[$k\] to [expr {$ended eq "" ? "no scan_out" : $ended}]"
    verdict [expr {$domain_list eq [list $want]}] scan/chain$k/domain "clocked by $domain_list, wanted $want"
    verdict [expr {$last ne "" && ![string match *first_stage* [$last getName]]}] scan/chain$k/end \
      "ends on [expr {$last eq "" ? "nothing" : [$last getName]}]"
  }
  set unstitched 0
  set doubled 0
  dict for {inst count} $scan_flops {
    if {$count == 0} { incr unstitched }
    if {$count > 1} { incr doubled }
  }
  verdict [expr {[dict size $scan_flops] > 0 && $unstitched == 0 && $doubled == 0}] scan/coverage \
    "[dict size $scan_flops] scan flops, $unstitched on no chain, $doubled on several"
  set plain 0
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_df* $master]} { incr plain }
  }
  verdict [expr {$plain == 0}] scan/replacement "$plain flops without a scan twin"
}

puts "plan check: $passed passed, $failed failed"
if {$failed} { exit 1 }
