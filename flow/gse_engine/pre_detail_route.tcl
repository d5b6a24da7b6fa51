# The filter banks stand on the row grid, 33.6 um apart, which puts their M4
# pins 12 nm off the M4 tracks. The pins lie on every third track, so the
# router found no way into them (DRT-0255, engine-route-7). Each macro is
# moved onto the tracks by less than half a pitch, inside its 0.54 um halo,
# and the grid is built again for the moved supply stripes.
set block [ord::get_db_block]
set m4 [[[ord::get_db] getTech] findLayer M4]
set m4_pitch [$m4 getPitch]
set m4_origin [lindex [[$block findTrackGrid $m4] getGridY] 0]

set moved 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set pin ""
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] eq "SIGNAL"} {
      set pin $iterm
      break
    }
  }
  if {$pin eq ""} {
    continue
  }
  set box [$pin getBBox]
  set center [expr {([$box yMin] + [$box yMax]) / 2}]
  set offset [expr {($center - $m4_origin) % $m4_pitch}]
  if {$offset == 0} {
    continue
  }
  set shift [expr {$offset <= $m4_pitch / 2 ? -$offset : $m4_pitch - $offset}]
  lassign [$inst getLocation] x y
  $inst setPlacementStatus PLACED
  $inst setLocation $x [expr {$y + $shift}]
  $inst setPlacementStatus LOCKED
  utl::info FLW 95 "[$inst getName] moved by $shift dbu onto the M4 tracks"
  incr moved
}

if {$moved > 0} {
  pdngen -ripup
  source $::env(PDN_TCL)
  pdngen
  source $::env(ENGINE_FLOW)/checks.tcl
  check_macros
  check_supplies placed
}
utl::info FLW 96 "$moved macros moved onto the M4 tracks"
