set check "FLAT TIMING"
source [file join [file dirname [info script]] flat_session.tcl]

# WORST SLACK
set setup [worst_slack -max]
set setup_tns [total_negative_slack -max]
set hold [worst_slack -min]
set hold_tns [total_negative_slack -min]
puts "\nSLACK $level $corner"
puts [format "setup: worst %.3f ns, TNS %.3f ns" $setup $setup_tns]
puts [format "hold: worst %.3f ns, TNS %.3f ns" $hold $hold_tns]

# TEN WORST PATHS
sta::set_report_path_digits 3
foreach {side label} {max SETUP min HOLD} {
  puts "\n$label PATHS $level $corner"
  set ends [find_timing_paths -path_delay $side -group_path_count 10 -endpoint_path_count 1 -sort_by_slack]
  sta::report_path_ends [lrange $ends 0 9]
}

# VERDICT
# Without a single timed path the worst slack reads as infinite, so that fails too.
set verdict [format "%s %s, setup %.3f ns (TNS %.3f), hold %.3f ns (TNS %.3f), %d unannotated drivers" \
  $level $corner $setup $setup_tns $hold $hold_tns [llength $unannotated]]
if {$setup > 1.0e6 || $hold > 1.0e6} {
  puts "\n$check FAIL: $verdict, no timed path"
  exit 1
}
if {$setup < 0.0 || $hold < 0.0 || [llength $unannotated]} {
  puts "\n$check FAIL: $verdict"
  exit 1
}
puts "\n$check PASS: $verdict"
