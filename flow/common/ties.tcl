# Shared tie cells, made after global placement in place of the flow's one tie cell a pin.
# Nearby loads of one constant share a tie cell at their center. The caps are derived in
# the floorplan notes, section Tie cells.
set ::tie_fanout_cap 8        ;# Liberty default_max_fanout
set ::tie_span_cap 100.0      ;# half-perimeter of a group's box, um

proc tie_load_xy { iterm } {
  lassign [$iterm getAvgXY] found x y
  if { !$found } {
    set box [[$iterm getInst] getBBox]
    set x [expr { ([$box xMin] + [$box xMax]) / 2 }]
    set y [expr { ([$box yMin] + [$box yMax]) / 2 }]
  }
  return [list $x $y]
}

proc tie_box { loads } {
  set xs [lmap load $loads { lindex $load 1 }]
  set ys [lmap load $loads { lindex $load 2 }]
  return [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] \
    [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::max {*}$ys]]
}

# A group may not reach over a macro or a partition, halo included, other than the block
# whose own pins it ties.
proc tie_crosses_block { box owner } {
  lassign $box x1 y1 x2 y2
  dict for {name keep} $::tie_keepouts {
    if { $name eq $owner } {
      continue
    }
    lassign $keep k1 l1 k2 l2
    if { $x1 < $k2 && $k1 < $x2 && $y1 < $l2 && $l1 < $y2 } {
      return 1
    }
  }
  return 0
}

# Loads are cut in two along the longer side of their box, at a multiple of the fanout
# cap, until every group meets both caps and reaches over no block.
proc tie_groups { loads owner } {
  set count [llength $loads]
  set box [tie_box $loads]
  lassign $box x1 y1 x2 y2
  set span [expr { ($x2 - $x1) + ($y2 - $y1) }]
  if { $count == 1 || ($count <= $::tie_fanout_cap && $span <= $::tie_span_dbu && ![tie_crosses_block $box $owner]) } {
    return [list $loads]
  }
  if { $x2 - $x1 >= $y2 - $y1 } {
    set sorted [lsort -integer -index 1 [lsort -integer -index 2 [lsort -index 3 $loads]]]
  } else {
    set sorted [lsort -integer -index 2 [lsort -integer -index 1 [lsort -index 3 $loads]]]
  }
  set groups [expr { int(ceil(double($count) / $::tie_fanout_cap)) }]
  if { $groups > 1 } {
    set first [expr { $::tie_fanout_cap * (($groups + 1) / 2) }]
  } else {
    set first [expr { $count / 2 }]
  }
  return [concat [tie_groups [lrange $sorted 0 [expr { $first - 1 }]] $owner] \
    [tie_groups [lrange $sorted $first end] $owner]]
}

