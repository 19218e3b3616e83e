# DESIGN AND EXTRACTION
# The repair sees both corners at once, with sign-off's own parasitics of the routed layout.
proc read_routed_design { design sdc parasitics libs_slow libs_fast } {
  define_corners slow fast
  foreach corner {slow fast} libs [list $libs_slow $libs_fast] {
    foreach lib $libs {
      read_liberty -corner $corner $lib
    }
  }
  read_db $design
  source $::env(PLATFORM_DIR)/setRC.tcl
  set ::clock_tree_built 1
  read_sdc $sdc
  set_propagated_clock [all_clocks]
  foreach {corner file} {slow slow_1p08V_125C.spef fast fast_1p32V_m40C.spef} {
    read_spef -corner $corner $parasitics/$file
  }
}

# SNAPSHOT
# Cells that keep their place, master and connections keep their wires.
proc cell_signature { inst } {
  set pins {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    lappend pins "[[$iterm getMTerm] getName]:[expr { $net eq "NULL" ? "" : [$net getName] }]"
  }
  return [list [$inst getLocation] [[$inst getMaster] getName] [lsort $pins]]
}

proc snapshot {} {
  set signatures [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set signatures [$inst getName] [cell_signature $inst]
  }
  return $signatures
}

# SIZING
# The next size of the cell's family that the kit has, or nothing at the largest.
proc size_up { inst } {
  if { ![regexp {^(.*)_([0-9]+)$} [[$inst getMaster] getName] -> family size] } {
    return ""
  }
  foreach bigger {2 4 8 16} {
    set stronger [[ord::get_db] findMaster ${family}_$bigger]
    if { $bigger > $size && $stronger ne "NULL" } {
      $inst swapMaster $stronger
      return ${family}_$bigger
    }
  }
  return ""
}

# LOCKED CELLS
# Only new and resized cells move, in the legalization and in the antenna rounds after it.
# The cells locked here are placed again before the database is written, and only those:
# a test on isFixed, which a LOCKED cell reports, had left all of them locked, and a second
# round then resized three in place (DPL-0033).
proc lock_unchanged_cells { before } {
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if { [dict exists $before $name] && [dict get $before $name] eq [cell_signature $inst] && \
      [$inst getPlacementStatus] eq "PLACED" } {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  return $locked
}

# CHANGED NETS
# Every net of a new, moved, resized or reconnected cell is routed again. With by_pins, a
# cell that kept its place and master has only the nets at its reconnected pins routed
# again, before and after: a delay stage on the H-tree then leaves the trunk's wires as they
# were. The result is the count of changed cells and a dictionary of the nets by name.
proc add_signal_net { nets_name net } {
  upvar $nets_name nets
  if { $net ne "NULL" && [$net getSigType] ni {POWER GROUND} } {
    dict set nets [$net getName] $net
  }
}

proc changed_nets { before by_pins } {
  set block [ord::get_db_block]
  set changed_insts 0
  set nets [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set signature [cell_signature $inst]
    if { [dict exists $before $name] && [dict get $before $name] eq $signature } {
      continue
    }
    incr changed_insts
    if { $by_pins && [dict exists $before $name] && \
      [lrange [dict get $before $name] 0 1] eq [lrange $signature 0 1] } {
      set old_pins [dict create]
      foreach pin [lindex [dict get $before $name] 2] {
        regexp {^([^:]*):(.*)$} $pin -> mterm net_name
        dict set old_pins $mterm $net_name
      }
      foreach iterm [$inst getITerms] {
        set mterm [[$iterm getMTerm] getName]
        set net [$iterm getNet]
        set net_name [expr { $net eq "NULL" ? "" : [$net getName] }]
        set old_name [expr { [dict exists $old_pins $mterm] ? [dict get $old_pins $mterm] : "" }]
        if { $net_name ne $old_name } {
          add_signal_net nets $net
          if { $old_name ne "" } {
            add_signal_net nets [$block findNet $old_name]
          }
        }
      }
      continue
    }
    foreach iterm [$inst getITerms] {
      add_signal_net nets [$iterm getNet]
    }
  }
  return [list $changed_insts $nets]
}

proc destroy_wires { nets } {
  dict for {name net} $nets {
    set wire [$net getWire]
    if { $wire ne "NULL" } {
      odb::dbWire_destroy $wire
    }
  }
}

# ANTENNAS
# Rerouted nets can break antenna rules again, so diodes and routing alternate until none is
# left, six rounds at most. The partition's ECO needs two; the top's first round still had
# four nets after three (top-full-1 then read nine beat-bus nets on Metal3 over the rule).
# The route script runs in the caller's scope, and the number of rounds is returned.
proc repair_antenna_rounds { route } {
  for {set round 0} {$round < 6 && [check_antennas]} {incr round} {
    repair_antennas
    uplevel 1 $route
  }
  return $round
}

# FILL AND RESULT
proc write_routed_result { locked results } {
  filler_placement $::env(FILL_CELLS)
  global_connect
  check_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  write_db $results/6_1_fill.odb
  write_sdc $results/6_1_fill.sdc
}
