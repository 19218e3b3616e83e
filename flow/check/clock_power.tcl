set level $::env(POWER_LEVEL)
set out $::env(POWER_OUT)
set table_file $::env(POWER_TABLE)
set check "CLOCK POWER"

# INPUTS
set kit $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib
set srams $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
set libraries [list $kit/sg13g2_stdcell_typ_1p20V_25C.lib]
foreach sram {RM_IHPSG13_2P_512x32 RM_IHPSG13_1P_512x32 RM_IHPSG13_1P_256x32} {
  lappend libraries $srams/${sram}_c2_bm_bist_typ_1p20V_25C.lib
}
set design hsb_head
set netlists [list $out/layout/final.v]
if {$level eq "top"} {
  set design hsb_top
  set netlists [list $::env(POWER_HEAD_OUT)/layout/final.v $out/layout/final.v]
}
set spef $out/parasitics/typ_1p20V_25C.spef
set instances_file $out/power/instances.tsv
set report_file $out/report.json
set activity_file $out/activity/activity.tcl
foreach file [concat $libraries $netlists [list $spef $instances_file $report_file $activity_file]] {
  if {![file readable $file]} {
    puts "$check FAIL: $level, missing $file"
    exit 1
  }
}

foreach library $libraries {
  read_liberty $library
}
foreach netlist $netlists {
  read_verilog $netlist
}
link_design $design
read_spef $spef

# SIGN-OFF'S POWER
# Every row must parse, with the columns that its header names, and the rows must add up to
# the run's power_mw.
set file [open $instances_file]
set header [split [string trim [gets $file]] "\t"]
set columns {}
foreach name {instance cell internal_w switching_w leakage_w total_w} {
  set index [lsearch -exact $header $name]
  if {$index < 0} {
    puts "$check FAIL: $level, no column $name in $instances_file"
    exit 1
  }
  lappend columns $index
}
set power [dict create]
set line_number 1
set listed 0.0
while {[gets $file line] >= 0} {
  incr line_number
  set fields [split $line "\t"]
  if {[llength $fields] != [llength $header]} {
    puts "$check FAIL: $level, line $line_number of $instances_file has [llength $fields] fields for [llength $header] columns"
    exit 1
  }
  lassign [lmap index $columns { lindex $fields $index }] name cell internal switching leakage total
  foreach value [list $internal $switching $leakage $total] {
    if {![string is double -strict $value]} {
      puts "$check FAIL: $level, line $line_number of $instances_file: '$value' is not a number"
      exit 1
    }
  }
  dict set power $name [list $cell [expr {$internal * 1e3}] [expr {$switching * 1e3}] \
    [expr {$leakage * 1e3}] [expr {$total * 1e3}]]
  set listed [expr {$listed + $total * 1e3}]
}
close $file

proc run_power {level report_file} {
  global check
  if {![file readable $report_file]} {
    puts "$check FAIL: $level, missing $report_file"
    exit 1
  }
  set file [open $report_file]
  set report [read $file]
  close $file
  if {![regexp {"power_mw"\s*:\s*([0-9.eE+-]+)} $report -> power_mw]} {
    puts "$check FAIL: $level, no power_mw in $report_file"
    exit 1
  }
  return $power_mw
}
set power_mw [run_power $level $report_file]

# At the top, sign-off gives each partition the power of its own run, which its row leaves
# at zero, so each row of a partition takes that run's power_mw.
if {$level eq "top"} {
  set head_mw [run_power head $::env(POWER_HEAD_OUT)/report.json]
  dict for {name values} $power {
    if {[lindex $values 0] eq "hsb_head"} {
      dict set power $name [list hsb_head 0.0 0.0 0.0 $head_mw]
      set listed [expr {$listed + $head_mw}]
    }
  }
}
if {abs($listed - $power_mw) > 0.005 * $power_mw} {
  puts [format "$check FAIL: %s, the instances add up to %.3f mW, the run's power_mw is %.3f" \
    $level $listed $power_mw]
  exit 1
}

# CLOCK NETWORK
# A walk from each clock port through buffers, inverters and clock gates. Every cell on the
# way is a stage of the clock network, with its clock, its depth below the port or below
# the group tap that it hangs from, whether a clock gate lies ahead of it, and at the top
# the part of the distribution that it belongs to.
proc cell_class {cell} {
  if {[get_property $cell is_hierarchical]} {
    return partition
  }
  set master [get_property $cell ref_name]
  if {[string match sg13g2_slgcp* $master]} { return gate }
  if {[string match sg13g2_buf_* $master] || [string match sg13g2_dly* $master]} { return buffer }
  if {[string match sg13g2_inv_* $master]} { return inverter }
  if {[string match RM_IHPSG13_* $master]} { return sram }
  if {[string match sg13g2_*df* $master] || [string match sg13g2_dl* $master]} { return flop }
  return other
}

