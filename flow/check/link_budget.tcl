set check "LINK BUDGET"
source [file join [file dirname [info script]] budget_session.tcl]
set table $::env(BUDGET_TABLE)
file mkdir [file dirname $table]

# A clock point is a pin or the clock port, by object or by its name in the flat paths.
proc point {name} {
  if {[string match _*_p_Pin $name]} { return $name }
  if {[info exists ::points($name)]} { return $::points($name) }
  return [get_ports $name]
}
proc early {pin} { get_property [point $pin] arrival_min_rise }
proc late {pin} { get_property [point $pin] arrival_max_rise }
proc nominal {pin} { expr {([early $pin] + [late $pin]) / 2.0} }

proc group_of {port} {
  foreach {group pattern} {scan_in[3] {scan_in\[3\]} scan_in[2:0] {scan_in\[[0-2]\]} ring_in {ring_in_.*} \
    west_in {west_in_.*} east_in {east_in_.*}} {
    if {[regexp "^$pattern\$" $port]} { return $group }
  }
  return ""
}

# Worst hold paths through a port pin, one to each capture flop.
proc link_paths {pin} {
  find_timing_paths -path_delay min -through $pin -group_path_count 20 -endpoint_path_count 1 -unique_paths_to_endpoint
}

if {$level eq "head"} {
  # STANDALONE PARTITION
  # The capture flops of the link and chain inputs, the reference registers that their
  # budgets count from, and the first cells behind the clock pins.
  foreach name {link_min ring_link_min} {
    if {![info exists ::$name]} {
      puts "$check FAIL: head $corner, the SDC sets no $name"
      exit 1
    }
  }
  set found {}
  foreach port [get_ports -quiet {west_in_* east_in_* scan_in* ring_in_*}] {
    foreach end [link_paths $port] {
      lappend found [list [[$end target_clk_path] pin] [get_name [$end target_clk]]]
    }
  }
  if {![llength $found]} {
    puts "$check FAIL: head $corner, no hold path through a link input"
    exit 1
  }
  set file [open $table w]
  puts $file [join [list budget $::link_min $::ring_link_min] \t]
  foreach entry [lsort -unique $found] {
    lassign $entry capture clock
    puts $file [join [list flop [get_full_name $capture] $clock [late $capture] [nominal $capture]] \t]
  }
  foreach name [array names ::clock_arrival::chosen] {
    lassign [split $name ,] clock label
    set pin $::clock_arrival::chosen($name)
    puts $file [join [list reference $label $clock [early $pin] [nominal $pin]] \t]
  }
  foreach clock {clk ring_clk} {
    foreach pin [get_pins -of_objects [get_nets $clock] -filter "direction == input"] {
      puts $file [join [list tap [get_full_name $pin] $clock [nominal $pin]] \t]
    }
  }
  close $file
  puts "$check PASS: head $corner, [llength [lsort -unique $found]] capture flops written to $table"
  exit 0
}

# PARTITION FIGURES
if {![file readable $table]} {
  puts "$check FAIL: top $corner, missing $table (run the head level first)"
  exit 1
}
set alone {}
set file [open $table]
foreach line [split [read $file] \n] {
  set fields [split $line \t]
  switch [lindex $fields 0] {
    budget { lassign $fields - link_budget ring_budget }
    flop { dict set alone flop [lindex $fields 1] [lrange $fields 3 4] }
    reference { dict set alone reference [lindex $fields 2] [lrange $fields 3 4] }
    tap { dict set alone tap [lindex $fields 1] [lrange $fields 2 3] }
  }
}
close $file
if {![info exists link_budget] || ![dict exists $alone reference clk] || ![dict exists $alone reference ring_clk]} {
  puts "$check FAIL: top $corner, $table lacks the budgets or the reference registers"
  exit 1
}

