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
set_input_delay {*}$core_outside -max 530 [get_ports {desc_valid desc_data}]
set_input_delay {*}$core_outside -min 0 [get_ports {desc_valid desc_data}]
set_output_delay {*}$core_outside -max 530 [get_ports desc_ready]
set_output_delay {*}$core_outside -min 0 [get_ports desc_ready]

# CLK: DECISIONS
set_input_delay {*}$core_outside -max 590 [get_ports dec_ready]
set_input_delay {*}$core_outside -min 0 [get_ports dec_ready]
set_output_delay {*}$core_outside -max 590 [get_ports {dec_valid dec_data}]
set_output_delay {*}$core_outside -min 0 [get_ports {dec_valid dec_data}]

# CLK: BROADCAST AND CORE RESET FROM THE SPINE
# Each slice's reset register stands in the spine beside its rst_n pin.
set_input_delay {*}$core_outside -max 350 [get_ports bc_*]
set_input_delay {*}$core_outside -min 0 [get_ports bc_*]
set_input_delay {*}$core_outside -max 200 [get_ports rst_n]
set_input_delay {*}$core_outside -min 0 [get_ports rst_n]

# CLK: LOAD REPORTS TO THE SPINE
set_output_delay {*}$core_outside -max 400 [get_ports load_*]
set_output_delay {*}$core_outside -min 0 [get_ports load_*]

# CLK: SCAN CHAINS
set core_scan_budget [expr {0.4 * $core_period}]
set_input_delay {*}$core_outside -max $core_scan_budget [get_ports {scan_en scan_in}]
set_input_delay {*}$core_outside -min 0 [get_ports {scan_en scan_in}]
set_output_delay {*}$core_outside -max $core_scan_budget [get_ports scan_out]
set_output_delay {*}$core_outside -min 0 [get_ports scan_out]

# RING_CLK: REGISTER RING, RING RESET AND THE RING SCAN CHAIN
set ring_budget [expr {0.4 * $ring_period}]
set ring_inputs [get_ports {ring_in_valid ring_in_data ring_rst_n scan_ring_in}]
set ring_outputs [get_ports {ring_out_valid ring_out_data scan_ring_out}]
set_input_delay {*}$ring_outside -max $ring_budget $ring_inputs
set_input_delay {*}$ring_outside -min 0 $ring_inputs
set_output_delay {*}$ring_outside -max $ring_budget $ring_outputs
set_output_delay {*}$ring_outside -min 0 $ring_outputs
