source $::env(ENGINE_FLOW)/checks.tcl

# repair and port buffers join the supplies here
global_connect
check_supplies placed
