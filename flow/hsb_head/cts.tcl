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

# DELAY CHAINS
# The tree builder balances its trees with chains of sg13g2_buf_8 (delaybuf_*), about
# 0.1 ns each at the slow corner, and 7 of them stood at the root of the free tree
# (head-power-2). In a chain of three or more, all but the last stage make way for delay
# cells of the same delay at the slow corner: the last keeps driving the tree. The cells
# scale between the corners about as the buffers do (0.46 against 0.47 for a buf_8 stage).
proc delay_chains {} {
  set block [ord::get_db_block]
  set chains {}
  foreach inst [$block getInsts] {
    if { ![string match delaybuf_* [$inst getName]] } continue
    set driver ""
    foreach iterm [[[$inst findITerm A] getNet] getITerms] {
      if { [$iterm isOutputSignal] } { set driver [$iterm getInst] }
    }
    if { $driver ne "" && [string match delaybuf_* [$driver getName]] } continue
    set chain [list [$inst getName]]
    set current $inst
    while { 1 } {
      set loads {}
      foreach iterm [[[$current findITerm X] getNet] getITerms] {
        if { [$iterm isInputSignal] } { lappend loads [$iterm getInst] }
      }
      if { [llength $loads] != 1 || ![string match delaybuf_* [[lindex $loads 0] getName]] } break
      set current [lindex $loads 0]
      lappend chain [$current getName]
    }
    if { [llength $chain] >= 3 } {
      lappend chains $chain
    }
  }
  return $chains
}

estimate_parasitics -placement
set replaced 0
set cells 0
foreach chain [delay_chains] {
  set last [lindex $chain end]
  set wanted [expr { [get_property [get_pins $last/A] arrival_max_rise] - \
    [get_property [get_pins [lindex $chain 0]/A] arrival_max_rise] }]
  remove_buffers {*}[lrange $chain 0 end-1]
  estimate_parasitics -placement
  set base [get_property [get_pins $last/A] arrival_max_rise]
  lassign [[$block findInst $last] getLocation] x y
  for {set count 0} {$count < 8} {incr count} {
    set gap [expr { $wanted - ([get_property [get_pins $last/A] arrival_max_rise] - $base) }]
    if { $gap > 0.6 } {
      set cell sg13g2_dlygate4sd3_1
    } elseif { $gap > 0.25 } {
      set cell sg13g2_dlygate4sd1_1
    } elseif { $gap > 0.1 } {
      set cell sg13g2_buf_1
    } else {
      break
    }
    insert_buffer -load_pins [get_pins $last/A] -buffer_cell $cell -buffer_name ${last}_cell$count \
      -location [list [expr { $x / 1000.0 }] [expr { $y / 1000.0 }]]
    estimate_parasitics -placement
    incr cells
  }
  incr replaced [expr { [llength $chain] - 1 }]
}
puts "Delay chains: $replaced sg13g2_buf_8 stages made way for $cells delay cells"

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
