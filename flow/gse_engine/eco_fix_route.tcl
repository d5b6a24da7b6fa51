# Detailed routing of the last repair (eco_fix.tcl) among the kept wires, as
# eco_route.tcl routes the ECO: the nets of pins without access named in the
# released list (eco_route.py) lose their wires too.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_6_fix_grt.odb 5_route.sdc
source $::env(ENGINE_FLOW)/checks.tcl
set_thread_count $::env(NUM_CORES)
source $::env(ENGINE_FLOW)/eco_reports.tcl

set block [ord::get_db_block]
set released 0
set stream [open $::env(ENGINE_ECO_RELEASED_PINS)]
foreach name [split [read $stream] "\n"] {
  if {$name eq ""} {
    continue
  }
  set iterm [$block findITerm $name]
  if {$iterm eq "NULL"} {
    set iterm [$block findITerm [string map {\\ {}} $name]]
  }
  if {$iterm eq "NULL"} {
    utl::error FLW 130 "released pin $name is not in the block"
  }
  set net [$iterm getNet]
  if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr released
  }
}
close $stream

set unrouted 0
set unguided 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getITermCount] + [$net getBTermCount] < 2} {
    continue
  }
  if {[$net getWire] eq "NULL"} {
    incr unrouted
    if {[llength [$net getGuides]] == 0} {
      incr unguided
    }
  }
}
utl::info FLW 117 "incremental routing: wires of $released more nets removed, $unrouted nets to route, $unguided of them without global routes"
if {$unguided > 0} {
  utl::error FLW 116 "the repaired block is not ready for detailed routing"
}

detailed_route -output_drc $::env(REPORTS_DIR)/5_6_fix_drc.rpt -drc_report_iter_step 5 -verbose 1
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
check_supplies placed
check_antennas -report_file $::env(REPORTS_DIR)/5_6_fix_antennas.log
if {![design_is_routed]} {
  utl::error FLW 102 "unrouted nets after the repair"
}
set violations [detailed_route_num_drvs]
if {$violations > 0} {
  utl::error FLW 132 "$violations routing violations after the repair"
}

orfs_write_db $::env(RESULTS_DIR)/5_6_fix_route.odb

extract_corners $::env(RESULTS_DIR)/5_6_fix_after.spef
report_eco fix_after
