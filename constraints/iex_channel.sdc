# iex_channel constraints

# Mode from IEX_MODE: func, shift, or flow. The flow times func clocks with
# scan_en left free, so that the layout also repairs the shift paths.
if {[info exists IEX_MODE]} {
    set iex_mode $IEX_MODE
} elseif {[info exists ::env(IEX_MODE)]} {
    set iex_mode $::env(IEX_MODE)
} else {
    set iex_mode func
}
if {$iex_mode ni {func shift flow}} {
    error "iex_channel.sdc: IEX_MODE must be func, shift or flow, not $iex_mode"
}

# Core clock
set clk_period [expr {$iex_mode eq "shift" ? 40.0 : 6.45}]
create_clock -name clk -period $clk_period [get_ports clk]

# Ring clock
create_clock -name ring_clk -period 40.0 [get_ports ring_clk]

set_clock_uncertainty -setup 0.2 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -late 1.05 -net_delay

# Test controls
if {$iex_mode eq "func"} {
    # The tester holds both low in normal operation.
    set_case_analysis 0 [get_ports {scan_en test_mode}]
} elseif {$iex_mode eq "shift"} {
    # The tester holds both high through a scan shift.
    set_case_analysis 1 [get_ports {scan_en test_mode}]
} else {
    # The flow keeps the func reset path and leaves scan_en free.
    set_case_analysis 0 [get_ports test_mode]
}

# Drivers and loads
# IEX_DRIVERS = 0 leaves the drivers out, for timing views.
if {![info exists ::env(IEX_DRIVERS)] || $::env(IEX_DRIVERS)} {
    set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
}
set_load 0.020 [all_outputs]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set ring [at_mean_arrival ring_clk]

# Core interfaces
# Every input but the test controls goes into a register at its pin, and every
# output leaves one. The top's pipeline registers are at the other end.
set core_in_max 5.0
set core_out_max 5.0
set core_inputs [get_ports {
    rst_n
    pix_tdata[*] pix_tvalid pix_tlast
    pos_data[*] pos_sweep[*] pos_last pos_update pos_valid
    res_ready
    fid_cmd_valid fid_cmd_open fid_cmd_slot[*] fid_cmd_x[*] fid_cmd_y[*]
}]
set core_outputs [get_ports {
    pix_tready pos_ready pos_ready_update
    res_data[*] res_valid
    fid_res_valid fid_res_slot[*] fid_res_m0[*] fid_res_mx[*] fid_res_my[*] fid_res_age[*]
    line_count[*] ready
}]
set_input_delay {*}$core -max $core_in_max $core_inputs
set_input_delay {*}$core -min 0.1 $core_inputs
set_output_delay {*}$core -max $core_out_max $core_outputs
set_output_delay {*}$core -min 0.0 $core_outputs

# Channel number
# The top ties channel_id to a constant for each copy, and it feeds both
# clock domains without a register. Like an asynchronous input it gets a
# bound of one core period and no hold check.
set_max_delay -ignore_clock_latency -from [get_ports channel_id[*]] 6.45
set_false_path -hold -from [get_ports channel_id[*]]

# Ring interface
# The ring hops from partition to partition with no top register between, so
# each side keeps 16 ns of the 40 ns period and the wire between gets 8 ns.
set ring_inputs [get_ports {ring_rst_n ring_in_data[*] ring_in_valid}]
set ring_outputs [get_ports {ring_out_data[*] ring_out_valid}]
set_input_delay {*}$ring -max 24.0 $ring_inputs
set_input_delay {*}$ring -min 0.1 $ring_inputs
set_output_delay {*}$ring -max 24.0 $ring_outputs
set_output_delay {*}$ring -min 0.0 $ring_outputs

# Test interface
# Chains 0 to 5 shift on clk and chain 6 on ring_clk.
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5]}]
set_input_delay {*}$core -max $core_in_max $core_scan_in
set_input_delay {*}$core -min 0.1 $core_scan_in
set_output_delay {*}$core -max $core_out_max $core_scan_out
set_output_delay {*}$core -min 0.0 $core_scan_out
set_input_delay {*}$ring -max 24.0 [get_ports scan_in[6]]
set_input_delay {*}$ring -min 0.1 [get_ports scan_in[6]]
set_output_delay {*}$ring -max 24.0 [get_ports scan_out[6]]
set_output_delay {*}$ring -min 0.0 [get_ports scan_out[6]]
if {$iex_mode eq "flow"} {
    set_input_delay {*}$core -max 0.0 [get_ports scan_en]
    set_input_delay {*}$core -min 0.0 [get_ports scan_en]
}

# Clock domain crossings
# Only handshake bits cross, through two-stage synchronizers, and the data
# they qualify is held. A bound of one core period keeps that data settled
# before the synchronized request can be seen.
set_max_delay -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk] 6.45
set_max_delay -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk] 6.45
# Hold between the two unrelated clocks has no meaning.
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]

# Layout slew bound
# The flow's repairs read nominal wires, and sign-off reads the slow corner
# with 1.12 times their capacitance. Gates left on long wires with 1.2 to
# 1.6 ns slews, such as an inv_1 driving 251 fF of bank write data, then
# came out 0.3 ns slower at sign-off, so the flow keeps every slew under
# 0.75 ns and buffers such wires.
if {$iex_mode eq "flow"} {
    set_max_transition 0.75 [current_design]
}

