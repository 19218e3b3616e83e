# The notch of the L outline is a set of obstructions that the database reserves for itself,
# and the final report's sweep of routing obstructions stops on them (ODB-1111). The sweep
# leaves them in place.
rename odb::dbObstruction_destroy ::destroy_any_obstruction
proc odb::dbObstruction_destroy { obstruction } {
  if { ![$obstruction isSystemReserved] } {
    ::destroy_any_obstruction $obstruction
  }
}
