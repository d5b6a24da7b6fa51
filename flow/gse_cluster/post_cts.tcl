source $::env(CLUSTER_FLOW)/clock_trunk.tcl

# pads on the engine taps and the strip groups, now that the subtrees exist
set_wire_rc -clock -layer M5
set_propagated_clock [all_clocks]
# With both corners loaded, csr_clk's insertion up to its gate is the latest
# of the two corners for late arrivals and the earliest for early ones, so
# the csr registers would be balanced on the wrong figures. The tree is
# measured on core_clk through the gate instead, and csr_clk comes back with
# the constraints below.
delete_generated_clock [get_clocks csr_clk]
balance_clock
detailed_placement

# port budgets follow the built tree
set ::clock_tree_built 1
source $::env(CLUSTER_SDC)
source $::env(CLUSTER_FLOW)/flow_exceptions.tcl

# The engines' row inputs need hold delay at the fast corner, where their
# registers lie later behind the pin than the strip's. The platform bars the
# hold buffers with its *xp* pattern, so they are freed for this repair.
unset_dont_use [get_lib_cells {HB*xp67_ASAP7_75t_L HB*xp67_ASAP7_75t_SL}]

estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose

global_connect
report_clock_balance
report_clock_skew
report_worst_slack -max
report_worst_slack -min
report_tns
report_corner_slack
