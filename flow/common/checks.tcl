proc check_constraints {} {
  utl::redirectStringBegin
  check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks
  set found [string trim [utl::redirectStringEnd]]
  if {$found ne ""} {
    puts $found
    utl::error FLW 930 "check_setup found unconstrained or unclocked paths"
  }
}

proc check_supply_pins {} {
  set missing 0
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
      if {[$iterm getNet] eq "NULL"} {
        incr missing
        if {$missing <= 10} { puts "unconnected supply pin [$inst getName]/[[$iterm getMTerm] getName]" }
      }
    }
  }
  if {$missing} { utl::error FLW 931 "$missing supply pins are unconnected" }
}

# Every placed cell and macro must reach the pins through the grid.
proc check_grid {} {
  foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net} message]} {
      utl::error FLW 932 "$net grid: $message"
    }
  }
}

proc check_legal_placement {} {
  set violations [check_placement -verbose]
  if {$violations ne "" && $violations != 0} {
    utl::error FLW 933 "check_placement found $violations violations"
  }
}
