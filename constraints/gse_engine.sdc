# core clock
create_clock -name core_clk -period 909 [get_ports core_clk]
set_clock_uncertainty -setup 27 [get_clocks core_clk]
set_clock_uncertainty -hold 10 [get_clocks core_clk]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The macros have a typical view only, so their delays get 10% each way.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeram7_128x64 */fakeregfile_128x64}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeram7_128x64 */fakeregfile_128x64}]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]
set_max_transition 150 [current_design]
set_max_fanout 32 [current_design]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]

# A negative minimum is where the top's register across the port is clocked
# apart from the engine's by more than the top's shortest path to it.

# graph memory rows, north edge
# the top's 455 ps and 410 ps, its port buffer and wire, and the clock offset
set row_inputs [get_ports {row_valid row_data[*] row_req_ready}]
set row_outputs [get_ports {row_ready row_req_valid row_req_data[*]}]
set_input_delay {*}$outside -max 525 $row_inputs
set_input_delay {*}$outside -min -20 $row_inputs
set_output_delay {*}$outside -max 490 $row_outputs
set_output_delay {*}$outside -min -25 $row_outputs

# dispatch, south edge
set load_inputs [get_ports {load_valid load_code[*] load_entry[*] load_id[*]}]
set_input_delay {*}$outside -max 335 $load_inputs
set_input_delay {*}$outside -min 0 $load_inputs
set_output_delay {*}$outside -max 300 [get_ports load_ready]
# the top's return registers clock late against the engine's at FF
set_output_delay {*}$outside -min -80 [get_ports load_ready]

# result chain, south edge
# result_valid and result_more reach the result stage's turn and waiting
# registers; they keep the budget derived while result_valid still drove the
# next stage's clock gate (top-route-13)
set result_handshake [get_ports {result_valid result_more}]
set_output_delay {*}$outside -max 630 $result_handshake
set_output_delay {*}$outside -min -40 $result_handshake
set result_outputs [get_ports {result_id[*] result_index[*] result_distance[*]}]
set_output_delay {*}$outside -max 375 $result_outputs
set_output_delay {*}$outside -min -80 $result_outputs
# result_ready comes from the east stage's west_valid, one engine width away
set_input_delay {*}$outside -max 415 [get_ports result_ready]
set_input_delay {*}$outside -min 0 [get_ports result_ready]

# configuration, events and reset, south edge
set control_inputs [get_ports {cfg_expansion_limit[*] core_rst_n}]
set event_outputs [get_ports {event_expansion event_filter_hits[*] event_filter_overflows[*] event_stale_row}]
set_input_delay {*}$outside -max 500 $control_inputs
set_input_delay {*}$outside -min 0 [get_ports {cfg_expansion_limit[*]}]
# core_rst_n comes from the kept reset copy beside the engine, whose
# clock-to-output against the engine's clock derives about -1.1 ps; rounded
# down to -5 ps (Plan, "Engine port budgets")
set_input_delay {*}$outside -min -5 [get_ports core_rst_n]
set_output_delay {*}$outside -max 325 $event_outputs
set_output_delay {*}$outside -min -65 $event_outputs

# scan, south edge
# Engine 0's chain starts at the top's last scan flip-flop, at the east end of
# the strip, and engine 5's ends at the west edge, so the top's wires take up
# to 590 ps and 650 ps.
set scan_inputs [get_ports {scan_in[*]}]
set scan_outputs [get_ports {scan_out[*]}]
set_input_delay {*}$outside -max 300 [get_ports scan_enable]
set_input_delay {*}$outside -min 0 [get_ports scan_enable]
set_input_delay {*}$outside -max 620 $scan_inputs
set_input_delay {*}$outside -min 0 $scan_inputs
set_output_delay {*}$outside -max 675 $scan_outputs
set_output_delay {*}$outside -min -15 $scan_outputs
