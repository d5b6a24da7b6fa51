source $::env(ENGINE_FLOW)/checks.tcl
check_macros
