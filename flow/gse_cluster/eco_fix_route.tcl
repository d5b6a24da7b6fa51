# Detailed routing of the last repair (eco_fix.tcl) among the kept wires, as
# eco_route.tcl routes the ECO's changed nets.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_6_fix_grt.odb 5_route.sdc
set_thread_count $::env(NUM_CORES)
set block [ord::get_db_block]

# nets of pins that an earlier attempt found no access to (DRT-1231) lose
# their wires as well (flow/gse_engine/eco_route.py)
set released 0
set stream [open $::env(ENGINE_ECO_RELEASED_PINS)]
foreach name [split [read $stream] "\n"] {
  if {$name eq ""} {
    continue
  }
  # the router names the pin as the database does (with escaped brackets
  # in the flattened names, top-route-15); the name without escapes is
  # tried next
  set iterm [$block findITerm $name]
  if {$iterm eq "NULL"} {
    set iterm [$block findITerm [string map {\\ {}} $name]]
  }
  if {$iterm eq "NULL"} {
    utl::error FLW 202 "released pin $name is not in the block"
  }
  set net [$iterm getNet]
  if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr released
  }
}
close $stream
utl::info FLW 203 "wires of $released released nets removed"

detailed_route -output_drc $::env(REPORTS_DIR)/5_6_fix_drc.rpt -drc_report_iter_step 5 -verbose 1
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
check_antennas -report_file $::env(REPORTS_DIR)/5_6_fix_antennas.log
if {![design_is_routed]} {
  utl::error FLW 204 "unrouted nets after the repair"
}
set violations [detailed_route_num_drvs]
if {$violations > 0} {
  utl::error FLW 205 "$violations routing violations after the repair"
}
orfs_write_db $::env(RESULTS_DIR)/5_6_fix_route.odb
