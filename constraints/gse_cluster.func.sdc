source [file join [file dirname [info script]] gse_cluster.sdc]

# functional mode
# scan_enable is held low in operation
set_case_analysis 0 [get_ports scan_enable]
