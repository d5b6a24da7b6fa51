# The filter banks stand on the row grid, 33.6 um apart, which puts their M4
# pins 12 nm off the M4 tracks. The pins lie on every third track, so the
# router found no way into them (DRT-0255, engine-route-7). Each macro is
# moved onto the tracks by less than half a pitch, inside its 0.54 um halo,
# and the grid is built again for the moved supply stripes.
# The floorplan puts every macro on the M4 tracks (macro_tracks.tcl); this
# hook repeats the move as a guard and rebuilds the grid if any macro moved.
source $::env(ENGINE_FLOW)/macro_tracks.tcl
set moved [move_macros_onto_m4_tracks]

if {$moved > 0} {
  pdngen -ripup
  source $::env(PDN_TCL)
  pdngen
  source $::env(ENGINE_FLOW)/checks.tcl
  check_macros
  check_supplies placed
}
