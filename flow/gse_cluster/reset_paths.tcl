# Timing report of the reset distribution on the top's global-route database:
# the core synchronizer's output into every reset copy, each engine's boundary
# reset into its engine, and the csr_phase port and the divider's flop, at
# both corners with placement parasitics. It reports and judges nothing;
# run through ORFS's 'run' target with the top's settings, e.g.
#   make -C $FLOW_HOME DESIGN_CONFIG=flow/gse_cluster/config.mk \
#     WORK_HOME=build/flow_top ENGINE_LEF=... ENGINE_LIB=... ENGINE_FAST_LIB=... \
#     CORNERS="slow fast" RUN_SCRIPT=flow/gse_cluster/reset_paths.tcl run
source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/5_1_grt.odb
read_sdc $::env(CLUSTER_SDC)
source $::env(CLUSTER_FLOW)/wire_rc.tcl
set_wire_rc -clock -layer M6
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set ::clock_tree_built 1
source $::env(CLUSTER_SDC)
source $::env(CLUSTER_FLOW)/flow_exceptions.tcl
set_propagated_clock [all_clocks]
foreach c {slow fast} {

  puts "== corner $c: synchronizer output to the reset copies"
  report_checks -corner $c -path_delay max -through [get_nets core_sync_reset_n] -group_path_count 3 -format end
  report_checks -corner $c -path_delay min -through [get_nets core_sync_reset_n] -group_path_count 3 -format end
  puts "== corner $c: boundary resets into the engines"
  foreach e {0 1 2 3 4 5} {
    report_checks -corner $c -path_delay max -from [get_cells "engine_reset_n?${e}?*"] -format end
    report_checks -corner $c -path_delay min -from [get_cells "engine_reset_n?${e}?*"] -format end
  }
  puts "== corner $c: csr_phase port and the divider's flop"
  report_checks -corner $c -path_delay max -to [get_ports csr_phase] -format end
  report_checks -corner $c -path_delay min -to [get_ports csr_phase] -format end
  report_checks -corner $c -path_delay max -to [get_pins -of_objects [get_cells -hierarchical *gate_phase*] -filter "direction == input"] -format end
  report_checks -corner $c -path_delay min -to [get_pins -of_objects [get_cells -hierarchical *gate_phase*] -filter "direction == input"] -format end
}
