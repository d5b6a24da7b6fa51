source $::env(SCRIPTS_DIR)/load.tcl
source $::env(CLUSTER_FLOW)/clock_trunk.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/5_1_grt_routed.odb

# The clocks must exist and be propagated before the estimate, or the clock
# nets get no wire rc.
read_sdc $::env(CLUSTER_SDC)
source $::env(CLUSTER_FLOW)/wire_rc.tcl
# Only the trunk's clock nets use M6 and M7, and extraction reads their
# double-spaced wires at about 0.125 fF/um (pre_cts.tcl), against the
# 0.240 fF/um of the data bundles. The pads are set on the trunk's figure,
# and the repair sessions keep the data figure, so they read the far
# engines' clock pins up to about 50 ps late.
set_layer_rc -layer M6 -resistance 1.18619E-02 -capacitance 0.125
set_layer_rc -layer M7 -resistance 1.25311E-02 -capacitance 0.125
set_wire_rc -clock -layer M6
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
set_placement_padding -global \
  -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)

# the timer's graph must exist before arrivals are read
sta::worst_slack_cmd max

# The trunk was balanced on placement estimates, and its routed wires come
# out slower, the more so on the long stems. The pads are set again on the
# routed wires before any repair, as post_cts.tcl set them, with csr_clk
# measured on core_clk through its gate.
find_clock_items
report_clock_balance
delete_generated_clock [get_clocks csr_clk]
global_route -start_incremental
balance_clock global_routing
detailed_placement
global_route -end_incremental

orfs_write_db $::env(RESULTS_DIR)/5_1_grt_balanced.odb
