# cmb_top functional mode, 1.2 GHz grade

# Clocks
create_clock -name clk -period 833 [get_ports clk]
create_clock -name apb_pclk -period 10000 [get_ports apb_pclk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# Mode
# Hold scan_en low so that every scan flop and clock gate works functionally.
# The layout flow sets SCAN_ENABLE_FREE and leaves it free, so that the shift
# paths get their hold repair in the same runs.
if {![info exists ::env(SCAN_ENABLE_FREE)]} {
    set_case_analysis 0 [get_ports scan_en]
}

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

# Layout times the core inputs later than their budgets by TOP_INPUT_MARGIN
# (ps), because flat timing counts them from the mean clock arrival over both
# levels' registers, about 30 ps after the top's own mean. Sign-off, the views
# and the hand-off leave it unset.
set input_margin 0
if {[info exists ::env(TOP_INPUT_MARGIN)]} {
    set input_margin $::env(TOP_INPUT_MARGIN)
}

# Host ports on clk
# Time the host ports at 400 ps, the figure that the requirements give for
# the transaction layers, which also meets the grade's budget of 333 ps.
set host_inputs [get_ports -filter "direction == input" {host0_* host1_*}]
set host_outputs [get_ports -filter "direction == output" {host0_* host1_*}]
set_input_delay {*}$core_clock -max [expr {400 + $input_margin}] $host_inputs
set_input_delay {*}$core_clock -min 0 $host_inputs
set_output_delay {*}$core_clock -max 400 $host_outputs
set_output_delay {*}$core_clock -min 0 $host_outputs

# Fetch port on clk
set fetch_inputs [get_ports -filter "direction == input" fetch_*]
set fetch_outputs [get_ports -filter "direction == output" fetch_*]
set_input_delay {*}$core_clock -max [expr {500 + $input_margin}] $fetch_inputs
set_input_delay {*}$core_clock -min 0 $fetch_inputs
set_output_delay {*}$core_clock -max 500 $fetch_outputs
set_output_delay {*}$core_clock -min 0 $fetch_outputs

# APB on apb_pclk
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*}]
set apb_outputs [get_ports {apb_prdata* apb_pready apb_pslverr}]
set_input_delay {*}$apb_clock -max 4500 $apb_inputs
set_input_delay {*}$apb_clock -min 0 $apb_inputs
set_output_delay {*}$apb_clock -max 4500 $apb_outputs
set_output_delay {*}$apb_clock -min 0 $apb_outputs

# Scan ports
# scan_en is held low in this mode, so the scan ports carry nothing functional
# and have no budget here. The chain ends are functional flops all the same, so
# bound their wires to 1 ns, the bound of release 1.x, instead of leaving them
# untimed, and skip hold because no data is captured from them. The bound is
# not the core period, because a partition's chain end reaches the die edge
# through about 300 um of wire that carries nothing in this mode.
set scan_inputs [get_ports {scan_in[*]}]
set scan_outputs [get_ports {scan_out[*]}]
set_max_delay -ignore_clock_latency 1000 -from $scan_inputs
set_max_delay -ignore_clock_latency 1000 -to $scan_outputs
if {![info exists ::env(SCAN_ENABLE_FREE)]} {
    set_false_path -hold -from $scan_inputs
    set_false_path -hold -to $scan_outputs
} else {
    # In the layout flow, give the scan ports shift mode's minimum delays, so
    # that hold on the chain ends is repaired there. The last chain is the
    # APB domain's.
    set apb_chain [expr {[llength $scan_inputs] - 1}]
    foreach port $scan_inputs {
        set clock [expr {[get_name $port] eq "scan_in\[$apb_chain\]" ? $apb_clock : $core_clock}]
        set_input_delay {*}$clock -min 0 $port
    }
    foreach port $scan_outputs {
        set clock [expr {[get_name $port] eq "scan_out\[$apb_chain\]" ? $apb_clock : $core_clock}]
        set_output_delay {*}$clock -min 0 $port
    }
}

# Resets
# rst_n and apb_presetn are asynchronous and feed only the first stage of their
# three-stage synchronizers, so they get a bound of one core period instead of a
# clocked budget. Hold is not checked because the synchronizer settles either way.
set reset_inputs [get_ports {rst_n apb_presetn}]
set_max_delay -ignore_clock_latency 833 -from $reset_inputs
set_false_path -hold -from $reset_inputs

# Clock crossings
# Every crossing goes through the APB request and acknowledge handshake, whose
# data stays steady until the two-flop synchronizer on the other side has seen
# the request. Bound the wires to one core period in both directions, and skip
# hold because the synchronizer takes the data at any arrival.
set_max_delay -ignore_clock_latency 833 -from [get_clocks clk] -to [get_clocks apb_pclk]
set_max_delay -ignore_clock_latency 833 -from [get_clocks apb_pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks apb_pclk]
set_false_path -hold -from [get_clocks apb_pclk] -to [get_clocks clk]
