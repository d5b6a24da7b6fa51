# Slew, clock and hold repair on the global routes, before detailed routing.
#
# engine-route-10 was repaired only after detailed routing (engine-eco-2), and
# the repaired block could not be routed again within a session
# (engine-eco-3, engine-eco-4). The same clock repairs are made here on the
# global-route estimate, so that one detailed routing carries them:
# - upper-level clock nets whose far loads are slow and lie more than 60 um
#   from the driver get a buffer halfway to those loads (eco_clock.tcl);
#   engine-route-10's clknet_3_0_0 ran 135 um to two leaf buffers that
#   sign-off read at 295 and 304 ps of slew, and their 8 port registers
#   set the port skew at 90.0 ps;
# - leaf clock pins over 57 ps at the slow corner get a copy of their driver
#   beside them (clock_slew.tcl);
# - setup and hold are repaired again for the changed tree, with the hold
#   cells freed as after the tree.
source $::env(ENGINE_FLOW)/clock_slew.tcl
source $::env(ENGINE_FLOW)/eco_clock.tcl
source $::env(ENGINE_FLOW)/checks.tcl

source $::env(ENGINE_FLOW)/scan_tree.tcl
source $::env(ENGINE_FLOW)/clock_insertion.tcl

# Slew and capacitance repair, in place of the stock stage's
# (SKIP_INCREMENTAL_REPAIR). The stock repair routes its changed nets without
# allowing congestion, and stopped on GRT-0116 at an overflow of one in three
# gcells of the merge network (engine-fp-12). Detailed routing clears such
# overflow, as over the context column.
estimate_parasitics -global_routing
report_scan_tree "after the first global routing"
global_route -start_incremental
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
detailed_placement
global_route -end_incremental -allow_congestion -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_design.rpt

unset_dont_use [get_lib_cells HB*xp67_ASAP7_75t_*]
estimate_parasitics -global_routing
report_scan_tree "after the slew repair"
report_clock_insertion "after the slew repair"
utl::info FLW 125 "scan_enable: [release_scan_tree] routed nets given back the signal type"
report_clock_skew
report_worst_slack -max
report_worst_slack -min

global_route -start_incremental
# insert_buffer first: it refuses to run once the odb edits of
# repair_clock_slew have left the parasitics stale (EST-0104)
repair_upper_clock_slew 80 60
repair_clock_slew 57
detailed_placement
global_route -end_incremental -allow_congestion -congestion_report_file $::env(REPORTS_DIR)/congestion_post_clock_repair.rpt

# Margins on the global-route estimate. engine-route-13 read +3.39 ps of
# setup and +7.80 ps of hold here with the tree's margins (5 and 8 ps), and
# -5.3 and -7.0 ps on the extracted wires after detailed routing, so both
# lose 9 to 15 ps between the two; hold inside the block also reads 4 to 6 ps
# worse in flat timing than alone. Each hold buffer routes its nets again
# here, about 3 s a buffer: at a margin of 20 ps, 8,791 endpoints were short
# and the repair had placed about 600 buffers after 30 minutes
# (engine-route-14), so hold keeps a margin of 12 ps and the ECO on the
# extracted wires takes the rest.
set grt_setup_margin 15
set grt_hold_margin 12
# engine-route-13's setup repair here removed 14 buffers (UnbufferMove) after
# the slew repair, and global routing then ended with 63 pins over 150 ps,
# the worst on a net that had lost its buffer. Setup repair keeps the
# buffers, and the slew repair runs again after it, ahead of hold repair.
estimate_parasitics -global_routing
global_route -start_incremental
repair_timing -setup -setup_margin $grt_setup_margin -repair_tns 100 -skip_buffer_removal
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
repair_timing -hold -hold_margin $grt_hold_margin
detailed_placement
global_route -end_incremental -allow_congestion -congestion_report_file $::env(REPORTS_DIR)/congestion_post_clock_timing.rpt
rename_nets_like_cells

estimate_parasitics -global_routing
check_placement -verbose
global_connect
check_supplies placed
report_clock_skew
report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance -violators
report_scan_tree "after global routing"
report_clock_insertion "after global routing"
