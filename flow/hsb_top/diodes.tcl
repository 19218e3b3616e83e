# DIODE PLACEMENT
set ::diode_master [[ord::get_db] findMaster sg13g2_antennanp]
set ::diode_halo [expr { round(12.0 * [[ord::get_db_tech] getDbUnitsPerMicron]) }]

proc add_diode { net name x y {prefix diode} } {
  regsub -all {[^A-Za-z0-9]+} $name _ label
  set diode [odb::dbInst_create [ord::get_db_block] $::diode_master ${prefix}_$label]
  $diode setLocation $x $y
  $diode setPlacementStatus PLACED
  [$diode findITerm A] connect $net
}

# A pin inside a macro is projected out of its nearest edge, past the halo.
proc outside { box x y } {
  set halo $::diode_halo
  set distances [list [expr { $x - [$box xMin] }] [expr { [$box xMax] - $x }] \
    [expr { $y - [$box yMin] }] [expr { [$box yMax] - $y }]]
  set nearest [lsearch $distances [tcl::mathfunc::min {*}$distances]]
  switch $nearest {
    0 { return [list [expr { [$box xMin] - $halo - 1440 }] $y] }
    1 { return [list [expr { [$box xMax] + $halo }] $y] }
    2 { return [list $x [expr { [$box yMin] - $halo - 3780 }]] }
    3 { return [list $x [expr { [$box yMax] + $halo }]] }
  }
}