# The top's cells by the names that htree.tcl, cts.tcl, the ECO and the final fix give. A
# cell without such a name takes the part of the distribution that it hangs in.
proc top_label {name} {
  if {[regexp {_(delay[0-9]+|eco[0-9]+_[0-9]+)$} $name] || [string match fix_delay* $name]} {
    return delay
  }
  if {$name in {htree_root htree_trunk}} { return trunk }
  if {[regexp {^htree_(branch|corner)[0-9]$} $name]} { return branch }
  if {$name eq "htree_top"} { return top }
  if {[regexp {^htree_(feed[0-9]+|entry_)} $name]} { return feed }
  if {[regexp {^htree_tap_} $name]} { return tap }
  if {[regexp {_(pin_|far[0-9])} $name]} { return far }
  return ""
}

set stages [dict create]
set sinks [dict create]
foreach clock_name {clk ring_clk} {
  set queue [list [list [get_nets $clock_name] 0 0 ""]]
  while {[llength $queue]} {
    lassign [lindex $queue 0] net depth gated part
    set queue [lrange $queue 1 end]
    foreach pin [get_pins -quiet -of_objects $net -filter "direction==input"] {
      set cell [get_cells -of_objects $pin]
      set name [string map {\\ {}} [get_full_name $cell]]
      set class [cell_class $cell]
      if {$class ni {buffer inverter gate}} {
        # A partition takes both clocks; its row stands under neither.
        dict set sinks $name [list [expr {$class eq "partition" ? "-" : $clock_name}] $class $gated]
        continue
      }
      set next_part $part
      set next_depth [expr {$depth + 1}]
      set label ""
      if {$level eq "top"} {
        set label [top_label $name]
        switch $label {
          trunk - branch { set next_part $label }
          top { set next_part to_taps }
          tap {
            set next_part group
            set next_depth 0
          }
        }
        if {$label eq ""} {
          set label $part
        }
        if {$clock_name eq "ring_clk" && $label ne "delay"} {
          set label ring
        }
      }
      set output [get_pins -quiet -of_objects $cell -filter "direction==output"]
      set output_net [expr {$output eq "" ? "" : [get_nets -quiet -of_objects $output]}]
      if {$output_net in {"" NULL}} {
        dict set stages $name [list $clock_name dummy_load $depth $gated $label ""]
        continue
      }
      dict set stages $name [list $clock_name $class $next_depth $gated $label [get_full_name $output_net]]
      lappend queue [list $output_net $next_depth [expr {$gated || $class eq "gate"}] $next_part]
    }
  }
}
if {![dict size $stages]} {
  puts "$check FAIL: $level, no clock cell found from clk or ring_clk"
  exit 1
}

# A stage that drives a register, an SRAM or a partition is a leaf.
set leaves [dict create]
dict for {name entry} $stages {
  set net [lindex $entry 5]
  if {$net eq ""} continue
  foreach pin [get_pins -quiet -of_objects [get_nets $net] -filter "direction==input"] {
    if {[cell_class [get_cells -of_objects $pin]] in {flop sram partition}} {
      dict set leaves $name 1
      break
    }
  }
}

# KINDS
proc stage_kind {name entry leaf} {
  global level
  lassign $entry clock class depth gated part
  set suffix [expr {$gated ? ", gated" : ""}]
  if {$class eq "dummy_load"} { return "dummy loads$suffix" }
  if {$class eq "gate"} { return "clock gates$suffix" }
  if {$level eq "top"} {
    switch $part {
      trunk { return "H-tree trunk" }
      branch { return "H-tree partition branches" }
      top { return "H-tree top branch" }
      to_taps { return "top tree to the group taps" }
      feed { return "group feeds and entry stages" }
      tap { return "group taps" }
      delay { return "delay stages of the balance" }
      far { return "far-leaf repeaters" }
      ring { return [expr {$leaf ? "ring_clk leaves$suffix" : "ring_clk tree, stage $depth$suffix"}] }
    }
    return [expr {$leaf ? "group leaves$suffix" : "group tree, stage $depth below the tap$suffix"}]
  }
  if {[string match delaybuf* $name]} { return "delay stages of the balance$suffix" }
  if {[string match clkbuf_sram_* $name]} { return "SRAM clock buffers" }
  if {$leaf} { return "leaf buffers$suffix" }
  return "tree, stage $depth$suffix"
}

