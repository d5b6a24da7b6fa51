source $::env(ENGINE_FLOW)/checks.tcl
source $::env(ENGINE_FLOW)/scan_swap.tcl

check_constraints_match $::env(ENGINE_SDC)
scan_swap
