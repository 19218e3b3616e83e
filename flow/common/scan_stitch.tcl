proc scan_clock_root {iterm} {
  set seen 0
  while {$seen < 64} {
    incr seen
    set net [$iterm getNet]
    if {$net eq "NULL"} { return "" }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} { set driver $candidate }
    }
    if {$driver eq ""} { return "" }
    set inst [$driver getInst]
    set next [$inst findITerm CLK]
    if {$next eq "NULL"} {
      foreach candidate [$inst getITerms] {
        if {[$candidate isInputSignal]} { set next $candidate; break }
      }
    }
    if {$next eq "" || $next eq "NULL"} { return "" }
    set iterm $next
  }
  return ""
}

proc scan_drop_tie {net} {
  set loads [lmap iterm [$net getITerms] {
    if {[string match *tie* [[[$iterm getInst] getMaster] getName]]} continue
    set iterm
  }]
  if {[llength $loads] || [llength [$net getBTerms]]} return
  foreach iterm [$net getITerms] { odb::dbInst_destroy [$iterm getInst] }
  odb::dbNet_destroy $net
}

proc scan_q_net {inst} {
  set q [$inst findITerm Q]
  set net [$q getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_q"]
    $q connect $net
  }
  return $net
}

proc scan_serpentine {units column_um} {
  set column [expr {round($column_um * [[ord::get_db_block] getDbUnitsPerMicron])}]
  set keyed {}
  foreach unit $units {
    lassign [[lindex $unit 0] getLocation] x y
    set index [expr {$x / $column}]
    lappend keyed [list $index [expr {$index % 2 ? -$y : $y}] $unit]
  }
  return [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lindex $entry 2 }]
}

proc scan_stitch {} {
  set block [ord::get_db_block]

  # SCAN FLOPS AND DOMAINS
  set flops {}
  foreach inst [$block getInsts] {
    if {[$inst findITerm SCE] eq "NULL" || [$inst findITerm SCD] eq "NULL"} continue
    set root [scan_clock_root [$inst findITerm CLK]]
    if {$root ni {clk ring_clk}} {
      utl::error FLW 920 "[$inst getName] is clocked from '$root', not clk or ring_clk"
    }
    dict set flops $inst $root
  }

  # A synchronizer's first stage is stitched just ahead of its second stage, so that its
  # output feeds that one flop only.
  set second_of {}
  dict for {inst root} $flops {
    if {![string match *first_stage* [$inst getName]]} continue
    set partner ""
    foreach iterm [[[$inst findITerm Q] getNet] getITerms] {
      set other [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "D" && [dict exists $flops $other]} { set partner $other }
    }
    if {$partner eq ""} { utl::error FLW 921 "no second stage after [$inst getName]" }
    dict set second_of $inst $partner
  }
  set seconds [dict values $second_of]
  set units {clk {} ring_clk {}}
  dict for {inst root} $flops {
    if {$inst in $seconds} continue
    if {[dict exists $second_of $inst]} {
      dict lappend units $root [list $inst [dict get $second_of $inst]]
    } else {
      dict lappend units $root [list $inst]
    }
  }

  # CHAIN ORDER
  # Chains 0 to 2 take the core flops in three bands from south to north, and chain 3 the
  # ring flops. Each runs west to east in a serpentine of columns, from its scan_in pin on
  # the west edge to its scan_out pin on the east edge.
  set core_units [lsort -command {apply {{a b} {
    expr {[lindex [[lindex $a 0] getLocation] 1] - [lindex [[lindex $b 0] getLocation] 1]}
  }}} [dict get $units clk]]
  set band [expr {([llength $core_units] + 2) / 3}]
  set chains {}
  for {set k 0} {$k < 3} {incr k} {
    lappend chains [scan_serpentine [lrange $core_units [expr {$k * $band}] [expr {($k + 1) * $band - 1}]] 40.0]
  }
  lappend chains [scan_serpentine [dict get $units ring_clk] 40.0]

  # STITCHING
  set enable [[$block findBTerm scan_en] getNet]
  for {set k 0} {$k < 4} {incr k} {
    set chain [concat {*}[lindex $chains $k]]
    if {![llength $chain]} { utl::error FLW 922 "scan chain $k is empty" }
    set previous [[$block findBTerm "scan_in\[$k\]"] getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "scan_in_$k"]
      [$block findBTerm "scan_in\[$k\]"] connect $previous
    }
    foreach inst $chain {
      foreach {pin net} [list SCD $previous SCE $enable] {
        set iterm [$inst findITerm $pin]
        if {[$iterm getNet] ne "NULL"} { $iterm disconnect }
        $iterm connect $net
      }
      set previous [scan_q_net $inst]
    }

    # The RTL ties scan_out low. The port takes the last flop's output, and the tie goes
    # once nothing else hangs on it, since tie cells are shared only after this step.
    set port [$block findBTerm "scan_out\[$k\]"]
    set old [$port getNet]
    if {$old ne "NULL"} {
      $port disconnect
      scan_drop_tie $old
    }
    $port connect $previous
    utl::info FLW 923 "scan chain $k: [llength $chain] flops"
  }
}