# FLAT LINKS
# Each hold path from a flop of one partition to a flop of another is split at the last pin
# that the launch and capture clocks share. Times are nominal (halfway between early and
# late) except where named.
set rows {}
set skipped 0
foreach copy {0 1 2 3} {
  foreach pin [get_pins -quiet "u_head$copy/west_in_* u_head$copy/east_in_* u_head$copy/scan_in* u_head$copy/ring_in_*"] {
    set port [regsub {^u_head\d/} [get_full_name $pin] {}]
    set found {}
    foreach end [link_paths $pin] {
      lappend found [list [[$end path] pins] [get_property $end startpoint] [[$end target_clk_path] pins] \
        [sta::time_sta_ui [$end slack]]]
    }
    foreach entry $found {
      lassign $entry path_pins startpoint capture_path slack
      foreach one [concat $path_pins $capture_path] {
        set ::points([get_full_name $one]) $one
      }
      set pins [lmap one $path_pins {get_full_name $one}]
      set capture_pins [lmap one $capture_path {get_full_name $one}]
      set start [lsearch -exact $pins [get_full_name $startpoint]]
      set launch [lindex $pins [expr {$start + 1}]]
      if {![regexp {^u_head(\d)/} $launch -> source]} {
        incr skipped
        continue
      }
      set capture [lindex $capture_pins 0]

      # launch clock pins run from the flop back to the clock port, as do the capture ones
      set launch_pins [lrange $pins [expr {$start + 1}] end]
      set common ""
      foreach one [lreverse $launch_pins] other [lreverse $capture_pins] {
        if {$one ne $other} break
        set common $one
      }
      set launch_tap [lindex [lsearch -all -inline -glob $launch_pins u_head$source/*] end]
      set capture_tap [lindex [lsearch -all -inline -glob $capture_pins u_head$copy/*] end]
      set data_in [lindex [lsearch -all -inline -glob [lrange $pins 0 [expr {$start - 1}]] u_head$copy/*] end]

      set local [regsub {^u_head\d/} $capture {}]
      set local_tap [regsub {^u_head\d/} $capture_tap {}]
      set launch_tap_local [regsub {^u_head\d/} $launch_tap {}]
      foreach {kind name} [list flop $local tap $local_tap tap $launch_tap_local] {
        if {![dict exists $alone $kind $name]} {
          puts "$check FAIL: top $corner, $name has no standalone figure in $table"
          exit 1
        }
      }
      lassign [dict get $alone tap $local_tap] clock pin_alone
      lassign [dict get $alone flop $local] capture_alone_late capture_alone
      lassign [dict get $alone reference $clock] reference_alone_early reference_alone

      # exact, from the early and late arrivals
      set crpr [expr {[late $common] - [early $common]}]
      set credit [expr {$capture_alone_late - $reference_alone_early}]
      set needed [expr {[early $launch] - [late $capture] + $crpr + $credit}]
      set data [expr {[early $data_in] - [early $launch]}]

      # the same split into its causes, from nominal arrivals
      set top_launch [expr {[nominal $launch_tap] - [nominal $common]}]
      set top_capture [expr {[nominal $capture_tap] - [nominal $common]}]
      set tap [expr {$top_capture - $top_launch}]
      set ocv [expr {0.05 * ($top_launch + $top_capture)}]
      set ahead [expr {0.95 * (($reference_alone - [lindex [dict get $alone tap $launch_tap_local] 1]) - ([nominal $launch] - [nominal $launch_tap]))}]
      set grown [expr {1.05 * (([nominal $capture] - [nominal $capture_tap]) - ($capture_alone - $pin_alone))}]
      lappend rows [list [group_of $port] $needed u_head$copy/$port $launch $capture $common \
        [expr {$top_launch + $top_capture}] $tap $ocv $ahead $grown $data $slack]
    }
  }
}
if {![llength $rows]} {
  puts "$check FAIL: top $corner, no hold path from one partition to another"
  exit 1
}

# TABLE
set file [open $table.flat w]
puts $file [join {group needed port launch capture common top_unshared tap top_ocv launch_ahead capture_grown data slack} \t]
foreach row $rows {
  puts $file [join [lmap value $row {expr {[string is double -strict $value] ? [format %.4f $value] : $value}}] \t]
}
close $file

# WORST LINK OF EACH GROUP
# The needed minimum delay leaves out the launch flop's clock-to-output and the top's wire,
# which are margin (column data).
puts "\nLINKS top $corner (ns)"
puts [format "%-14s %5s %8s %8s %7s %7s %7s %7s %7s %7s" group paths needed unshared tap ocv ahead grown data slack]
set failed 0
foreach group {west_in east_in scan_in[2:0] scan_in[3] ring_in} {
  set members [lsearch -all -inline -index 0 -exact $rows $group]
  if {![llength $members]} {
    puts "$check FAIL: top $corner, no flat path into $group"
    set failed 1
    continue
  }
  set worst [lindex [lsort -real -index 1 $members] 0]
  lassign $worst - needed port launch capture common unshared tap ocv ahead grown data slack
  puts [format "%-14s %5d %8.3f %8.3f %7.3f %7.3f %7.3f %7.3f %7.3f %7.3f  %s from %s, shared to %s" $group \
    [llength $members] $needed $unshared $tap $ocv $ahead $grown $data $slack $port $launch $common]
  set budget [expr {$group in {scan_in[3] ring_in} ? $ring_budget : $link_budget}]
  if {$budget > $needed + 0.0005} {
    puts "$check FAIL: top $corner, $group takes $budget ns, but its worst link needs at most [format %.3f $needed] ns"
    set failed 1
  }
}
puts "paths from the top's own flops or ports: $skipped"
if {$failed} {
  exit 1
}
puts "\n$check PASS: top $corner, every link and chain input's minimum delay covers its measured clock skew"