# WIRE
# The switching power of a stage charges its output net, wire and pins. The wire's share
# is the net's wire capacitance over its total.
proc wire_share {net} {
  sta::redirect_string_begin
  report_net -digits 6 $net
  set text [sta::redirect_string_end]
  if {![regexp {Pin capacitance: ([0-9.]+)} $text -> pins] ||
      ![regexp {Wire capacitance: ([0-9.]+)} $text -> wire]} {
    return ""
  }
  if {$pins + $wire <= 0.0} {
    return 0.0
  }
  return [expr {$wire / ($pins + $wire)}]
}

# TABLE
set rows [dict create]
proc add_row {key values} {
  global rows
  if {![dict exists $rows $key]} {
    dict set rows $key [list 0 0.0 0.0 0.0 0.0 0.0]
  }
  set sums [dict get $rows $key]
  set updated [list [expr {[lindex $sums 0] + 1}]]
  foreach sum [lrange $sums 1 end] value $values {
    lappend updated [expr {$sum + $value}]
  }
  dict set rows $key $updated
}

set missing {}
dict for {name entry} $stages {
  if {![dict exists $power $name]} {
    lappend missing $name
    continue
  }
  lassign [dict get $power $name] cell internal switching leakage total
  set wire 0.0
  set net [lindex $entry 5]
  if {$net ne ""} {
    set share [wire_share $net]
    if {$share eq ""} {
      puts "$check FAIL: $level, report_net gave no capacitance for $net"
      exit 1
    }
    set wire [expr {$switching * $share}]
  }
  set kind [stage_kind $name $entry [dict exists $leaves $name]]
  add_row [list [lindex $entry 0] $kind $cell] [list $internal $switching $wire $leakage $total]
}
set sink_kinds {flop "flops" sram "SRAMs" partition "partitions" other "other clock loads"}
dict for {name entry} $sinks {
  lassign $entry clock class gated
  if {![dict exists $power $name]} {
    lappend missing $name
    continue
  }
  lassign [dict get $power $name] cell internal switching leakage total
  set kind [dict get $sink_kinds $class]
  if {$class eq "flop"} {
    set kind [expr {$gated ? "flops behind a clock gate" : "flops on the free tree"}]
  }
  add_row [list $clock $kind $cell] [list $internal $switching 0.0 $leakage $total]
}
if {[llength $missing]} {
  puts "$check FAIL: $level, [llength $missing] clock cells have no row in $instances_file, first [lindex $missing 0]"
  exit 1
}

# Everything else on the workload, so that the table adds up to power_mw.
dict for {name values} $power {
  if {[dict exists $stages $name] || [dict exists $sinks $name]} continue
  lassign $values cell internal switching leakage total
  add_row [list - "logic and other cells" -] [list $internal $switching 0.0 $leakage $total]
}

# Clock buffers, repeaters, delay stages and dummy loads; not the gates, flops or macros.
proc clock_cell_kind {kind} {
  return [expr {![regexp {^(flops|SRAMs|partitions|other clock loads|logic and other cells|clock gates)} $kind]}]
}

file mkdir [file dirname $table_file]
set file [open $table_file w]
puts $file "level\tclock\tkind\tcell\tcount\tinternal_mw\tswitching_mw\twire_mw\tleakage_mw\ttotal_mw"
set kinds [dict create]
set clock_cells 0.0
set sum 0.0
foreach key [lsort [dict keys $rows]] {
  lassign $key clock kind cell
  lassign [dict get $rows $key] count internal switching wire leakage total
  puts $file [join [list $level $clock $kind $cell $count {*}[lmap value [list $internal $switching $wire $leakage $total] \
    { format %.4f $value }]] "\t"]
  set kind_key "$clock\t$kind"
  if {![dict exists $kinds $kind_key]} {
    dict set kinds $kind_key [list 0 0.0 0.0]
  }
  lassign [dict get $kinds $kind_key] kind_count kind_total kind_wire
  dict set kinds $kind_key [list [expr {$kind_count + $count}] [expr {$kind_total + $total}] [expr {$kind_wire + $wire}]]
  if {[clock_cell_kind $kind]} {
    set clock_cells [expr {$clock_cells + $total}]
  }
  set sum [expr {$sum + $total}]
}
close $file

