source $::env(CLUSTER_FLOW)/clock_trunk.tcl

# pads on the engine taps and the strip groups, now that the subtrees exist
# the trunk's figures, as in pre_cts.tcl
set_wire_rc -clock -resistance 0.0118619 -capacitance 0.125
set_propagated_clock [all_clocks]
# With both corners loaded, csr_clk's insertion up to its gate is the latest
# of the two corners for late arrivals and the earliest for early ones, so
# the csr registers would be balanced on the wrong figures. The tree is
# measured on core_clk through the gate instead, and csr_clk comes back with
# the constraints below.
delete_generated_clock [get_clocks csr_clk]
balance_clock
detailed_placement

# A register that the tree builder clusters with a leaf far from it reads a
# slow clock edge: top-route-9 and top-route-10 read 97.2 and 99.6 ps at TT,
# against 60, on three pins of g_position[2].u_dispatch_stage.east_engine[0].
# Clock pins over 57 ps at the slow corner get a copy of their leaf driver
# beside them, fed from the driver's inputs, as in the engine's tree.
source $::env(CLUSTER_FLOW)/../gse_engine/clock_slew.tcl
estimate_parasitics -placement
repair_clock_slew 57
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
