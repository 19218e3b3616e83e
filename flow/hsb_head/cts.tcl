# SRAM CLOCK BRANCHES
# Each SRAM gets a buffer of its own, driven from the input net of the leaf buffer nearest its
# clock pins, so that it is clocked with the flops of that leaf.
set block [ord::get_db_block]
set buffer_master [[ord::get_db] findMaster sg13g2_buf_8]
set sram_nets [dict create]
foreach entry $::sram_clock_pins {
  lassign $entry inst_name pin net_name
  dict lappend sram_nets [list $inst_name $net_name] $pin
}

proc clock_leaves {root} {
  set leaves {}
  set nets [list $root]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} continue
      set out [[$inst findITerm X] getNet]
      if {$out eq "NULL"} continue
      lappend nets $out
      foreach load [$out getITerms] {
        if {[[$load getInst] isBlock]} continue
        if {[[$load getMTerm] getName] eq "CLK"} {
          lappend leaves $inst
          break
        }
      }
    }
  }
  return $leaves
}

set count 0
dict for {key pins} $sram_nets {
  lassign $key inst_name net_name
  set sram [$block findInst $inst_name]
  set clock_term [$sram findITerm [lindex $pins 0]]
  set box [$clock_term getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]

  set best ""
  set best_distance 0
  foreach leaf [clock_leaves [$block findNet $net_name]] {
    lassign [$leaf getLocation] leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $leaf
      set best_distance $distance
    }
  }
  if {$best eq ""} { error "no leaf buffer of $net_name for $inst_name" }

  set name "clkbuf_sram_$count"
  set buffer [odb::dbInst_create $block $buffer_master $name]
  set net [odb::dbNet_create $block "${name}_clk"]
  $net setSigType CLOCK
  [$buffer findITerm A] connect [[$best findITerm A] getNet]
  [$buffer findITerm X] connect $net
  foreach pin $pins { [$sram findITerm $pin] connect $net }
  set macro_box [$sram getBBox]
  set outward [expr {$y < ([$macro_box yMin] + [$macro_box yMax]) / 2 ? -22000 : 22000}]
  $buffer setLocation $x [expr {$y + $outward}]
  $buffer setPlacementStatus PLACED
  puts "$name: $inst_name [join $pins] from [$best getName], [expr {$best_distance / 1000.0}] um away"
  incr count
}

# CLOCK FANOUT
# With clusters up to 150 um across, the roots of two gated trees in the offset
# interpolator drove 16 leaves (head-power-2). The SRAM buffers above were made outside the
# resizer, so the estimate is made again before it inserts (else EST-0104).
source $::env(COMMON_FLOW)/clock_sizes.tcl
estimate_parasitics -placement
split_clock_fanout

# LEAF SIZES
# Leaves hold 0.18 ns of slew at the slow corner, about 0.12 ns at the typical corner,
# where sign-off allows 0.15 ns.
size_clock_leaves 0.18

global_connect
detailed_placement
estimate_parasitics -placement

# Port budgets count from the mean clock arrival, which exists only once the tree is built,
# so the constraints are read again before repair.
set ::clock_tree_built 1
read_sdc $::env(HSB_SDC_DIR)/hsb_head_flow.sdc
repair_timing_helper
detailed_placement
