source /opt/signoff/sdc.tcl

# core_clk at the shift rate
create_clock -name core_clk -period 10000 [get_ports core_clk]

# shift clocking
# scan_mode high passes core_clk to the csr registers through the divider's
# select gates, so csr_clk is no clock of its own in this mode
set_case_analysis 1 [get_ports scan_mode]
# scan_enable high selects every flip-flop's scan input
set_case_analysis 1 [get_ports scan_enable]

set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

set core_outside [at_mean_arrival core_clk]

# scan ports
# the tester gets 40% of the shift period on each side
set_input_delay {*}$core_outside -max 4000 [get_ports scan_in*]
set_input_delay {*}$core_outside -min 0 [get_ports scan_in*]
set_output_delay {*}$core_outside -max 4000 [get_ports scan_out*]
set_output_delay {*}$core_outside -min 0 [get_ports scan_out*]

# functional ports
# held steady by the tester while shifting; they still reach the engines'
# pins, so they get the scan ports' budget and no endpoint is left open
set functional_inputs [get_ports -filter "direction == input" {row_* query_* result_* axil_*}]
set functional_outputs [get_ports -filter "direction == output" {row_* query_* result_* axil_* csr_phase}]
set_input_delay {*}$core_outside -max 4000 $functional_inputs
set_input_delay {*}$core_outside -min 0 $functional_inputs
set_output_delay {*}$core_outside -max 4000 $functional_outputs
set_output_delay {*}$core_outside -min 0 $functional_outputs

# asynchronous resets
# each pin reaches only the first flip-flop of its synchronizer; the bound
# keeps that wire as short as in functional mode, and a hold check has no
# meaning for a pin that may change at any time
set_max_delay 909 -ignore_clock_latency -from [get_ports {core_rst_n csr_rst_n}]
set_false_path -hold -from [get_ports {core_rst_n csr_rst_n}]
