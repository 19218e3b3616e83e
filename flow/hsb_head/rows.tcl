# Rows stop a halo short of every macro, so that no cell sits against an SRAM's pins.
cut_rows -halo_width_x $::env(MACRO_HALO_X) -halo_width_y $::env(MACRO_HALO_Y)

# NARROW ROWS
# A row shorter than the TopMetal1 strap pitch may miss a strap of each supply. Such rows
# are left between the macros of a row once the gap there exceeds the two halos, so they go.
set strap_pitch 75.6
set block [ord::get_db_block]
set narrow 0
foreach row [$block getRows] {
  if {[[$row getBBox] dx] < $strap_pitch * [$block getDbUnitsPerMicron]} {
    odb::dbRow_destroy $row
    incr narrow
  }
}
utl::info FLW 906 "rows narrower than $strap_pitch um removed: $narrow"
