# milksnake constraints

source /opt/signoff/sdc.tcl

# The flow reads this file alone, with scan_en and test_mode free. The sign-off modes set sdc_mode and
# hold both by case analysis first.
if {![info exists sdc_mode]} {
    set sdc_mode flow
}
set scan_shift [expr {$sdc_mode eq "shift"}]

# clocks
# axi_clk is core_clk divided by two at the source, so paths between them are timed as ordinary paths.
# A speed grade sets core_clock_period before it reads this file.
if {![info exists core_clock_period]} {
    set core_clock_period 8.474
}
set core_period [expr {$scan_shift ? 40.0 : $core_clock_period}]
set axi_period [expr {$scan_shift ? 40.0 : 2 * $core_clock_period}]
create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name axi_clk -period $axi_period [get_ports s_axi_aclk]
set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]
# Allow 100 ps more between the two clocks for the skew between their pins at the chip level.
foreach {launch capture} {core_clk axi_clk axi_clk core_clk} {
    set_clock_uncertainty -from [get_clocks $launch] -to [get_clocks $capture] -setup 0.35
    set_clock_uncertainty -from [get_clocks $launch] -to [get_clocks $capture] -hold 0.15
}

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# electrical limits
set_max_fanout 8 [current_design]
set_max_transition 1.0 [current_design]
# Keep every clock edge within 0.2 ns, as derived in the specification (Clocks and resets).
set_max_transition 0.2 -clock_path [all_clocks]

# drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# budgets
if {$scan_shift} {
    set pixel_input 10.0
    set pixel_output 10.0
    set pulse_output 10.0
    set axi_input 10.0
    set axi_output 10.0
    set scan_budget 10.0
} else {
    set pixel_input 3.8
    set pixel_output 3.8
    set pulse_output 3.0
    set axi_input 8.5
    set axi_output 8.5
    set scan_budget 2.0
}
set core_clock [at_mean_arrival core_clk]
set axi_clock [at_mean_arrival axi_clk]

# pixel input stream
set pixel_inputs [get_ports {pix_valid pix_tone[*] pix_tag[*] pix_line_end pix_page_end}]
set_input_delay {*}$core_clock -max $pixel_input $pixel_inputs
set_input_delay {*}$core_clock -min 0.0 $pixel_inputs
set_output_delay {*}$core_clock -max $pixel_output [get_ports pix_ready]
set_output_delay {*}$core_clock -min 0.0 [get_ports pix_ready]

# pulse codes
set pulse_outputs [get_ports {pulse_valid pulse_code[*]}]
set_output_delay {*}$core_clock -max $pulse_output $pulse_outputs
set_output_delay {*}$core_clock -min 0.0 $pulse_outputs

# AXI4-Lite
set axi_inputs [get_ports {s_axi_awaddr[*] s_axi_awvalid s_axi_wdata[*] s_axi_wstrb[*] s_axi_wvalid
    s_axi_bready s_axi_araddr[*] s_axi_arvalid s_axi_rready}]
set axi_outputs [get_ports {s_axi_awready s_axi_wready s_axi_bresp[*] s_axi_bvalid s_axi_arready
    s_axi_rdata[*] s_axi_rresp[*] s_axi_rvalid}]
set_input_delay {*}$axi_clock -max $axi_input $axi_inputs
set_input_delay {*}$axi_clock -min 0.0 $axi_inputs
set_output_delay {*}$axi_clock -max $axi_output $axi_outputs
set_output_delay {*}$axi_clock -min 0.0 $axi_outputs

# scan chains and static test controls
# Chains of both domains are timed against core_clk, which shares its edges with axi_clk in shift.
# The functional mode has no budget for these ports, and case analysis holds them there. In the flow
# they are timed at the functional period, with a short budget that leaves the scan_en tree room.
if {$sdc_mode ne "func"} {
    set_input_delay {*}$core_clock -max $scan_budget [get_ports {scan_in[*]}]
    set_input_delay {*}$core_clock -min 0.0 [get_ports {scan_in[*]}]
    set_output_delay {*}$core_clock -max $scan_budget [get_ports {scan_out[*]}]
    set_output_delay {*}$core_clock -min 0.0 [get_ports {scan_out[*]}]
    set test_controls [get_ports {scan_en test_mode}]
    set_input_delay {*}$core_clock -max $scan_budget $test_controls
    set_input_delay {*}$core_clock -min 0.0 $test_controls
}

# resets
# Each reset is asserted asynchronously and released through a two-stage synchronizer, so its paths are
# bounded to one core period instead of a clocked budget.
set reset_ports [get_ports {core_rst_n s_axi_aresetn}]
set_max_delay -ignore_clock_latency $core_period -from $reset_ports
# Assertion is asynchronous and release is resynchronized, so the reset ports need no hold check.
set_false_path -hold -from $reset_ports
