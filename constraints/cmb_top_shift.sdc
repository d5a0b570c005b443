# cmb_top scan shift mode

# Clocks
# The tester runs both clocks at 100 MHz during shift.
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name apb_pclk -period 10000 [get_ports apb_pclk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# Mode
# Hold scan_en high so that every scan flop takes its scan input and every
# clock gate stays open.
set_case_analysis 1 [get_ports scan_en]

# Derates
# Apply 5% on-chip variation to every cell and net, early and late.
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set apb_clock [at_mean_arrival apb_pclk]

# Ports on clk
# The last scan chain holds the APB domain's flops, and every other chain is on clk.
set apb_chain [expr {[llength [get_ports {scan_in[*]}]] - 1}]
set core_inputs [get_ports -filter "direction == input" {host0_* host1_* fetch_*}]
set core_outputs [get_ports -filter "direction == output" {host0_* host1_* fetch_*}]
for {set chain 0} {$chain < $apb_chain} {incr chain} {
    lappend core_inputs [get_ports "scan_in\[$chain\]"]
    lappend core_outputs [get_ports "scan_out\[$chain\]"]
}
set_input_delay {*}$core_clock -max 4000 $core_inputs
set_input_delay {*}$core_clock -min 0 $core_inputs
set_output_delay {*}$core_clock -max 4000 $core_outputs
set_output_delay {*}$core_clock -min 0 $core_outputs

# Ports on apb_pclk
set apb_inputs [get_ports [list apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata* "scan_in\[$apb_chain\]"]]
set apb_outputs [get_ports [list apb_prdata* apb_pready apb_pslverr "scan_out\[$apb_chain\]"]]
set_input_delay {*}$apb_clock -max 4000 $apb_inputs
set_input_delay {*}$apb_clock -min 0 $apb_inputs
set_output_delay {*}$apb_clock -max 4000 $apb_outputs
set_output_delay {*}$apb_clock -min 0 $apb_outputs

# Resets
# rst_n and apb_presetn are asynchronous and feed only the first stage of their
# three-stage synchronizers, so they get a bound of one core period instead of a
# clocked budget. Hold is not checked because the synchronizer settles either way.
set reset_inputs [get_ports {rst_n apb_presetn}]
set_max_delay -ignore_clock_latency 1000 -from $reset_inputs
set_false_path -hold -from $reset_inputs

# Clock crossings
# The two clocks stay asynchronous in shift, and the functional crossings still
# exist in the netlist. Bound them as in the functional mode, one core period,
# and skip hold because the synchronizer takes the data at any arrival.
set_max_delay -ignore_clock_latency 1000 -from [get_clocks clk] -to [get_clocks apb_pclk]
set_max_delay -ignore_clock_latency 1000 -from [get_clocks apb_pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks apb_pclk]
set_false_path -hold -from [get_clocks apb_pclk] -to [get_clocks clk]
