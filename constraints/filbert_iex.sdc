# filbert_iex constraints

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
    error "filbert_iex.sdc: IEX_MODE must be func, shift or flow, not $iex_mode"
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

# Pixel streams, west edge
set pixel_inputs [get_ports {pix*_tdata[*] pix*_tvalid pix*_tlast}]
set pixel_outputs [get_ports pix*_tready]
set_input_delay {*}$core -max 3.2 $pixel_inputs
set_input_delay {*}$core -min 0.0 $pixel_inputs
set_output_delay {*}$core -max 3.2 $pixel_outputs
set_output_delay {*}$core -min 0.0 $pixel_outputs

# Cluster map, west edge
set cmap_inputs [get_ports {cmap_tdata[*] cmap_tvalid cmap_tlast}]
set_input_delay {*}$core -max 2.9 $cmap_inputs
set_input_delay {*}$core -min 0.0 $cmap_inputs
set_output_delay {*}$core -max 2.9 [get_ports cmap_tready]
set_output_delay {*}$core -min 0.0 [get_ports cmap_tready]

# Intensity records, east edge
set inten_outputs [get_ports {inten_tdata[*] inten_tvalid inten_tlast}]
set_output_delay {*}$core -max 2.6 $inten_outputs
set_output_delay {*}$core -min 0.0 $inten_outputs
set_input_delay {*}$core -max 2.6 [get_ports inten_tready]
set_input_delay {*}$core -min 0.0 [get_ports inten_tready]

# Configuration ring, south edge
set ring_inputs [get_ports {ring_in_data[*] ring_in_valid}]
set ring_outputs [get_ports {ring_out_data[*] ring_out_valid}]
set_input_delay {*}$ring -max 16.0 $ring_inputs
set_input_delay {*}$ring -min 0.0 $ring_inputs
set_output_delay {*}$ring -max 16.0 $ring_outputs
set_output_delay {*}$ring -min 0.0 $ring_outputs

# Test ports, west edge
# Chains 0 to 9 shift on clk and chains 10 and 11 on ring_clk. They take the
# west edge's pixel budget, and the ring's on ring_clk.
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4]
                             scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4]
                              scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9]}]
set ring_scan_in [get_ports {scan_in[10] scan_in[11]}]
set ring_scan_out [get_ports {scan_out[10] scan_out[11]}]
set_input_delay {*}$core -max 3.2 $core_scan_in
set_input_delay {*}$core -min 0.0 $core_scan_in
set_output_delay {*}$core -max 3.2 $core_scan_out
set_output_delay {*}$core -min 0.0 $core_scan_out
set_input_delay {*}$ring -max 16.0 $ring_scan_in
set_input_delay {*}$ring -min 0.0 $ring_scan_in
set_output_delay {*}$ring -max 16.0 $ring_scan_out
set_output_delay {*}$ring -min 0.0 $ring_scan_out
if {$iex_mode eq "flow"} {
    set_input_delay {*}$core -max 0.0 [get_ports scan_en]
    set_input_delay {*}$core -min 0.0 [get_ports scan_en]
}

# Resets
# Both assert asynchronously and release through the synchronizers, which
# is all they reach outside test_mode. A bound of one core period keeps the
# assertion inside a cycle. In shift they reach every flop of their domain
# through the bypass, while the tester holds them high.
set reset_bound [expr {$iex_mode eq "shift" ? 20.0 : 6.45}]
set_max_delay -ignore_clock_latency -from [get_ports {rst_n ring_rst_n}] $reset_bound
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]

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

