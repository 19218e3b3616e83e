source [file join [file dirname [info script]] geometry.tcl]

set block [ord::get_db_block]

proc port_names { pattern } {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if { [regexp $pattern [$bterm getName]] } {
      lappend names [$bterm getName]
    }
  }
  if { $names == {} } {
    error "no port matches $pattern"
  }
  return [lsort -dictionary $names]
}

# Pins on an edge along x run on Metal2, pins on an edge along y on Metal3.
# Each is 1 um long and lies wholly inside the die, so its center sits half a
# micron in from the edge.
set inset 0.5

proc pins_along_x { names x_start pitch y } {
  set x $x_start
  foreach name $names {
    place_pin -pin_name $name -layer Metal2 -location [list $x $y] -pin_size {0.2 1.0}
    set x [expr { $x + $pitch }]
  }
}

proc pins_along_y { names x y_start pitch } {
  set y $y_start
  foreach name $names {
    place_pin -pin_name $name -layer Metal3 -location [list $x $y] -pin_size {1.0 0.2}
    set y [expr { $y + $pitch }]
  }
}

# RASTERIZER
# Half of the beat on each of the notch's inner edges, starting at the inner
# corner, where the aligner sits.
set corner_offset 6.0
pins_along_x [concat [port_names {^rast_(valid|sof|ready)$}] [port_names {^rast_data\[([0-9]|[1-5][0-9]|6[0-3])\]$}]] \
  [expr { $half_width + $corner_offset }] 0.96 [expr { $half_height - $inset }]
pins_along_y [port_names {^rast_data\[(6[4-9]|[7-9][0-9]|1[0-2][0-9])\]$}] \
  [expr { $half_width - $inset }] [expr { $half_height + $corner_offset }] 0.84

# HEAD-DRIVER LINKS
# Each link leaves the south edge below its head's driver pins, and head 0's
# at the west end, at the foot of the west margin.
set block_heads {}
foreach inst [$block getInsts] {
  if { [regexp {^u_head([0-3])$} [$inst getName] -> index] } {
    dict set block_heads $index $inst
  }
}
set link_pitch 0.96
foreach index {0 1 2 3} {
  set names [concat [port_names "^hd${index}_(valid|last|ready)\$"] [port_names "^hd${index}_data\\\["]]
  set span [expr { $link_pitch * ([llength $names] - 1) }]
  if { $index == 0 } {
    set start [expr { $core_x + 10.0 }]
  } else {
    set xs {}
    foreach iterm [[dict get $block_heads $index] getITerms] {
      if { [string match hd_* [[$iterm getMTerm] getName]] } {
        lappend xs [lindex [$iterm getAvgXY] 1]
      }
    }
    set center [expr { [tcl::mathop::+ {*}$xs] / double([llength $xs]) / $dbu }]
    set start [expr { round(($center - $span / 2) / $link_pitch) * $link_pitch }]
  }
  pins_along_x $names $start $link_pitch $inset
}

# CLOCKS, RING, RESETS AND TEST
# The clock pin faces the spine, where the H-tree trunk starts; the others
# stack around it on the west edge.
set spine_middle [expr { ($spine_bottom + $half_height) / 2 }]
set west_pitch 2.52
set west_low [concat \
  [port_names {^scan_in\[}] [port_names {^scan_out\[}] \
  [port_names {^(scan_en|test_mode|rst_n|ring_rst_n)$}] [port_names {^ring_clk$}]]
set west_high [concat \
  [port_names {^ring_in_valid$}] [port_names {^ring_in_data\[}] \
  [port_names {^ring_out_valid$}] [port_names {^ring_out_data\[}]]
pins_along_y [port_names {^clk$}] $inset $spine_middle $west_pitch
pins_along_y $west_low $inset [expr { $spine_middle - $west_pitch * [llength $west_low] }] $west_pitch
pins_along_y $west_high $inset [expr { $spine_middle + $west_pitch }] $west_pitch

# Every port must have a side.
foreach bterm [$block getBTerms] {
  if { [$bterm getSigType] != "POWER" && [$bterm getSigType] != "GROUND" && [$bterm getFirstPinPlacementStatus] == "NONE" } {
    error "port [$bterm getName] has no place"
  }
}
