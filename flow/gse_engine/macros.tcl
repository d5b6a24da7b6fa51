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
# The context banks stand two rows apart: stacked with no gap, the wire to
# the lowest pin of each bank passed within the M4 spacing of the next bank's
# obstruction (six markers in engine-route-8). The north band gives up the
# three gaps.
set context_gap [expr {2 * $row_height}]
set north_band [expr {30.0 - 3 * $context_gap}]
set south_band_minimum 11.0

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

# The context banks stand in two columns of four under the filter columns,
# the west one mirrored, so that every bank's pins face the middle and the
# middle of the engine holds no macro from the south band to the north band.
# Banks in the middle, in rows or in a column, left the buses crossing them
# only M5 over the banks and narrow gaps beside them (engine-route-1 to 3).
set context_top $column_bottom
set context_bottom [expr {$context_top - 4 * $context_height - 3 * $context_gap}]
if {$context_bottom < $core_bottom + $south_band_minimum} {
  utl::error FLW 34 "context columns reach into the south band"
}
set context_east_x [expr {$core_left + floor(($core_right - $context_width - $core_left) / $site_width) * $site_width}]
for {set i 0} {$i < 4} {incr i} {
  set y [snap [expr {$context_top - ($i + 1) * $context_height - $i * $context_gap}] $core_bottom $row_height]
  put [lindex $context_banks $i] $core_left $y MY
  put [lindex $context_banks [expr {$i + 4}]] $context_east_x $y R0
}
set x [expr {$core_left + $context_width}]
set middle [expr {$context_east_x - $x}]
utl::info FLW 35 [format "middle %.2f um wide between the context columns, south band %.2f um" \
  $middle [expr {$context_bottom - $core_bottom}]]

# The macros' M4 pins lie on every third M4 track when a macro's origin is a
# multiple of 48 nm, and the row grid leaves the filter banks 12 nm off
# (DRT-0255 in engine-route-7). Every macro is moved onto the tracks by less
# than half a pitch, inside its halo, before the supply grid is built.
source $::env(ENGINE_FLOW)/macro_tracks.tcl
move_macros_onto_m4_tracks
