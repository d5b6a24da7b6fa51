source $::env(ENGINE_FLOW)/checks.tcl
source $::env(ENGINE_FLOW)/scan_stitch.tcl

scan_stitch 8
global_connect
check_unconstrained_endpoints
check_macros
estimate_parasitics -placement
report_worst_slack -max
report_tns
