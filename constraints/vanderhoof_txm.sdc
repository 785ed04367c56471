# The layout flow reads this file with no mode set: clocks run at their functional periods
# and scan_en and test_mode stay free, so that shift paths are timed and repaired too.
# Sign-off sets SIGNOFF_MODE to func or shift, which holds the test inputs by case analysis.
# The timing views of the block are written in mode model, which is func without the port
# drivers and loads, since the chip supplies its own.
if {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
} else {
    set mode flow
}
if {$mode ni {flow func shift model}} {
    error "unknown mode $mode"
}

# CLOCKS
if {$mode eq "shift"} {
    set core_period 40.0
    set coder_period 40.0
} else {
    set core_period 12.626
    set coder_period 20.0
}
create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name coder_clk -period $coder_period [get_ports coder_clk]
set_clock_uncertainty -setup 0.38 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# TEST MODE
if {$mode in {func model}} {
    # In functional mode the flops take their data inputs, not the chain.
    set_case_analysis 0 [get_ports scan_en]
    # The resets pass through their synchronizers in functional mode.
    set_case_analysis 0 [get_ports test_mode]
} elseif {$mode eq "shift"} {
    # Shifting moves data along the chains and holds every clock gate open.
    set_case_analysis 1 [get_ports scan_en]
    # The tester drives the resets straight to the flops while shifting.
    set_case_analysis 1 [get_ports test_mode]
}

# PORT DRIVERS AND LOADS
if {$mode ne "model"} {
    set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs]
    set_load 0.020 [all_outputs]
}

# DESIGN RULES
# The run-time SRAM views drop their 0.04 ns limit on address and mask pins, so those pins
# are held to this one, the kit's own default, like every other pin.
set_max_transition 1.5 [current_design]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
set sram_cells [get_lib_cells */sky130_sram_*]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late 1.10 -cell_delay $sram_cells

# Port budgets count from the mean clock arrival at the registers once the tree is built.
source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival core_clk]
set coder_edge [at_mean_arrival coder_clk]

# CODER STREAM
set cin_inputs [get_ports {cin_valid cin_data[*]}]
set_input_delay {*}$coder_edge -max 8.0 $cin_inputs
set_input_delay {*}$coder_edge -min 0.0 $cin_inputs
set_output_delay {*}$coder_edge -max 8.0 [get_ports cin_ready]
set_output_delay {*}$coder_edge -min 0.0 [get_ports cin_ready]

# SYMBOL STROBE
set_input_delay {*}$core_edge -max 5.0 [get_ports sym_strobe]
set_input_delay {*}$core_edge -min 0.0 [get_ports sym_strobe]

# SAMPLE OUTPUT
set smp_outputs [get_ports {smp_valid smp_first smp_underrun smp_carrier[*] smp_i[*] smp_q[*]}]
set_output_delay {*}$core_edge -max 5.7 $smp_outputs
set_output_delay {*}$core_edge -min 0.0 $smp_outputs

# SCAN PORTS
# Scan inputs and outputs get a quarter of the period on each side, which leaves the tester
# and the chip's scan routing 10 ns at the 40 ns shift clock. Chain 0 holds the coder_clk
# registers and chains 1 to 7 the core_clk ones, so each port has its chain's clock.
set scan_share 0.25
set scan_core_inputs [get_ports {scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set scan_core_outputs [get_ports {scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay {*}$coder_edge -max [expr {$scan_share * $coder_period}] [get_ports {scan_in[0]}]
set_input_delay {*}$coder_edge -min 0.0 [get_ports {scan_in[0]}]
set_input_delay {*}$core_edge -max [expr {$scan_share * $core_period}] $scan_core_inputs
set_input_delay {*}$core_edge -min 0.0 $scan_core_inputs
set_output_delay {*}$coder_edge -max [expr {$scan_share * $coder_period}] [get_ports {scan_out[0]}]
set_output_delay {*}$coder_edge -min 0.0 [get_ports {scan_out[0]}]
set_output_delay {*}$core_edge -max [expr {$scan_share * $core_period}] $scan_core_outputs
set_output_delay {*}$core_edge -min 0.0 $scan_core_outputs

# The scan enable reaches registers of both clocks, so it gets a budget against each.
set_input_delay {*}$core_edge -max [expr {$scan_share * $core_period}] [get_ports scan_en]
set_input_delay {*}$core_edge -min 0.0 [get_ports scan_en]
set_input_delay {*}$coder_edge -max [expr {$scan_share * $coder_period}] -add_delay [get_ports scan_en]
set_input_delay {*}$coder_edge -min 0.0 -add_delay [get_ports scan_en]
# Each register takes the scan enable against the budget of its own clock. Without these two
# the budget of the other clock would also run into the crossing bound below, which leaves
# nothing for the wire at the 40 ns shift clock. Both sign-off modes hold scan_en by case
# analysis, so these paths exist only while the flow repairs with the enable free.
if {$mode eq "flow"} {
    set_false_path -from [get_clocks core_clk] -through [get_ports scan_en] -to [get_clocks coder_clk]
    set_false_path -from [get_clocks coder_clk] -through [get_ports scan_en] -to [get_clocks core_clk]
}

# The test mode is a strap, set before a test and held through it, so it only has to reach
# the reset multiplexers within a cycle.
set_input_delay {*}$core_edge 0.0 [get_ports test_mode]

# RESETS
# Each reset is asserted asynchronously and released through its synchronizer, so its port
# gets a delay only to anchor the bound below.
set_input_delay {*}$core_edge 0.0 [get_ports core_rst_n]
set_input_delay {*}$coder_edge 0.0 [get_ports coder_rst_n]

# An asynchronous reset has no clocked budget. In test mode the port reaches every clear
# pin through the bypass, and the tester releases it on the 40 ns shift clock, so its
# paths are held to half of that period.
set_max_delay 20.0 -ignore_clock_latency -from [get_ports {core_rst_n coder_rst_n}]
# Removal against a reset that is released asynchronously is checked at the synchronizer.
set_false_path -hold -from [get_ports {core_rst_n coder_rst_n}]

# CLOCK CROSSINGS
# Gray-coded FIFO pointers, the FIFO words behind them and the reset flushes cross from
# coder_clk to core_clk. A bound under the shorter period keeps two pointer bits from being
# in flight at once.
set_max_delay 10.0 -ignore_clock_latency -from [get_clocks coder_clk] -to [get_clocks core_clk]
# The read pointer and the core reset flush cross back under the same bound.
set_max_delay 10.0 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks coder_clk]
# The two clocks are asynchronous, so a hold check between them has no meaning.
set_false_path -hold -from [get_clocks coder_clk] -to [get_clocks core_clk]
# The same holds for the way back.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks coder_clk]
