# Port partition timing

# Sign-off sets the mode to func or shift. The flow leaves it unset, so that
# scan_en and test_mode stay free and shift paths get hold repair too.
if {![info exists ::sdc_mode]} {
    set ::sdc_mode flow
}
if {$::sdc_mode ni {flow func shift}} {
    error "constraint mode must be flow, func or shift, not $::sdc_mode"
}

# Clocks
if {$::sdc_mode eq "shift"} {
    set core_period 50.0
    set rx_period 50.0
} else {
    set core_period 9.524
    set rx_period 9.412
}
create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name rx_clk -period $rx_period [get_ports rx_clk]
set_clock_uncertainty -setup 0.3 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Functional operation needs scan_en and test_mode low.
if {$::sdc_mode eq "func"} {
    set_case_analysis 0 [get_ports {scan_en test_mode}]
}

# Shift needs scan_en high, and test_mode high to hold every internal reset released.
if {$::sdc_mode eq "shift"} {
    set_case_analysis 1 [get_ports {scan_en test_mode}]
}

# Neighbours' drivers and loads
# Timing views leave the drivers out, because the abstract writer would add the
# clock port's driver to every arc.
if {![info exists ::sdc_for_views] || !$::sdc_for_views} {
    set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
}
set_load 0.020 [all_outputs]
set_max_fanout 8 [current_design]

# Port budgets from the registers' mean clock arrival
# Shift gives every port the top's fifth of 50 ns and 2 ns for the top's
# wiring, and the scan ports 4 ns, since the chains run from the south edge.
source /opt/signoff/sdc.tcl
if {$::sdc_mode eq "shift"} {
    set mac_in 12.0
    set credit_out 12.0
    set xrdy_in 12.0
    set xrdy_out 12.0
    set bw 12.0
    set spine 12.0
    set report_ready 12.0
    set core_scan 14.0
    set rx_scan 14.0
} else {
    set mac_in 4.6
    set credit_out 5.8
    set xrdy_in 5.0
    set xrdy_out 4.8
    set bw 4.4
    set spine 6.7
    set report_ready 5.2
    set core_scan [expr {0.45 * $core_period}]
    set rx_scan [expr {0.45 * $rx_period}]
}
set core_outside [at_mean_arrival core_clk]
set rx_outside [at_mean_arrival rx_clk]

# MAC receive, on rx_clk, from the edge at the rx_clk pin
# The top has no rx_clk registers, so the data reaches this edge together with
# the clock, not against a register's mean arrival. The tree's mean insertion
# is 0.5 ns fast and 1.2 ns slow, and no fixed figure from the mean fits both.
# The minimum lets the data change 0.2 ns before the edge reaches the pin, so
# that hold repair here covers the top's port buffers at every corner.
set rx_pin [list -clock rx_clk]
set_input_delay {*}$rx_pin -max $mac_in [get_ports mac_rx_*]
set_input_delay {*}$rx_pin -min -0.2 [get_ports mac_rx_*]

# Receive credit, on rx_clk
set_output_delay {*}$rx_outside -max $credit_out [get_ports mac_credit]
set_output_delay {*}$rx_outside -min 0.0 [get_ports mac_credit]

# Transfer-ready, on core_clk
set xrdy_ports [get_ports {mac_xrdy_valid mac_xrdy_last mac_xrdy_data*}]
set_output_delay {*}$core_outside -max $xrdy_out $xrdy_ports
set_output_delay {*}$core_outside -min 0.0 $xrdy_ports
set_input_delay {*}$core_outside -max $xrdy_in [get_ports mac_xrdy_ready]

# The top's input buffer by the west edge can bring the ready 0.05 ns before
# the mean arrival at the fast corner, so this input holds itself against
# data 0.2 ns early, as the receive inputs do.
set_input_delay {*}$core_outside -min -0.2 [get_ports mac_xrdy_ready]

# Buffer write
set bw_out [get_ports {bw_valid bw_last bw_addr* bw_be* bw_data*}]
set_output_delay {*}$core_outside -max $bw $bw_out
set_output_delay {*}$core_outside -min 0.0 $bw_out
set_input_delay {*}$core_outside -max $bw [get_ports bw_ready]

# The ready crosses the spine from the east edge in 0.06 ns at the fast
# corner. Delay that would hold it to a minimum of 0.0 costs three times as
# much at the slow corner, where it has 0.27 ns of its maximum left, so it
# holds itself against data 0.2 ns early.
set_input_delay {*}$core_outside -min -0.2 [get_ports bw_ready]

# Commands, reports, pages, in-flight list and register bus
set spine_in [get_ports -filter "direction == input" {cmd_* alloc_* reg_*}]
set spine_out [get_ports -filter "direction == output" {cmd_* rsp_* alloc_* infl_* reg_*}]
set_input_delay {*}$core_outside -max $spine $spine_in
set_input_delay {*}$core_outside -min 0.0 $spine_in
set_output_delay {*}$core_outside -max $spine $spine_out
set_output_delay {*}$core_outside -min 0.0 $spine_out
set_input_delay {*}$core_outside -max $report_ready [get_ports rsp_ready]
set_input_delay {*}$core_outside -min 0.0 [get_ports rsp_ready]

# Scan chains, on the clock of their chain
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3]}]
set_input_delay {*}$core_outside -max $core_scan $core_scan_in
set_input_delay {*}$core_outside -min 0.0 $core_scan_in
set_input_delay {*}$rx_pin -max $rx_scan [get_ports {scan_in[4]}]
set_input_delay {*}$rx_pin -min -0.2 [get_ports {scan_in[4]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3]}]
set_output_delay {*}$core_outside -max $core_scan $core_scan_out
set_output_delay {*}$core_outside -min 0.0 $core_scan_out
set_output_delay {*}$rx_outside -max $rx_scan [get_ports {scan_out[4]}]
set_output_delay {*}$rx_outside -min 0.0 [get_ports {scan_out[4]}]

# Test controls on core_clk, with their rx_clk registers under the crossing bound
set test_controls [get_ports {scan_en test_mode}]
set_input_delay {*}$core_outside -max $core_scan $test_controls
set_input_delay {*}$core_outside -min 0.0 $test_controls

# Resets are asserted at any time and released through two-stage synchronizers.
# Bound each by one period of its clock and cut hold, so that the path to the
# first stage keeps a limit.
set_max_delay -ignore_clock_latency $core_period -from [get_ports core_rst_n]
set_false_path -hold -from [get_ports core_rst_n]
set_max_delay -ignore_clock_latency $rx_period -from [get_ports rx_rst_n]
set_false_path -hold -from [get_ports rx_rst_n]

# Frame-store pointers, flush flags and held words cross between the
# asynchronous core and receive clocks into synchronizers or qualified
# registers. Bound each direction by one period of the capturing clock and cut
# hold, because the capture may take either edge.
set_max_delay -ignore_clock_latency $rx_period -from [get_clocks core_clk] -to [get_clocks rx_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks rx_clk]
set_max_delay -ignore_clock_latency $core_period -from [get_clocks rx_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks rx_clk] -to [get_clocks core_clk]
