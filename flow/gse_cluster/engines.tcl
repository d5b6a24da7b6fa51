set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# engines by index
set engines {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "gse_engine"} {
    continue
  }
  if {![regexp {u_engine_(\d+)$} [$inst getName] -> index]} {
    utl::error FLW 101 "engine instance [$inst getName] has no index"
  }
  lappend engines [list $index $inst]
}
set engines [lsort -integer -index 0 $engines]
if {[llength $engines] != 6 || [lindex $engines 0 0] != 0 || [lindex $engines end 0] != 5} {
  utl::error FLW 102 "expected u_engine_0 to u_engine_5, found [llength $engines] engines"
}

# one row under the north band
foreach entry $engines {
  lassign $entry index inst
  set x [expr {$::env(ENGINE_X0) + $index * $::env(ENGINE_PITCH)}]
  set y $::env(ENGINE_Y)
  $inst setOrient R0
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus FIRM
  utl::info FLW 103 "[$inst getName] at $x $y R0"
}

# the row must fit under the core's north edge
set core [$block getCoreArea]
set engine_east [[[lindex $engines end 1] getBBox] xMax]
set engine_north [[[lindex $engines end 1] getBBox] yMax]
if {$engine_east > [$core xMax] || $engine_north > [$core yMax]} {
  utl::error FLW 104 "engine row exceeds the core"
}
