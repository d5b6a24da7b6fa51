source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc
source $::env(ENGINE_FLOW)/checks.tcl
set_thread_count $::env(NUM_CORES)

source $::env(ENGINE_FLOW)/eco_reports.tcl

source $::env(ENGINE_FLOW)/clock_slew.tcl
source $::env(ENGINE_FLOW)/eco_clock.tcl
source $::env(ENGINE_FLOW)/eco_slew.tcl

set block [ord::get_db_block]

# The ordinary detailed routing stops after a fixed number of iterations
# (config.mk) and may leave violations. Every signal net that its report
# names loses its wires here, before any net is renamed, and is routed again
# among the kept wires along its global route (eco_route.tcl, drc_nets.tcl).
source $::env(ENGINE_FLOW)/drc_nets.tcl
set drc_released 0
set drc_nets {}
foreach net [read_drc_nets $::env(REPORTS_DIR)/5_route_drc.rpt $block] {
  lappend drc_nets $net
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr drc_released
  }
}
utl::info FLW 138 "wires of $drc_released nets named by the routing report removed"
# a cell whose pin stands beside a supply shape named by the report is
# mirrored, and its nets are routed again too (drc_nets.tcl)
foreach inst [mirror_cells_at_supply_markers [read_drc_markers $::env(REPORTS_DIR)/5_route_drc.rpt] $block] {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || [lsearch -exact $drc_nets $net] >= 0} {
      continue
    }
    lappend drc_nets $net
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr drc_released
    }
  }
}
utl::info FLW 217 "wires of $drc_released nets removed for the routing report"

# parasitics from the extraction session
read_corners $::env(RESULTS_DIR)/5_4_eco_before.spef
report_eco before
rename_nets_like_cells

# nets and cells as routed, to find the wires that the repair spoils
remove_fillers
source $::env(ENGINE_FLOW)/eco_wires.tcl
set pins [eco_pin_sets $block]
set cells [eco_cells $block]

# The incremental global routing runs in two windows, around the repairs
# that add cells, and with congestion allowed, since the block keeps the
# global-route overflow that only the detailed router clears (config.mk):
# without it, the router reroutes every net across the overflowed gcells
# and removes their wires. The setup repair runs between the windows,
# since each of its trial moves that it undoes leaves the nets that it
# touched dirty (eco_wires.tcl); it only resizes cells and swaps pins, so
# its nets keep their global routes.
global_route -start_incremental -allow_congestion
# insert_buffer first: it refuses to run once the odb edits of
# repair_clock_slew have left the parasitics stale (EST-0104)
repair_upper_clock_slew 120 60
# signal nets over 125 ps on their extracted wires (eco_slew.tcl)
repair_extracted_slew 125
repair_clock_slew 57
# The session starts without the flow's dont-use list, and engine-eco-5's
# repair_design then buffered a slow net with HB1xp67, a hold cell of 275 ps
# (setup -194 ps after routing). The hold cells are freed for hold repair
# only.
set_dont_use $::env(DONT_USE_CELLS)
repair_design -slew_margin 10 -cap_margin 10
global_route -end_incremental -allow_congestion
report_checks -to [get_ports result_valid] -corner slow -format end
report_checks -from [get_ports row_req_ready] -corner slow -format end
report_checks -from [get_ports row_req_ready] -path_delay min -corner fast -format end
report_checks -from [get_ports {core_rst_n result_ready}] -corner slow -format end
# Buffers are kept, since their removal after the slew repair left slow nets
# in engine-route-13's global routing. Buffering is left out: a new net made
# outside the windows would have no global route.
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -repair_tns 100 -skip_buffer_removal \
  -skip_buffering -skip_gate_cloning

global_route -start_incremental -allow_congestion
unset_dont_use [get_lib_cells HB*xp67_ASAP7_75t_*]
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
report_checks -to [get_ports result_valid] -corner slow -format end
report_checks -from [get_ports row_req_ready] -corner slow -format end
report_checks -from [get_ports row_req_ready] -path_delay min -corner fast -format end
report_checks -from [get_ports {core_rst_n result_ready}] -corner slow -format end

# Only new and resized cells move in legalisation: every other placed cell
# is locked around it, so that its wires stay.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $cells $name]} {
    continue
  }
  lassign [dict get $cells $name] master location orient
  if {$master eq [[$inst getMaster] getName] && $location eq [$inst getLocation]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
utl::info FLW 108 "[llength $locked] unchanged cells locked for legalisation"
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
global_route -end_incremental -allow_congestion -congestion_report_file $::env(REPORTS_DIR)/5_4_eco_congestion.rpt

# every changed net is routed again, and no other net may have lost its wires
set spoiled [eco_spoiled_nets $block $pins $cells]
set destroyed 0
foreach name $spoiled {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr destroyed
  }
}
utl::info FLW 101 "wires of $destroyed more changed nets removed"
# a few nets beside the repair may lose their wires in the incremental
# global routing (2 on engine-route-17); they are routed with the rest
check_kept_wires $block [concat $spoiled [lmap net $drc_nets {$net getName}]] 1 20

orfs_write_db $::env(RESULTS_DIR)/5_4_eco_grt.odb
