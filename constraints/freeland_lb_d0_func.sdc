# CLOCKS
set core_period 1176
set ring_period 8000
create_clock -name clk -period $core_period [get_ports clk]
create_clock -name ring_clk -period $ring_period [get_ports ring_clk]

# Functional mode holds scan shift off, which also leaves every clock gate to its enable.
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] lb_common.sdc]

# Port budgets count from the mean clock arrival at the registers.
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk]
set ring_outside [at_mean_arrival ring_clk]

# CLK: DESCRIPTORS
set descriptor_inputs [get_ports {desc*_valid desc*_data}]
set_input_delay {*}$core_outside -max 470 $descriptor_inputs
set_input_delay {*}$core_outside -min 0 $descriptor_inputs
set_output_delay {*}$core_outside -max 470 [get_ports desc*_ready]
set_output_delay {*}$core_outside -min 0 [get_ports desc*_ready]

# CLK: DECISIONS
set decision_outputs [get_ports {dec*_valid dec*_data}]
set_input_delay {*}$core_outside -max 530 [get_ports dec*_ready]
set_input_delay {*}$core_outside -min 0 [get_ports dec*_ready]
set_output_delay {*}$core_outside -max 530 $decision_outputs
set_output_delay {*}$core_outside -min 0 $decision_outputs

# CLK: FEEDBACK
set_input_delay {*}$core_outside -max 590 [get_ports fb*]
set_input_delay {*}$core_outside -min 0 [get_ports fb*]

# CLK: SCAN CHAINS
set core_scan_budget [expr {0.4 * $core_period}]
set_input_delay {*}$core_outside -max $core_scan_budget [get_ports {scan_en scan_in}]
set_input_delay {*}$core_outside -min 0 [get_ports {scan_en scan_in}]
set_output_delay {*}$core_outside -max $core_scan_budget [get_ports scan_out]
set_output_delay {*}$core_outside -min 0 [get_ports scan_out]

# RING_CLK: REGISTER RING AND ITS SCAN CHAIN
set ring_budget [expr {0.4 * $ring_period}]
set ring_inputs [get_ports {ring_in_valid ring_in_data scan_ring_in}]
set ring_outputs [get_ports {ring_in_ready ring_out_valid ring_out_data scan_ring_out}]
set_input_delay {*}$ring_outside -max $ring_budget $ring_inputs
set_input_delay {*}$ring_outside -min 0 $ring_inputs
set_output_delay {*}$ring_outside -max $ring_budget $ring_outputs
set_output_delay {*}$ring_outside -min 0 $ring_outputs

# ASYNCHRONOUS RESETS
# Each reset enters only its own two-flop synchronizer. The input delay of 0 only gives
# the port a clock so that its paths are checked at all.
set_input_delay 0 -clock clk [get_ports rst_n]
set_input_delay 0 -clock ring_clk [get_ports ring_rst_n]

# Both resets are asynchronous to their clocks, so they are bounded like a crossing and
# have no hold check.
set_max_delay -ignore_clock_latency -from [get_ports {rst_n ring_rst_n}] $crossing_bound
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]
