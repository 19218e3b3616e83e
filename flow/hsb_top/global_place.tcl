source $::env(COMMON_FLOW)/scan_stitch.tcl
source $::env(COMMON_FLOW)/checks.tcl
source $::env(COMMON_FLOW)/ties.tcl
source [file join [file dirname [info script]] fences.tcl]

# TOP SCAN SEGMENT
# Every chain passes the four heads first, so the top's flops follow head 3's scan_out[k]
# and end at the port scan_out[k]. Chains 0 to 2 take the core flops and chain 3 the ring
# flops, each in a serpentine of 40 um columns.
set block [ord::get_db_block]
set flops {}
foreach inst [$block getInsts] {
  if { [$inst findITerm SCE] == "NULL" || [$inst findITerm SCD] == "NULL" } {
    continue
  }
  set root [scan_clock_root [$inst findITerm CLK]]
  if { $root ni {clk ring_clk} } {
    utl::error FLW 940 "[$inst getName] is clocked from '$root', not clk or ring_clk"
  }
  dict set flops $inst $root
}

# A synchronizer's first stage goes just ahead of its second stage, so that its output
# feeds that one flop only.
set second_of {}
dict for {inst root} $flops {
  if { ![string match *first_stage* [$inst getName]] } {
    continue
  }
  set partner ""
  foreach iterm [[[$inst findITerm Q] getNet] getITerms] {
    set other [$iterm getInst]
    if { [[$iterm getMTerm] getName] == "D" && [dict exists $flops $other] } {
      set partner $other
    }
  }
  if { $partner == "" } {
    utl::error FLW 941 "no second stage after [$inst getName]"
  }
  dict set second_of $inst $partner
}
set seconds [dict values $second_of]
set units {clk {} ring_clk {}}
dict for {inst root} $flops {
  if { $inst in $seconds } {
    continue
  }
  if { [dict exists $second_of $inst] } {
    dict lappend units $root [list $inst [dict get $second_of $inst]]
  } else {
    dict lappend units $root [list $inst]
  }
}

# The core flops are walked zone by zone, so that no part of a chain runs across a partition,
# where no vertical layer is free: the north half, the spine, the south band from the east,
# and the foot of the west margin. The walk is then cut into three chains of equal length.
set zones {north {} spine {} south {} west {}}
foreach unit [dict get $units clk] {
  set y [expr { [lindex [[lindex $unit 0] getLocation] 1] / double($dbu) }]
  if { $y >= $half_height } {
    dict lappend zones north $unit
  } elseif { $y >= $spine_bottom } {
    dict lappend zones spine $unit
  } elseif { $y < $south_row } {
    dict lappend zones south $unit
  } else {
    dict lappend zones west $unit
  }
}
set walk [concat \
  [scan_serpentine [dict get $zones north] 40.0] \
  [scan_serpentine [dict get $zones spine] 40.0] \
  [lreverse [scan_serpentine [dict get $zones south] 40.0]] \
  [scan_serpentine [dict get $zones west] 40.0]]
set length [expr { ([llength $walk] + 2) / 3 }]
set chains {}
for { set k 0 } { $k < 3 } { incr k } {
  lappend chains [lrange $walk [expr { $k * $length }] [expr { ($k + 1) * $length - 1 }]]
}
lappend chains [scan_serpentine [dict get $units ring_clk] 40.0]

set enable [[$block findBTerm scan_en] getNet]
set last_head [$block findInst u_head3]
for { set k 0 } { $k < 4 } { incr k } {
  set chain [concat {*}[lindex $chains $k]]
  if { ![llength $chain] } {
    utl::error FLW 942 "top segment of scan chain $k is empty"
  }
  set head_out [$last_head findITerm "scan_out\[$k\]"]
  set previous [$head_out getNet]
  if { $previous == "NULL" } {
    set previous [odb::dbNet_create $block "head3_scan_out_$k"]
    $head_out connect $previous
  }
  foreach inst $chain {
    foreach {pin net} [list SCD $previous SCE $enable] {
      set iterm [$inst findITerm $pin]
      if { [$iterm getNet] != "NULL" } {
        $iterm disconnect
      }
      $iterm connect $net
    }
    set previous [scan_q_net $inst]
  }

  # The RTL ties scan_out low. The port takes the last flop's output, and the tie goes once
  # nothing else hangs on it, since tie cells are shared only after this step.
  set port [$block findBTerm "scan_out\[$k\]"]
  set old [$port getNet]
  if { $old != "NULL" } {
    $port disconnect
    scan_drop_tie $old
  }
  $port connect $previous
  utl::info FLW 943 "scan chain $k, top segment: [llength $chain] flops"
}

# SHARED TIES
share_ties

# CHECKS
estimate_parasitics -placement
check_constraints
