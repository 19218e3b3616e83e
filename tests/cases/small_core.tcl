# Bad input for the utilization target: the placed partition with its core box and rows cut
# to two thirds of its height, macros and cells left where they are. Run in openroad with
# FLAT_SOURCE and FLAT_BAD set.
read_db $::env(FLAT_SOURCE)

set block [ord::get_db_block]
set core [$block getCoreArea]
set top [expr {[$core yMin] + [$core dy] * 2 / 3}]
$block setCoreArea [odb::new_Rect [$core xMin] [$core yMin] [$core xMax] $top]
foreach row [$block getRows] {
  if {[[$row getBBox] yMax] > $top} {
    odb::dbRow_destroy $row
  }
}

write_db $::env(FLAT_BAD)