proc share_ties {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set ::tie_span_dbu [expr { round($::tie_span_cap * $dbu) }]

  # KEEP-OUTS
  set halo [expr { round(10.0 * $dbu) }]
  set ::tie_keepouts {}
  foreach inst [$block getInsts] {
    if { ![[$inst getMaster] isBlock] } {
      continue
    }
    set box [$inst getBBox]
    dict set ::tie_keepouts [$inst getName] [list [expr { [$box xMin] - $halo }] [expr { [$box yMin] - $halo }] \
      [expr { [$box xMax] + $halo }] [expr { [$box yMax] + $halo }]]
  }

  set report {}
  foreach kind {HIGH LOW} {
    lassign $::env(TIE_$kind) cell port
    set master [[ord::get_db] findMaster $cell]

    # LOADS OF THE CONSTANT
    # Pins of a macro or partition are kept apart from cell pins and from other blocks,
    # so that a tie net stays on one side of a block.
    set old_ties {}
    set loads {}
    foreach inst [$block getInsts] {
      if { [$inst getMaster] ne $master } {
        continue
      }
      lappend old_ties $inst
      set net [[$inst findITerm $port] getNet]
      if { $net eq "NULL" } {
        continue
      }
      foreach iterm [$net getITerms] {
        if { [$iterm getInst] eq $inst } {
          continue
        }
        set load_inst [$iterm getInst]
        set owner [expr { [[$load_inst getMaster] isBlock] ? [$load_inst getName] : "" }]
        dict lappend loads $owner [list $iterm {*}[tie_load_xy $iterm] \
          "[$load_inst getName]/[[$iterm getMTerm] getName]"]
      }
      if { [llength [$net getBTerms]] } {
        utl::error FLW 970 "tie net [$net getName] reaches a port"
      }
    }

    # OLD TIES OUT
    foreach inst $old_ties {
      set net [[$inst findITerm $port] getNet]
      odb::dbInst_destroy $inst
      if { $net ne "NULL" } {
        foreach iterm [$net getITerms] {
          $iterm disconnect
        }
        odb::dbNet_destroy $net
      }
    }

    # ONE TIE A GROUP
    set made 0
    set fanouts {}
    set spans {}
    dict for {owner owned} $loads {
      foreach group [tie_groups $owned $owner] {
        set name [format "tie_%s_%d" [string tolower $kind] $made]
        set tie [odb::dbInst_create $block $master $name]
        set net [odb::dbNet_create $block "${name}_net"]
        [$tie findITerm $port] connect $net
        foreach load $group {
          [lindex $load 0] connect $net
        }
        lassign [tie_box $group] x1 y1 x2 y2
        set x [expr { ($x1 + $x2) / 2 - [$master getWidth] / 2 }]
        set y [expr { ($y1 + $y2) / 2 - [$master getHeight] / 2 }]
        $tie setLocation $x $y
        $tie setPlacementStatus PLACED

        # A tie whose loads share a fence joins it, or legalization pushes it out.
        set groups [lsort -unique [lmap load $group { [[lindex $load 0] getInst] getGroup }]]
        if { [llength $groups] == 1 && [lindex $groups 0] ne "NULL" } {
          [lindex $groups 0] addInst $tie
        }
        lappend fanouts [llength $group]
        lappend spans [expr { (($x2 - $x1) + ($y2 - $y1)) / double($dbu) }]
        incr made
      }
    }
    set loads_total [tcl::mathop::+ 0 {*}$fanouts]
    lappend report $kind [llength $old_ties] $made $loads_total $fanouts $spans
    utl::info FLW 971 "tie $kind: [llength $old_ties] cells before, $made after, for $loads_total pins"
  }
  tie_histogram $report
}

# Fanout and span of the new tie nets, for the run record.
proc tie_histogram { report } {
  foreach {kind before after pins fanouts spans} $report {
    if { $after == 0 } {
      continue
    }
    set by_fanout {}
    foreach fanout $fanouts {
      dict incr by_fanout $fanout
    }
    puts "tie $kind fanout: [lsort -integer -stride 2 -index 0 $by_fanout]"
    set by_span {}
    foreach span $spans {
      dict incr by_span [expr { int($span / 20) * 20 }]
    }
    puts "tie $kind span, um (20 um bins, lower edge): [lsort -integer -stride 2 -index 0 $by_span]"
    puts [format "tie %s span: mean %.1f um, largest %.1f um" $kind \
      [expr { [tcl::mathop::+ {*}$spans] / $after }] [tcl::mathfunc::max {*}$spans]]
  }
}

# Reach of each tie once legalized: the farthest load from the tie's output pin. Groups on a
# partition's or macro's pins can land far from them where no row lies near.
proc report_tie_reach {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set reaches {}
  foreach inst [$block getInsts] {
    if { ![string match tie_* [$inst getName]] } {
      continue
    }
    set output [lindex [lmap iterm [$inst getITerms] { expr { [$iterm isOutputSignal] ? $iterm : [continue] } }] 0]
    set net [$output getNet]
    if { $net eq "NULL" } {
      continue
    }
    lassign [tie_load_xy $output] tx ty
    set farthest 0
    foreach iterm [$net getITerms] {
      lassign [tie_load_xy $iterm] x y
      set farthest [expr { max($farthest, abs($x - $tx) + abs($y - $ty)) }]
    }
    lappend reaches [list [$inst getName] [expr { $farthest / double($dbu) }]]
  }
  set over [lsort -real -decreasing -index 1 [lsearch -all -inline -exact -not \
    [lmap entry $reaches { expr { [lindex $entry 1] > 2 * $::tie_span_cap ? $entry : "" } }] ""]]
  utl::info FLW 972 [format "tie reach: %d ties, %d reach over %.0f um" [llength $reaches] [llength $over] \
    [expr { 2 * $::tie_span_cap }]]
  foreach entry [lrange $over 0 9] {
    puts [format "  %s reaches %.0f um" {*}$entry]
  }
}
