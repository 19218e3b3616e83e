set design $::env(FLAT_PLACED)
if {![file readable $design]} {
  puts "PARTITION UTILIZATION FAIL: missing $design"
  exit 1
}
read_db $design
set block [ord::get_db_block]
set um2 [expr {1.0 / [$block getDbUnitsPerMicron] ** 2}]

# CORE LESS MACROS
# A macro counts with its part inside the core.
set core [$block getCoreArea]
set core_area [expr {[$core dx] * double([$core dy]) * $um2}]
set macro_area 0.0
set cell_area 0.0
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set box [$inst getBBox]
    set width [expr {min([$box xMax], [$core xMax]) - max([$box xMin], [$core xMin])}]
    set height [expr {min([$box yMax], [$core yMax]) - max([$box yMin], [$core yMin])}]
    if {$width > 0 && $height > 0} {
      set macro_area [expr {$macro_area + $width * double($height) * $um2}]
    }
  } elseif {![$master isFiller]} {
    set cell_area [expr {$cell_area + [$master getWidth] * double([$master getHeight]) * $um2}]
    incr cells
  }
}

# UTILIZATION OVER THE ROWS
# The outline was derived for 53% of the rows, which leave out the macros and their halos, so
# the placed partition must stay within a point of that. Core less macros is printed beside it.
set row_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + [$box dx] * double([$box dy]) * $um2}]
}
set free [expr {$core_area - $macro_area}]
if {$free > 0.0} {
  puts [format "cell area over core less macros: %.1f%% of %.0f um2" [expr {100.0 * $cell_area / $free}] $free]
}
set utilization [expr {$row_area > 0.0 ? 100.0 * $cell_area / $row_area : 100.0}]
set text [format "%.1f%% of the rows (%d cells, %.0f um2 in %.0f um2), target 53%% within one point" \
  $utilization $cells $cell_area $row_area]
if {abs($utilization - 53.0) > 1.0} {
  puts "PARTITION UTILIZATION FAIL: $text"
  exit 1
}
puts "PARTITION UTILIZATION PASS: $text"
