# Bank partition, functional mode, 1.2 GHz grade

source /opt/signoff/sdc.tcl

# core clock
create_clock -name clk -period 833 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The SRAM macros have only a typical view, so they take twice the cells' derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeram7_256x32}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeram7_256x32}]

# test mode
if {![info exists ::env(SCAN_ENABLE_FREE)]} {
  # Hold scan off in functional mode, where the chains carry no data.
  set_case_analysis 0 [get_ports scan_en]
}

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# Port budgets from the 1.1 boundary arrivals. The valid and grant cones
# needed 890 ps across both levels at 1.0 GHz, so each level gives up about
# 30 ps of it, and the payload and settings keep 83 ps less inside than at
# 1.0 GHz. Every output leaves the top 560 ps, which its return bus and
# allocator need, and reaches the edge within 243 ps of the mean.
set outside [at_mean_arrival clk]
set input_arrival 370
set payload_arrival 450
set output_required 560

# request ports from the distribution stages
set request_valids [get_ports {req0_valid req1_valid req2_valid}]
set request_payload {}
foreach source {req0 req1 req2} {
  foreach field {write word wdata be tag func private epoch} {
    lappend request_payload {*}[get_ports ${source}_${field}*]
  }
}
set_input_delay {*}$outside -max $input_arrival $request_valids
set_input_delay {*}$outside -min 0 $request_valids
set_input_delay {*}$outside -max $payload_arrival $request_payload
set_input_delay {*}$outside -min 0 $request_payload
set_output_delay {*}$outside -max $output_required [get_ports {req0_ready req1_ready req2_ready}]
set_output_delay {*}$outside -min 0 [get_ports {req0_ready req1_ready req2_ready}]

# return bus and allocator handshake
set_input_delay {*}$outside -max $input_arrival [get_ports rsp_grant*]
set_input_delay {*}$outside -min 0 [get_ports rsp_grant*]
set response_outputs [get_ports -filter "direction == output" rsp_*]
set_output_delay {*}$outside -max $output_required $response_outputs
set_output_delay {*}$outside -min 0 $response_outputs

# configuration and status
set_input_delay {*}$outside -max $input_arrival [get_ports rst_n]
set_input_delay {*}$outside -min 0 [get_ports rst_n]
set setting_inputs [get_ports {cfg_inject_* cfg_weight* cfg_clear_*}]
set_input_delay {*}$outside -max $payload_arrival $setting_inputs
set_input_delay {*}$outside -min 0 $setting_inputs
set status_outputs [get_ports {cfg_busy epoch_* err_*}]
set_output_delay {*}$outside -max $output_required $status_outputs
set_output_delay {*}$outside -min 0 $status_outputs

# scan
set_input_delay {*}$outside -max $input_arrival [get_ports {scan_en scan_in*}]
set_input_delay {*}$outside -min 0 [get_ports {scan_en scan_in*}]
set_output_delay {*}$outside -max $output_required [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]
