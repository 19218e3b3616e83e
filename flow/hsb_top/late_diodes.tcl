# LATE ANTENNA DIODES
# A partition's output pin claims its driver's diffusion on every layer, while in the GDS
# the driver may join the pin only through a higher metal of the partition's own route.
# check_antennas therefore passes gates that a partition drives where the GDS breaks the
# rule. Such a gate needs a diode that the router joins on Metal1 or Metal2, so a diode
# counts only when it stands in the gate's row within 2 um. One further off may be joined
# only through Metal4 and leave the gate's lower metal unprotected. Every such gate, and
# every partition input, that has no diode so placed gets one here, and legalization puts
# it on the nearest free site. The seed SRAM's inputs get one too, because the SRAM's own
# wire takes up to 35% of the limit (ANTENNAMAXAREACAR in its LEF), which leaves the top's
# wire less room.
source [file join [file dirname [info script]] diodes.tcl]
set block [ord::get_db_block]

proc diode_on_net { net label } {
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if { [[$inst getMaster] getName] eq "sg13g2_antennanp" &&
      [$inst getName] in [list diode_$label fix_diode_$label] } {
      return 1
    }
  }
  return 0
}

proc diode_beside { net gate } {
  set reach [expr { round(2.0 * [[ord::get_db_tech] getDbUnitsPerMicron]) }]
  set box [$gate getBBox]
  foreach iterm [$net getITerms] {
    set diode [$iterm getInst]
    if { [[$diode getMaster] getName] ne "sg13g2_antennanp" } {
      continue
    }
    set other [$diode getBBox]
    if { [$other yMin] == [$box yMin] && [$other xMin] <= [$box xMax] + $reach &&
      [$other xMax] >= [$box xMin] - $reach } {
      return 1
    }
  }
  return 0
}

# A name that an earlier stage took on another net gets a suffix.
proc late_diode { net label x y } {
  set name $label
  for {set index 1} {[[ord::get_db_block] findInst fix_diode_$name] ne "NULL"} {incr index} {
    set name ${label}_$index
  }
  add_diode $net $name $x $y fix_diode
}

proc signal_net { net } {
  if { $net eq "NULL" || [$net getSigType] ni {SIGNAL RESET SCAN} } {
    return 0
  }
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] && [string match sg13g2_tie* [[[$iterm getInst] getMaster] getName]] } {
      return 0
    }
  }
  return 1
}

set late_inputs 0
set late_gates 0
set late_sram 0
foreach macro [$block getInsts] {
  set master [[$macro getMaster] getName]
  if { ![[$macro getMaster] isBlock] } {
    continue
  }
  set box [$macro getBBox]
  foreach iterm [$macro getITerms] {
    set net [$iterm getNet]
    set pin [[$iterm getMTerm] getName]
    if { ![signal_net $net] || $pin in {clk A_CLK} } {
      continue
    }
    regsub -all {[^A-Za-z0-9]+} "[$macro getName]_$pin" _ label
    if { [$iterm isInputSignal] } {
      if { ![diode_on_net $net $label] } {
        lassign [$iterm getAvgXY] found x y
        late_diode $net $label {*}[outside $box $x $y]
        if { $master eq "hsb_head" } {
          incr late_inputs
        } else {
          incr late_sram
        }
      }
      continue
    }
    if { $master ne "hsb_head" } {
      continue
    }
    foreach sink [$net getITerms] {
      set gate [$sink getInst]
      if { ![$sink isInputSignal] || [[$gate getMaster] isBlock] ||
        [[$gate getMaster] getName] eq "sg13g2_antennanp" } {
        continue
      }
      regsub -all {[^A-Za-z0-9]+} "[$gate getName]_[[$sink getMTerm] getName]" _ label
      if { ![diode_beside $net $gate] } {
        late_diode $net $label {*}[$gate getLocation]
        incr late_gates
      }
    }
  }
}
puts "Final fix: late diodes at $late_inputs partition inputs, $late_gates gates that partitions drive, $late_sram SRAM inputs"

# Gates that a partition drives with no diode beside them, for the log after legalization
proc gates_without_diode {} {
  set block [ord::get_db_block]
  set gates 0
  foreach macro [$block getInsts] {
    if { [[$macro getMaster] getName] ne "hsb_head" } {
      continue
    }
    foreach iterm [$macro getITerms] {
      set net [$iterm getNet]
      if { ![$iterm isOutputSignal] || ![signal_net $net] } {
        continue
      }
      foreach sink [$net getITerms] {
        set gate [$sink getInst]
        if { [$sink isInputSignal] && ![[$gate getMaster] isBlock] &&
          [[$gate getMaster] getName] ne "sg13g2_antennanp" && ![diode_beside $net $gate] } {
          incr gates
        }
      }
    }
  }
  return $gates
}
