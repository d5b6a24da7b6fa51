# supply nets
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# band over the engines
# one M6 pair feeds the rows of the north band, where the row ports' buffers
# sit. It reaches the M8 mesh through one M7 pair in the middle of each
# channel between engines, since the band is too low for an M8 pair.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set engines {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "gse_engine"} {
    lappend engines [[$inst getBBox] xMin] [[$inst getBBox] xMax] [[$inst getBBox] yMax]
  }
}
set engines [lsort -integer -stride 3 -index 0 $engines]
lassign $engines first_west first_east engine_top second_west
set band_middle [expr {($engine_top + [$core yMax]) / 2.0 / $dbu}]
set band_offset [format %.3f [expr {$band_middle - [$core yMin] / double($dbu) - 0.336}]]
set channel_middle [expr {($first_east + $second_west) / 2.0 / $dbu}]
set channel_offset [format %.3f [expr {$channel_middle - [$core xMin] / double($dbu) - 0.794}]]
set channel_pitch [format %.3f [expr {($second_west - $first_west) / double($dbu)}]]

# strip grid and mesh
# the strip has no M6 straps, which leaves M6 to the west pins and the clock
# trunk, so the M5 straps join the mesh by stacked vias up to M8
define_pdn_grid -name top -voltage_domains CORE
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 2.7
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset $band_offset -number_of_straps 1
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.5 -pitch $channel_pitch -offset $channel_offset
add_pdn_stripe -grid top -layer M8 -width 1.6 -spacing 2.0 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid top -layer M9 -width 1.6 -spacing 2.0 -pitch 10.8 -offset 2.0
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
# each stack is held to eight rows of cuts (0.60 um of M6), since a full array
# under the 1.6 um M8 strap lands 1.54 um of M6, over the 0.64 um limit of its
# vertical width (M6.W.2)
add_pdn_connect -grid top -layers {M5 M8} -cut_pitch {0.078 0.078} -max_rows 8
# V6 cuts at the default 34 nm spacing break the 45 nm rule
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid top -layers {M7 M8}
# M8 to M9 cuts at the default pitch break the spacing of V8
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch {0.114 0.114}

# engine grid
# M7 straps cross the engines' M6 supply pins and reach the M8 mesh above
# them
define_pdn_grid -name engine -macro -cells gse_engine -voltage_domains CORE -halo {0.5 0.5 0.5 0.5}
add_pdn_stripe -grid engine -layer M7 -width 0.544 -spacing 0.5 -pitch 5.4 -offset 1.0
add_pdn_connect -grid engine -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid engine -layers {M7 M8}
