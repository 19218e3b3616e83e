set check "REFERENCE ARRIVAL"
set views_constraints [expr {$::env(BUDGET_LEVEL) eq "head"}]
source [file join [file dirname [info script]] budget_session.tcl]

proc early {pin} { get_property $pin arrival_min_rise }
proc late {pin} { get_property $pin arrival_max_rise }
proc nominal {pin} { expr {([early $pin] + [late $pin]) / 2.0} }
proc level_of {name} {
  if {[regexp {^u_head(\d)/} $name -> copy]} { return head$copy }
  return top
}

# Flops on clk, clock gates aside, as the views count them for the insertion.
proc clock_flops {} {
  worst_slack -max
  set flops {}
  foreach pin [all_registers -clock clk -edge_triggered -clock_pins] {
    set cell [get_property [get_cells -of_objects $pin] ref_name]
    if {![string match sg13g2_* $cell] || [string match sg13g2_slgcp* $cell]} continue
    if {abs([late $pin]) > 1.0e6 || abs([early $pin]) > 1.0e6} continue
    lappend flops $pin
  }
  return $flops
}

# Latest arrival and slowest edge at the first cells behind a clock pin.
proc first_cells {first} {
  set arrival [tcl::mathfunc::max {*}[lmap pin $first {late $pin}]]
  set slew [tcl::mathfunc::max {*}[lmap pin $first {get_property $pin slew_max_rise}]]
  return [list $arrival $slew]
}

proc mean_late {pins} {
  set sum 0.0
  foreach pin $pins { set sum [expr {$sum + [late $pin]}] }
  return [expr {$sum / [llength $pins]}]
}

if {$level eq "head"} {
  # VIEWS' INSERTION
  # As the views measure it, with no driver on the clock pin, and then with the edge that
  # the top delivers (BUDGET_CLOCK_SLEW, in ns, from the flat run).
  set_propagated_clock [all_clocks]
  set flops [clock_flops]
  if {![llength $flops]} {
    puts "$check FAIL: head $corner, no flop on clk"
    exit 1
  }
  set first [get_pins -of_objects [get_nets clk] -filter "direction == input"]
  lassign [first_cells $first] arrival slew
  puts [format "head %s, ideal edge at clk: %d flops, mean late arrival %.4f ns, first cells at %.4f ns with a %.3f ns slew, insertion inside %.4f ns" \
    $corner [llength $flops] [mean_late $flops] $arrival $slew [expr {[mean_late $flops] - $arrival}]]
  if {[info exists ::env(BUDGET_CLOCK_SLEW)]} {
    set_input_transition $::env(BUDGET_CLOCK_SLEW) [get_ports clk]
    lassign [first_cells $first] arrival slew
    puts [format "head %s, %.3f ns edge at clk: mean late arrival %.4f ns, first cells at %.4f ns with a %.3f ns slew, insertion inside %.4f ns" \
      $corner $::env(BUDGET_CLOCK_SLEW) [mean_late $flops] $arrival $slew [expr {[mean_late $flops] - $arrival}]]
  }
  puts "$check PASS: head $corner"
  exit 0
}

if {$level eq "views"} {
  # VIEWS' MODEL
  # The partitions' flops stand at the pin's arrival plus the views' insertion.
  set file [open $::env(BUDGET_VIEW_DIR)/hsb_head_[dict get {slow slow typ typ fast fast} $corner].insertion]
  set insertion [string trim [read $file]]
  close $file
  set flops [clock_flops]
  set top_mean [mean_late $flops]
  puts "\nVIEWS $corner"
  puts [format "top    %5d flops, mean late %.4f ns" [llength $flops] $top_mean]
  set sum 0.0
  foreach copy {0 1 2 3} {
    set pin [get_pins u_head$copy/clk]
    set sum [expr {$sum + [late $pin] + $insertion}]
    puts [format "u_head%d/clk: late arrival %.4f ns, slew %.3f ns, with the views' insertion %.4f ns: %.4f ns" $copy \
      [late $pin] [get_property $pin slew_max_rise] $insertion [expr {[late $pin] + $insertion}]]
  }
  puts [format "partitions' flops as the views model them: mean late %.4f ns, %.4f ns after the top's" [expr {$sum / 4}] \
    [expr {$sum / 4 - $top_mean}]]
  foreach name [array names ::clock_arrival::chosen clk,*] {
    set pin $::clock_arrival::chosen($name)
    puts [format "views reference %s: late %.4f ns, nominal %.4f ns" [get_full_name $pin] [late $pin] [nominal $pin]]
  }
  puts "\n$check PASS: views $corner"
  exit 0
}

# FLAT ARRIVALS BY LEVEL
set flops [clock_flops]
set by_level {}
foreach pin $flops {
  dict lappend by_level [level_of [get_full_name $pin]] $pin
}
puts "\nFLAT $corner"
set all_sum 0.0
foreach where [lsort [dict keys $by_level]] {
  set pins [dict get $by_level $where]
  set nominal_sum 0.0
  foreach pin $pins { set nominal_sum [expr {$nominal_sum + [nominal $pin]}] }
  set all_sum [expr {$all_sum + $nominal_sum}]
  puts [format "%-6s %5d flops, mean late %.4f ns, mean nominal %.4f ns" $where [llength $pins] [mean_late $pins] \
    [expr {$nominal_sum / [llength $pins]}]]
}
set all_mean [expr {$all_sum / [llength $flops]}]

# PARTITION CLOCK PINS
# The first cells behind each partition's clk pin, with the driver that the top gives it.
foreach copy {0 1 2 3} {
  set first [get_pins -of_objects [get_nets u_head$copy/clk] -filter "direction == input"]
  set first [lsearch -all -inline -not -exact [lmap pin $first {expr {[get_property $pin is_hierarchical] ? "" : $pin}}] ""]
  lassign [first_cells $first] arrival slew
  set inside [expr {[mean_late [dict get $by_level head$copy]] - $arrival}]
  puts [format "u_head%d/clk: late arrival %.4f ns, slew %.3f ns, mean flop insertion inside %.4f ns" $copy $arrival \
    $slew $inside]
}

# REFERENCE REGISTERS
# The flat SDC's pick, and the top's own register nearest the mean of the top's flops alone,
# which is the pick of sign-off with the partitions' views.
foreach name [array names ::clock_arrival::chosen clk,*] {
  set flat $::clock_arrival::chosen($name)
}
set top_sum 0.0
foreach pin [dict get $by_level top] { set top_sum [expr {$top_sum + [nominal $pin]}] }
set top_mean [expr {$top_sum / [llength [dict get $by_level top]]}]
set views ""
foreach pin [dict get $by_level top] {
  if {$views eq "" || abs([nominal $pin] - $top_mean) < abs([nominal $views] - $top_mean)} { set views $pin }
}
puts [format "flat reference %s: late %.4f ns, nominal %.4f ns (mean of all flops %.4f ns)" [get_full_name $flat] \
  [late $flat] [nominal $flat] $all_mean]
puts [format "views reference %s: late %.4f ns, nominal %.4f ns (mean of the top's flops %.4f ns)" [get_full_name $views] \
  [late $views] [nominal $views] $top_mean]
puts [format "difference: %.4f ns late" [expr {[late $flat] - [late $views]}]]
puts "\n$check PASS: top $corner"
