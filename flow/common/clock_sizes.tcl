# CLOCK FANOUT
# Every tree buffer that drives more than 8 loads gets them split into groups of 8 at most,
# by halving along the longer side, each behind a new buffer of its type.
proc split_by_place { iterms limit } {
  if { [llength $iterms] <= $limit } {
    return [list $iterms]
  }
  set xs [lmap iterm $iterms { lindex [[$iterm getInst] getLocation] 0 }]
  set ys [lmap iterm $iterms { lindex [[$iterm getInst] getLocation] 1 }]
  set axis [expr { [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= \
    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1 }]
  set sorted [lsort -integer -command [list apply {{axis a b} {
    expr { [lindex [[$a getInst] getLocation] $axis] - [lindex [[$b getInst] getLocation] $axis] }
  }} $axis] $iterms]
  set half [expr { [llength $sorted] / 2 }]
  return [concat [split_by_place [lrange $sorted 0 [expr { $half - 1 }]] $limit] \
    [split_by_place [lrange $sorted $half end] $limit]]
}

proc split_clock_fanout {} {
  set split 0
  foreach inst [[ord::get_db_block] getInsts] {
    if { ![string match clkbuf_* [$inst getName]] } {
      continue
    }
    set net [[$inst findITerm X] getNet]
    set loads {}
    foreach iterm [$net getITerms] {
      if { [$iterm isInputSignal] } {
        lappend loads $iterm
      }
    }
    if { [llength $loads] <= 8 } {
      continue
    }
    set part 0
    foreach group [split_by_place $loads 8] {
      set pins [lmap iterm $group { get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" }]
      set xs [lmap iterm $group { lindex [[$iterm getInst] getLocation] 0 }]
      set ys [lmap iterm $group { lindex [[$iterm getInst] getLocation] 1 }]
      insert_buffer -load_pins $pins -buffer_cell [[$inst getMaster] getName] \
        -buffer_name [$inst getName]_split$part \
        -location [list [expr { [tcl::mathop::+ {*}$xs] / [llength $xs] / 1000.0 }] \
          [expr { [tcl::mathop::+ {*}$ys] / [llength $ys] / 1000.0 }]]
      incr part
      incr split
    }
  }
  puts "Clock fanout: $split buffers added behind tree buffers over 8 loads"
}

# LEAF SIZES
# Each clock buffer that drives only registers, clock gates, SRAMs or partition pins takes the smallest size
# whose loads see at most the given slew at the slow corner. A leaf drives no other buffer,
# so the timing of its parent barely moves and the tree stays balanced.
proc clock_leaf_load_slew { inst } {
  set worst [get_property [get_pins [$inst getName]/X] slew_max]
  foreach iterm [[[$inst findITerm X] getNet] getITerms] {
    if { ![$iterm isInputSignal] } {
      continue
    }
    set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    set worst [expr { max($worst, [get_property $pin slew_max]) }]
  }
  return $worst
}

proc clock_leaf { inst } {
  if { ![string match sg13g2_buf_* [[$inst getMaster] getName]] } {
    return 0
  }
  # An SRAM's own clock buffer stays strong: a smaller one clocked the macro later than the
  # flops that feed it, and its inputs then missed hold on the extraction.
  if { [string match clkbuf_sram_* [$inst getName]] } {
    return 0
  }
  set net [[$inst findITerm X] getNet]
  if { $net eq "NULL" || [$net getSigType] ne "CLOCK" } {
    return 0
  }
  set loads 0
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] } {
      continue
    }
    set master [[$iterm getInst] getMaster]
    if { [string match sg13g2_buf_* [$master getName]] || \
      [string match sg13g2_inv_* [$master getName]] || [string match sg13g2_dly* [$master getName]] } {
      return 0
    }
    incr loads
  }
  return [expr { $loads > 0 }]
}

# The leaves stop at sg13g2_buf_4. With sg13g2_buf_2 allowed, the leaves' delays came apart
# by load (0.14 to 0.21 ns at the slow corner against 0.11 to 0.13 for sg13g2_buf_8), the
# partition's flop arrivals spread from 0.394 to 0.563 ns and its ring flops' from 0.073 to
# 0.181 ns, and the extraction left 0.141 ns of clock slew at the typical corner
# (head-power-2). Most such leaves are behind clock gates, where they saved little power.
proc size_clock_leaves { slew } {
  set sizes {sg13g2_buf_4 sg13g2_buf_8}
  estimate_parasitics -placement
  set resized [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if { ![clock_leaf $inst] } {
      continue
    }
    set start [[$inst getMaster] getName]
    if { [lsearch -exact $sizes $start] < 0 } {
      continue
    }
    foreach size $sizes {
      replace_cell [get_cells [$inst getName]] $size
      if { [clock_leaf_load_slew $inst] <= $slew || $size eq $start } {
        break
      }
    }
    dict incr resized "$start to [[$inst getMaster] getName]"
  }
  puts "Clock leaf sizes: $resized"
}
