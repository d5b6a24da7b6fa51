source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_4_eco_grt.odb 5_route.sdc
source $::env(ENGINE_FLOW)/checks.tcl
set_thread_count $::env(NUM_CORES)
source $::env(ENGINE_FLOW)/eco_reports.tcl

# The kept wires of the repair were read back by the detailed router with
# about 52,000 violations in its first iteration, and the routing then fell
# by about 5% an iteration where a full routing of the same block falls to
# 1,015 by the seventh (engine-eco-3). So every signal wire is removed here
# and the repaired block is routed in full along its global routes: the
# guides of the unchanged nets from the block's global routing, and those
# of the repaired nets from the repair's incremental global routing.
set block [ord::get_db_block]
set removed 0
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr removed
  }
}
set unguided 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getITermCount] + [$net getBTermCount] > 1 && [llength [$net getGuides]] == 0} {
    incr unguided
  }
}
utl::info FLW 117 "wires of $removed nets removed, $unguided nets without global routes"
if {$removed == 0 || $unguided > 0} {
  utl::error FLW 116 "the repaired block is not ready for a full detailed routing"
}

# a session of its own with the stock flow's settings: its iteration limit and a report every fifth
detailed_route -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -drc_report_iter_step 5 -verbose 1
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
check_supplies placed
check_antennas -report_file $::env(REPORTS_DIR)/5_4_eco_antennas.log
if {![design_is_routed]} {
  utl::error FLW 102 "unrouted nets after the repair"
}

orfs_write_db $::env(RESULTS_DIR)/5_5_eco_route.odb

extract_corners $::env(RESULTS_DIR)/5_4_eco_after.spef
report_eco after
