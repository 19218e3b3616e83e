# PIN WINDOWS
# A whole-layer obstruction also covers the block's own pins, where the router above then
# finds no access. Each pin is cut out of it with one track pitch around it.
proc obstruction_without_pins {die holes} {
  lassign $die die_x0 die_y0 die_x1 die_y1
  set ys [list $die_y0 $die_y1]
  foreach hole $holes { lappend ys [lindex $hole 1] [lindex $hole 3] }
  set ys [lsort -integer -unique $ys]
  set rects {}
  foreach y0 [lrange $ys 0 end-1] y1 [lrange $ys 1 end] {
    set cuts {}
    foreach hole $holes {
      lassign $hole x0 hole_y0 x1 hole_y1
      if {$hole_y0 <= $y0 && $hole_y1 >= $y1} { lappend cuts [list $x0 $x1] }
    }
    set x $die_x0
    foreach cut [lsort -integer -index 0 $cuts] {
      lassign $cut x0 x1
      if {$x0 > $x} { lappend rects [list $x $y0 $x0 $y1] }
      set x [expr {max($x, $x1)}]
    }
    if {$x < $die_x1} { lappend rects [list $x $y0 $die_x1 $y1] }
  }

  # merge slabs that continue a rectangle of the same width
  set merged {}
  set open_at {}
  foreach rect $rects {
    lassign $rect x0 y0 x1 y1
    set key "$x0 $x1"
    if {[dict exists $open_at $key]} {
      set index [dict get $open_at $key]
      if {[lindex $merged $index 3] == $y0} {
        lset merged $index 3 $y1
        continue
      }
    }
    dict set open_at $key [llength $merged]
    lappend merged $rect
  }
  return $merged
}

proc write_abstract_with_pin_windows {lef} {
  write_abstract_lef -bloat_occupied_layers $lef
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set box [$block getDieArea]
  set die [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  set holes {}
  foreach term [$block getBTerms] {
    foreach pin [$term getBPins] {
      foreach shape [$pin getBoxes] {
        set layer [$shape getTechLayer]
        set bloat [$layer getPitch]
        dict lappend holes [$layer getName] [list [expr {max([$shape xMin] - $bloat, [$box xMin])}] \
          [expr {max([$shape yMin] - $bloat, [$box yMin])}] [expr {min([$shape xMax] + $bloat, [$box xMax])}] \
          [expr {min([$shape yMax] + $bloat, [$box yMax])}]]
      }
    }
  }
  set file [open $lef]
  set text [read $file]
  close $file
  if {![regexp -indices {\n  OBS\n.*?\n  END\n} $text span]} { utl::error FLW 940 "no obstruction in $lef" }
  set obstruction "\n  OBS\n"
  foreach {- layer} [regexp -all -inline {LAYER (\S+) ;} [string range $text {*}$span]] {
    append obstruction "    LAYER $layer ;\n"
    set layer_holes [expr {[dict exists $holes $layer] ? [dict get $holes $layer] : {}}]
    foreach rect [obstruction_without_pins $die $layer_holes] {
      append obstruction "     RECT  [join [lmap value $rect { expr {$value / double($dbu)} }]] ;\n"
    }
  }
  append obstruction "  END\n"
  set file [open $lef w]
  puts -nonewline $file [string replace $text {*}$span $obstruction]
  close $file
}

# PIN ANTENNA AREAS
# The cells' antenna areas as their LEFs give them, by MACRO/PIN. A gate area counts for the
# OXIDE1 model only, and a pin with entries on several layers keeps the largest, as
# check_antennas reads it.
proc lef_antenna_areas {lefs} {
  set masters {}
  set gates {}
  set diffusions {}
  foreach lef $lefs {
    set file [open $lef]
    set text [read $file]
    close $file
    set macro ""
    set pin ""
    set model OXIDE1
    foreach line [split $text "\n"] {
      set words [regexp -all -inline {\S+} $line]
      switch -- [lindex $words 0] {
        MACRO {
          set macro [lindex $words 1]
          lappend masters $macro
        }
        PIN {
          set pin $macro/[lindex $words 1]
          set model OXIDE1
        }
        ANTENNAMODEL {
          set model [lindex $words 1]
        }
        ANTENNAGATEAREA {
          if {$model eq "OXIDE1"} {
            set area [lindex $words 1]
            if {![dict exists $gates $pin] || [dict get $gates $pin] < $area} { dict set gates $pin $area }
          }
        }
        ANTENNADIFFAREA {
          set area [lindex $words 1]
          if {![dict exists $diffusions $pin] || [dict get $diffusions $pin] < $area} { dict set diffusions $pin $area }
        }
      }
    }
  }
  return [list $masters $gates $diffusions]
}

# Each input pin of the block gets the gate area of the cell inputs on its net, and each
# output the diffusion area of its driver, so that the level above can judge the antennas
# of its wires to the block. The wires inside the block are not counted.
proc add_pin_antenna_areas {lef cell_lefs} {
  lassign [lef_antenna_areas $cell_lefs] masters gates diffusions
  set figures {}
  set bare {}
  foreach term [[ord::get_db_block] getBTerms] {
    set net [$term getNet]
    if {[$term getSigType] in {POWER GROUND} || $net eq "NULL"} { continue }
    set gate 0.0
    set diffusion 0.0
    foreach iterm [$net getITerms] {
      set master [[[$iterm getInst] getMaster] getName]
      if {$master ni $masters} { utl::error FLW 968 "no LEF among [llength $cell_lefs] gives $master, on [$term getName]" }
      set key $master/[[$iterm getMTerm] getName]
      if {[$iterm isInputSignal] && [dict exists $gates $key]} {
        set gate [expr {$gate + [dict get $gates $key]}]
      } elseif {[$iterm isOutputSignal] && [dict exists $diffusions $key]} {
        set diffusion [expr {$diffusion + [dict get $diffusions $key]}]
      }
    }
    set layer [[[lindex [[lindex [$term getBPins] 0] getBoxes] 0] getTechLayer] getName]
    if {[$term getIoType] eq "INPUT" && $gate > 0} {
      dict set figures [$term getName] [list "    ANTENNAMODEL OXIDE1 ;" \
        "      ANTENNAGATEAREA [format %.6g $gate] LAYER $layer ;"]
    } elseif {[$term getIoType] eq "OUTPUT" && $diffusion > 0} {
      dict set figures [$term getName] [list "    ANTENNADIFFAREA [format %.6g $diffusion] LAYER $layer ;"]
    } else {
      lappend bare [$term getName]
    }
  }
  puts "abstract: antenna areas on [dict size $figures] pins, none on [llength $bare]: [lsort -dictionary $bare]"

  # The figures go after the pin's USE, ahead of its first PORT.
  set file [open $lef]
  set lines [split [read $file] "\n"]
  close $file
  set written {}
  set pin ""
  foreach line $lines {
    regexp {^  PIN (\S+)$} $line -> pin
    if {$line eq "    PORT" && [dict exists $figures $pin]} {
      lappend written {*}[dict get $figures $pin]
      dict unset figures $pin
    }
    lappend written $line
  }
  if {[dict size $figures]} {
    utl::error FLW 969 "[dict size $figures] pins not found in $lef: [lrange [dict keys $figures] 0 4]"
  }
  set file [open $lef w]
  puts -nonewline $file [join $written "\n"]
  close $file
}
