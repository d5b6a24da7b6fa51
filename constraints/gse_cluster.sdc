source /opt/signoff/sdc.tcl

# core_clk
create_clock -name core_clk -period 909 [get_ports core_clk]

# csr_clk
# the clock gate after the phase flip-flop passes every second core_clk pulse,
# so csr_clk is high for 454.5 ps of each 1818 ps period
set csr_clock_gate [get_cells -hierarchical -filter "ref_name =~ ICG*" *u_csr_clock_gate*]
if {[llength $csr_clock_gate] != 1} {
  error "csr_clk: expected one clock gate in the divider, found [llength $csr_clock_gate]"
}
create_generated_clock -name csr_clk -source [get_ports core_clk] -edges {1 2 5} \
  [get_pins -of_objects $csr_clock_gate -filter "direction == output"]

# functional clocking
# scan_mode low lets the divider's clock gate pass only every second pulse
set_case_analysis 0 [get_ports scan_mode]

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
set csr_outside [at_mean_arrival csr_clk]

# row request and row ports, graph memory side
set row_inputs [get_ports -filter "direction == input" row_*]
set row_outputs [get_ports -filter "direction == output" row_*]
set_input_delay {*}$core_outside -max 455 $row_inputs
set_input_delay {*}$core_outside -min 0 $row_inputs
set_output_delay {*}$core_outside -max 410 $row_outputs
set_output_delay {*}$core_outside -min 0 $row_outputs

# query port
set query_inputs [get_ports -filter "direction == input" query_*]
set query_outputs [get_ports -filter "direction == output" query_*]
set_input_delay {*}$core_outside -max 365 $query_inputs
set_input_delay {*}$core_outside -min 0 $query_inputs
set_output_delay {*}$core_outside -max 365 $query_outputs
set_output_delay {*}$core_outside -min 0 $query_outputs

# result port
set result_inputs [get_ports -filter "direction == input" result_*]
set result_outputs [get_ports -filter "direction == output" result_*]
set_input_delay {*}$core_outside -max 365 $result_inputs
set_input_delay {*}$core_outside -min 0 $result_inputs
set_output_delay {*}$core_outside -max 365 $result_outputs
set_output_delay {*}$core_outside -min 0 $result_outputs

# csr_phase
# read by the AXI4-Lite master's core_clk logic beside the query and result
# ports, so it takes their 365 ps
set_output_delay {*}$core_outside -max 365 [get_ports csr_phase]
set_output_delay {*}$core_outside -min 0 [get_ports csr_phase]

# AXI4-Lite port on csr_clk
set axil_inputs [get_ports -filter "direction == input" axil_*]
set axil_outputs [get_ports -filter "direction == output" axil_*]
set_input_delay {*}$csr_outside -max 640 $axil_inputs
set_input_delay {*}$csr_outside -min 0 $axil_inputs
set_output_delay {*}$csr_outside -max 640 $axil_outputs
set_output_delay {*}$csr_outside -min 0 $axil_outputs

# asynchronous resets
# each pin reaches only the first flip-flop of its synchronizer; the bound of
# one core_clk period keeps that wire short, and a hold check has no meaning
# for a pin that may change at any time
set_max_delay 909 -ignore_clock_latency -from [get_ports {core_rst_n csr_rst_n}]
set_false_path -hold -from [get_ports {core_rst_n csr_rst_n}]

# scan ports
# scan_enable is left free here so that the flow repairs hold on the shift
# paths, and the sign-off modes hold it by case analysis. It changes only
# between shift and capture, so the flow gives it the whole cycle.
set_input_delay {*}$core_outside -max 0 [get_ports scan_enable]
set_input_delay {*}$core_outside -min 0 [get_ports scan_enable]
# the chains carry no data in operation, and the chip reads scan_out only
# while shifting, so these ports get 100 ps here and 4 ns in shift mode;
# scan_out comes straight from the far engine
set_input_delay {*}$core_outside -max 100 [get_ports scan_in*]
set_input_delay {*}$core_outside -min 0 [get_ports scan_in*]
set_output_delay {*}$core_outside -max 100 [get_ports scan_out*]
set_output_delay {*}$core_outside -min 0 [get_ports scan_out*]
