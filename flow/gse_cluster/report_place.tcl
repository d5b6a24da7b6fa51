set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set strip_top [expr {round($::env(ENGINE_Y) * $dbu)}]
set band_bottom 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "gse_engine"} {
    set band_bottom [expr {max($band_bottom, [[$inst getBBox] yMax])}]
  }
}

# strip and north band use
set strip_rows 0.0
set band_rows 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set area [expr {[$box dx] * double([$box dy])}]
  if {[$box yMax] <= $strip_top} {
    set strip_rows [expr {$strip_rows + $area}]
  } elseif {[$box yMin] >= $band_bottom} {
    set band_rows [expr {$band_rows + $area}]
  }
}
set strip_cells 0
set strip_area 0.0
set band_cells 0
set band_area 0.0
set other_cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} {
    continue
  }
  set box [$inst getBBox]
  set area [expr {[$box getDX] * double([$box getDY])}]
  if {[$box yMax] <= $strip_top} {
    incr strip_cells
    set strip_area [expr {$strip_area + $area}]
  } elseif {[$box yMin] >= $band_bottom} {
    incr band_cells
    set band_area [expr {$band_area + $area}]
  } else {
    incr other_cells
  }
}
set square [expr {double($dbu) * $dbu}]
utl::info FLW 120 [format "strip: %d cells, %.0f um2 of %.0f um2 of rows, utilization %.1f%%" \
  $strip_cells [expr {$strip_area / $square}] [expr {$strip_rows / $square}] [expr {100.0 * $strip_area / $strip_rows}]]
utl::info FLW 121 [format "north band: %d cells, %.0f um2 of %.0f um2 of rows, utilization %.1f%%" \
  $band_cells [expr {$band_area / $square}] [expr {$band_rows / $square}] [expr {100.0 * $band_area / $band_rows}]]
utl::info FLW 122 "elsewhere: $other_cells cells"

# timing at placement
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_checks -path_delay max -group_path_count 3 -format end -digits 1
report_checks -path_delay max -digits 1 -fields {fanout capacitance slew}
report_check_types -max_slew -max_capacitance -max_fanout -violators

# legality
check_placement -verbose