foreach kind_key [lsort [dict keys $kinds]] {
  lassign [dict get $kinds $kind_key] count total wire
  puts [format "%-10s %-52s %6d %8.3f mW  wire %.3f mW" {*}[split $kind_key "\t"] $count $total $wire]
}
puts [format "Clock buffers, repeaters, delay stages and dummy loads: %.3f mW of %.3f mW" $clock_cells $sum]
if {abs($sum - $power_mw) > 0.005 * $power_mw} {
  puts [format "$check FAIL: %s, the table adds up to %.3f mW against power_mw %.3f" $level $sum $power_mw]
  exit 1
}
# FREE FLOPS
# For each unit, the flops that no clock gate serves, and how often they take a new value
# on the workload: the toggles of a flop's output per clock cycle. A unit's share of cycles
# with any new value lies between its busiest flop's figure and the sum over its flops.
namespace eval ::so {}
source $activity_file
if {![info exists ::so::activity(clk)]} {
  puts "$check FAIL: $level, no activity of clk in $activity_file"
  exit 1
}
set clock_toggles [lindex $::so::activity(clk) 0]
set units [dict create]
dict for {name entry} $sinks {
  lassign $entry clock class gated
  if {$clock ne "clk" || $class ne "flop" || $gated} continue
  set key "[string map {/ .} $name].Q"
  if {![info exists ::so::activity($key)]} {
    puts "$check FAIL: $level, no activity for $key"
    exit 1
  }
  set change [expr {2.0 * [lindex $::so::activity($key) 0] / $clock_toggles}]
  set unit [join [lrange [split $name /] 0 end-1] /]
  if {$unit eq ""} {
    set unit "(top level)"
  }
  if {![dict exists $units $unit]} {
    dict set units $unit [list 0 0.0 0.0]
  }
  lassign [dict get $units $unit] count busiest total
  dict set units $unit [list [expr {$count + 1}] [expr {max($busiest, $change)}] [expr {$total + $change}]]
}
set file [open [file rootname $table_file]_free_flops.tsv w]
puts $file "level\tunit\tflops\tbusiest_flop\tsum_of_flops"
foreach unit [lsort [dict keys $units]] {
  lassign [dict get $units $unit] count busiest total
  puts $file [join [list $level $unit $count [format %.4f $busiest] [format %.4f $total]] "\t"]
  puts [format "free flops %-48s %5d  new value in %5.1f%% to %5.1f%% of cycles" $unit $count \
    [expr {100.0 * $busiest}] [expr {min(100.0, 100.0 * $total)}]]
}
close $file

# TARGETS
# The top's run judges the release's clock power targets: the clock cells of the four
# partitions and the top together, and the top's power_mw, which counts the partitions.
if {$level eq "top"} {
  set head_table [file join [file dirname $table_file] head.tsv]
  if {![file readable $head_table]} {
    puts "$check FAIL: top, missing the partition's table $head_table"
    exit 1
  }
  set file [open $head_table]
  gets $file
  set head_cells 0.0
  while {[gets $file line] >= 0} {
    set fields [split $line "\t"]
    if {[clock_cell_kind [lindex $fields 2]]} {
      set head_cells [expr {$head_cells + [lindex $fields 9]}]
    }
  }
  close $file
  set both [expr {4 * $head_cells + $clock_cells}]
  puts [format "Clock cells of both levels: 4 x %.3f + %.3f = %.3f mW, target %.3f mW" $head_cells $clock_cells \
    $both $::env(POWER_CLOCK_TARGET_MW)]
  puts [format "Top power_mw %.3f, target %.3f" $power_mw $::env(POWER_TARGET_MW)]
  if {$both > $::env(POWER_CLOCK_TARGET_MW)} {
    puts [format "$check FAIL: top, clock cells of both levels %.3f mW over the target %.3f" $both $::env(POWER_CLOCK_TARGET_MW)]
    exit 1
  }
  if {$power_mw > $::env(POWER_TARGET_MW)} {
    puts [format "$check FAIL: top, power_mw %.3f over the target %.3f" $power_mw $::env(POWER_TARGET_MW)]
    exit 1
  }
}

puts [format "$check PASS: %s, %d clock cells and %d clock loads, table in %s" $level \
  [dict size $stages] [dict size $sinks] $table_file]
