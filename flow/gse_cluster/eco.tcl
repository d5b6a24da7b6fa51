source $::env(SCRIPTS_DIR)/load.tcl
source $::env(CLUSTER_FLOW)/clock_trunk.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/5_route.odb
set_thread_count $::env(NUM_CORES)
set block [ord::get_db_block]

# The clocks come first, as in corner_repair.tcl: the flow's written SDC,
# whose input delays name reference pins, crashed the timer here when the
# constraints were sourced on top of it.
read_sdc $::env(CLUSTER_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl

# routed parasitics, read into each corner
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/5_4_eco_before.spef
}
set ::clock_tree_built 1
source $::env(CLUSTER_SDC)
source $::env(CLUSTER_FLOW)/flow_exceptions.tcl
set_propagated_clock [all_clocks]
# with both corners loaded, flow_exceptions.tcl leaves out the paths
# between the two clocks, which were repaired one corner a session at global
# routing and are judged by sign-off

proc report_eco {label} {
  utl::info FLW 200 "$label: setup [format %.1f [expr {[sta::worst_slack_cmd max] * 1e12}]] ps,\
    hold [format %.1f [expr {[sta::worst_slack_cmd min] * 1e12}]] ps,\
    slew violations [sta::max_slew_violation_count]"
  report_checks -path_delay max -group_path_count 5 -format end
  report_checks -path_delay min -group_path_count 5 -format end
}
report_eco before

# cells as placed and their nets
remove_fillers
set before [dict create]
foreach inst [$block getInsts] {
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      lappend nets [$net getName]
    }
  }
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] $nets]
}

# The repairs run on the extracted wires of the nets that they leave alone.
# No parasitics are estimated in this session, so a new buffer does not
# route the block again, and its own short nets are timed without wires.
global_route -start_incremental
set_dont_use $::env(DONT_USE_CELLS)
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -repair_tns 100 -skip_buffer_removal
unset_dont_use [get_lib_cells {HB*xp67_ASAP7_75t_L HB*xp67_ASAP7_75t_SL}]
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
report_eco repaired

# only new and resized cells move in legalisation
set_placement_padding -global \
  -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $before $name]} {
    continue
  }
  lassign [dict get $before $name] master location orient
  if {$master eq [[$inst getMaster] getName] && $location eq [$inst getLocation]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# every net of a new, removed, resized or moved cell is routed again
set spoiled [dict create]
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name]} {
    lassign [dict get $before $name] master location orient
    dict unset before $name
    if {$master eq [[$inst getMaster] getName] && $location eq [$inst getLocation] && $orient eq [$inst getOrient]} {
      continue
    }
  }
  incr changed
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set spoiled [$net getName] 1
    }
  }
}
dict for {name state} $before {
  incr changed
  foreach net [lindex $state 3] {
    dict set spoiled $net 1
  }
}
set destroyed 0
foreach name [dict keys $spoiled] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr destroyed
  }
}
utl::info FLW 201 "$changed cells changed, wires of $destroyed nets removed"
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/5_4_eco_congestion.rpt
orfs_write_db $::env(RESULTS_DIR)/5_4_eco_grt.odb
