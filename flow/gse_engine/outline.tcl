set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set site_width 0.054
set row_height 0.27
set margin 0.54

# synthesized area
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
if {$macro_area == 0.0} {
  utl::error FLW 10 "no macros in the synthesized engine"
}

# The engine keeps its width, which the top's clock trunk depends on, and takes
# its height from the cell and macro area at the starting utilization, rounded
# up to four rows.
set core_area [expr {($cell_area + $macro_area) / ($::env(CORE_UTILIZATION_TARGET) / 100.0)}]
set core_width [expr {floor(($::env(ENGINE_WIDTH) - 2 * $margin) / $site_width) * $site_width}]
set core_height [expr {ceil($core_area / $core_width / (4 * $row_height)) * 4 * $row_height}]
set die_height [expr {$core_height + 2 * $margin}]
set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $::env(ENGINE_WIDTH) $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]

set utilization [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]
utl::info FLW 11 [format "cells %.1f um2, macros %.1f um2, core %.3f x %.3f um, utilization %.2f%%" \
  $cell_area $macro_area $core_width $core_height $utilization]
