source $::env(CLUSTER_FLOW)/clock_trunk.tcl

report_clock_arrivals
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_corner_slack
foreach corner {slow fast} {
  report_checks -path_delay max -corner $corner -group_path_count 3 -format end -digits 1
  report_checks -path_delay min -corner $corner -group_path_count 3 -format end -digits 1
}
report_check_types -max_slew -max_capacitance -max_fanout -violators
