source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_1_grt_hook.odb 5_1_grt.sdc
source $::env(ENGINE_FLOW)/checks.tcl
source $::env(ENGINE_FLOW)/clock_insertion.tcl
set_dont_use $::env(DONT_USE_CELLS)
set_routing_layers -clock M4-M5
set_placement_padding -global \
  -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
estimate_parasitics -global_routing

proc report_slew_pins {label} {
  utl::info FLW 190 "$label: [sta::max_slew_violation_count] pins over their slew limit"
  report_check_types -max_slew -violators
}

# In the hook's last round the hold repair and its incremental routing left
# pins far over the slew limit (510 ps at stage7_nearer[14]/D in
# engine-route-14) and setup at -12.4 ps, after the setup and slew repairs
# had reached +9.0 ps and no slew pin. The repairs run once more here on
# the hook's final global routes, outside the incremental routing so that
# no buffer reroutes the block (about 3 s each), and the changed nets are
# routed once at the end. The setup repair here took hold from +8.95 to
# +2.19 ps in the first try, and the hold repair after it took setup from
# -0.01 to -8.65 ps in the second, so setup is repaired once more, with the
# hold cells barred.
report_worst_slack -max
report_worst_slack -min
report_slew_pins "after the hook"

repair_design -slew_margin 30 -cap_margin 15
repair_timing -setup -setup_margin 15 -repair_tns 100 -skip_buffer_removal
unset_dont_use [get_lib_cells HB*xp67_ASAP7_75t_*]
repair_timing -hold -hold_margin 12
set_dont_use [get_lib_cells HB*xp67_ASAP7_75t_*]
repair_timing -setup -setup_margin 5 -repair_tns 100 -skip_buffer_removal
global_route -start_incremental
detailed_placement
global_route -end_incremental -allow_congestion -congestion_report_file $::env(REPORTS_DIR)/congestion_grt_repair.rpt

estimate_parasitics -global_routing
check_placement -verbose
global_connect
check_supplies placed
report_worst_slack -max
report_worst_slack -min
report_tns
report_slew_pins "after the repair"
report_clock_insertion "after the repair"
orfs_write_db $::env(RESULTS_DIR)/5_1_grt.odb
