set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {double([$core xMin]) / $dbu}]
set core_right [expr {double([$core xMax]) / $dbu}]
set core_bottom [expr {double([$core yMin]) / $dbu}]
set core_top [expr {double([$core yMax]) / $dbu}]
set site_width 0.054
set row_height 0.27

# Positions follow the core, so the plan holds for any height that synthesis gives.
set north_band 30.0
set south_band_minimum 12.0
set context_channel 6.0
set context_center 0.40

# banks by master, in hierarchy order
proc find_banks {block master_name count} {
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found [list [$inst getName] $inst]
    }
  }
  if {[llength $found] != $count} {
    utl::error FLW 30 "expected $count $master_name macros, found [llength $found]"
  }
  return [lmap entry [lsort -dictionary -index 0 $found] {lindex $entry 1}]
}
set context_banks [find_banks $block fakeram7_128x64 8]
set filter_banks [find_banks $block fakeregfile_128x64 8]

set context_master [[lindex $context_banks 0] getMaster]
set context_width [expr {double([$context_master getWidth]) / $dbu}]
set context_height [expr {double([$context_master getHeight]) / $dbu}]
set filter_master [[lindex $filter_banks 0] getMaster]
set filter_width [expr {double([$filter_master getWidth]) / $dbu}]
set filter_height [expr {double([$filter_master getHeight]) / $dbu}]

proc snap {value origin pitch} {
  return [expr {$origin + round(($value - $origin) / $pitch) * $pitch}]
}
proc snap_up {value origin pitch} {
  return [expr {$origin + ceil(($value - $origin) / $pitch - 1e-6) * $pitch}]
}
proc put {inst x y orient} {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
  $inst setPlacementStatus LOCKED
  utl::info FLW 31 [format "%s %s at %.3f %.3f %s" [[$inst getMaster] getName] [$inst getName] $x $y $orient]
}

# filter columns hang from the north band
set column_top [expr {$core_bottom + floor(($core_top - $north_band - $core_bottom) / $row_height) * $row_height}]
set column_bottom [expr {$column_top - 4 * $filter_height}]
if {$column_bottom - $core_bottom < $south_band_minimum} {
  utl::error FLW 32 [format "core too short: the filter columns leave %.1f um for the south band" \
    [expr {$column_bottom - $core_bottom}]]
}
set east_x [expr {$core_left + floor(($core_right - $filter_width - $core_left) / $site_width) * $site_width}]
for {set i 0} {$i < 4} {incr i} {
  set y [expr {$column_top - ($i + 1) * $filter_height}]
  put [lindex $filter_banks $i] $core_left $y MY
  put [lindex $filter_banks [expr {$i + 4}]] $east_x $y R0
}

# context rows: two pairs side by side, centred, one macro height apart
set pair_width [expr {2 * $context_width + $context_channel}]
set rows_left [snap [expr {($core_left + $core_right) / 2.0 - $pair_width}] $core_left $site_width]
set filter_channel [expr {$rows_left - $core_left - $filter_width}]
if {$filter_channel < 3.0} {
  utl::error FLW 33 [format "filter pin channels of %.2f um are too narrow" $filter_channel]
}
set stack_height [expr {3 * $context_height}]
set lower_y [snap [expr {$core_bottom + $context_center * ($core_top - $core_bottom) - $stack_height / 2.0}] $core_bottom $row_height]
set upper_y [snap [expr {$lower_y + 2 * $context_height}] $core_bottom $row_height]
if {$lower_y < $core_bottom + $south_band_minimum || $upper_y + $context_height > $column_top} {
  utl::error FLW 34 "context rows reach into the north or south band"
}
set index 0
foreach y [list $upper_y $lower_y] {
  set x $rows_left
  foreach pair {0 1} {
    put [lindex $context_banks $index] $x $y MY
    set x [snap_up [expr {$x + $context_width + $context_channel}] $core_left $site_width]
    put [lindex $context_banks [expr {$index + 1}]] $x $y R0
    set x [snap_up [expr {$x + $context_width}] $core_left $site_width]
    incr index 2
  }
}
set east_channel [expr {$east_x - $x}]
if {$east_channel < 3.0} {
  utl::error FLW 36 [format "east filter pin channel of %.2f um is too narrow" $east_channel]
}
utl::info FLW 35 [format "filter channels %.2f and %.2f um, context channels %.2f um, south band %.2f um" \
  $filter_channel $east_channel $context_channel [expr {$column_bottom - $core_bottom}]]
