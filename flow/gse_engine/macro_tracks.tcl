# Moves each macro whose first signal pin is off the M4 track grid onto it, by
# less than half a pitch. Returns the number of macros moved.
proc move_macros_onto_m4_tracks {} {
  set block [ord::get_db_block]
  set m4 [[[ord::get_db] getTech] findLayer M4]
  set grid [$block findTrackGrid $m4]
  if {$grid eq "NULL"} {
    utl::error FLW 97 "no M4 track grid"
  }
  set m4_origin [lindex [$grid getGridY] 0]
  set m4_pitch [$m4 getPitch]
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
    set status [$inst getPlacementStatus]
    lassign [$inst getLocation] x y
    $inst setPlacementStatus PLACED
    $inst setLocation $x [expr {$y + $shift}]
    $inst setPlacementStatus $status
    utl::info FLW 95 "[$inst getName] moved by $shift dbu onto the M4 tracks"
    incr moved
  }
  utl::info FLW 96 "$moved macros moved onto the M4 tracks"
  return $moved
}
