# Cedar-WBM top-level timing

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
    set ring_period 50.0
} else {
    set core_period 9.524
    set rx_period 9.412
    set ring_period 40.0
}
create_clock -name core_clk -period $core_period [get_ports core_clk]
foreach port {0 1 2 3} {
    create_clock -name rx${port}_clk -period $rx_period [get_ports rx${port}_clk]
}
create_clock -name ring_clk -period $ring_period [get_ports ring_clk]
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
if {![info exists ::sdc_for_views] || !$::sdc_for_views} {
    set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
}
set_load 0.020 [all_outputs]
set_max_fanout 8 [current_design]

# Port budgets from the registers' mean clock arrival
source /opt/signoff/sdc.tcl
if {$::sdc_mode eq "shift"} {
    set west_in 10.0
    set west_out 10.0
    set east 10.0
    set north 10.0
    set ring 10.0
    set read_return 10.0
} else {
    set west_in 4.2
    set west_out 4.3
    set east 3.8
    set north 5.2
    set ring 16.0
    set read_return 4.8
}
set core_outside [at_mean_arrival core_clk]

# West: MAC receive and credit on each receive clock, transfer-ready on core_clk
foreach port {0 1 2 3} {
    set rx_outside [at_mean_arrival rx${port}_clk]
    set_input_delay {*}$rx_outside -max $west_in [get_ports mac${port}_rx_*]
    set_input_delay {*}$rx_outside -min 0.0 [get_ports mac${port}_rx_*]
    set_output_delay {*}$rx_outside -max $west_out [get_ports mac${port}_credit]
    set_output_delay {*}$rx_outside -min 0.0 [get_ports mac${port}_credit]
    set xrdy_out [get_ports "mac${port}_xrdy_valid mac${port}_xrdy_last mac${port}_xrdy_data*"]
    set_output_delay {*}$core_outside -max $west_out $xrdy_out
    set_output_delay {*}$core_outside -min 0.0 $xrdy_out
    set_input_delay {*}$core_outside -max $west_in [get_ports mac${port}_xrdy_ready]
    set_input_delay {*}$core_outside -min 0.0 [get_ports mac${port}_xrdy_ready]
}

# East: buffer write
set bw_in [get_ports -filter "direction == input" bw*]
set bw_out [get_ports -filter "direction == output" bw*]
set_input_delay {*}$core_outside -max $east $bw_in
set_input_delay {*}$core_outside -min 0.0 $bw_in
set_output_delay {*}$core_outside -max $east $bw_out
set_output_delay {*}$core_outside -min 0.0 $bw_out

# North: commands, reports and page release
set north_in [get_ports -filter "direction == input" {cmd_* rel_*}]
set north_out [get_ports -filter "direction == output" {cmd_* rel_*}]
set_input_delay {*}$core_outside -max $north $north_in
set_input_delay {*}$core_outside -min 0.0 $north_in
set_output_delay {*}$core_outside -max $north $north_out
set_output_delay {*}$core_outside -min 0.0 $north_out

# North: register ring
set ring_outside [at_mean_arrival ring_clk]
set_input_delay {*}$ring_outside -max $ring [get_ports ring_in_*]
set_input_delay {*}$ring_outside -min 0.0 [get_ports ring_in_*]
set_output_delay {*}$ring_outside -max $ring [get_ports ring_out_*]
set_output_delay {*}$ring_outside -min 0.0 [get_ports ring_out_*]

# Read-return bus, south to north
set_input_delay {*}$core_outside -max $read_return [get_ports rr_in_*]
set_input_delay {*}$core_outside -min 0.0 [get_ports rr_in_*]
set_output_delay {*}$core_outside -max $read_return [get_ports rr_out_*]
set_output_delay {*}$core_outside -min 0.0 [get_ports rr_out_*]

# South: scan chains on the clock of their chain, a fifth of the period
set chain_clocks {core_clk core_clk core_clk core_clk rx0_clk rx1_clk rx2_clk rx3_clk ring_clk}
set chain 0
foreach clock $chain_clocks {
    set outside [at_mean_arrival $clock]
    set share [expr {0.2 * [get_property [get_clocks $clock] period]}]
    set_input_delay {*}$outside -max $share [get_ports "scan_in\[$chain\]"]
    set_input_delay {*}$outside -min 0.0 [get_ports "scan_in\[$chain\]"]
    set_output_delay {*}$outside -max $share [get_ports "scan_out\[$chain\]"]
    set_output_delay {*}$outside -min 0.0 [get_ports "scan_out\[$chain\]"]
    incr chain
}

# South: test controls, on core_clk
set test_controls [get_ports {scan_en test_mode}]
set_input_delay {*}$core_outside -max [expr {0.2 * $core_period}] $test_controls
set_input_delay {*}$core_outside -min 0.0 $test_controls

# In the flow the free test controls also reach every partition's rx_clk
# registers. Bound those paths like a crossing, by one period of the receive
# clock, and cut hold. Sign-off holds both controls, so no mode there has them.
if {$::sdc_mode eq "flow"} {
    foreach port {0 1 2 3} {
        # Same bound for each receive clock
        set_max_delay -ignore_clock_latency $rx_period -from $test_controls -to [get_clocks rx${port}_clk]
        set_false_path -hold -from $test_controls -to [get_clocks rx${port}_clk]
    }
}

# Resets are asserted at any time and released through two-stage synchronizers,
# those of the receive clocks inside the partitions. Bound each by one period
# of its clock and cut hold, so that the path to the first stage keeps a limit.
set_max_delay -ignore_clock_latency $core_period -from [get_ports core_rst_n]
set_false_path -hold -from [get_ports core_rst_n]
set_max_delay -ignore_clock_latency $ring_period -from [get_ports ring_rst_n]
set_false_path -hold -from [get_ports ring_rst_n]
foreach port {0 1 2 3} {
    # Same bound for each receive reset
    set_max_delay -ignore_clock_latency $rx_period -from [get_ports rx${port}_rst_n]
    set_false_path -hold -from [get_ports rx${port}_rst_n]
}

# The ring node's request and acknowledge cross between the asynchronous ring
# and core clocks into synchronizers, with held words beside them. Bound each
# direction by one period of the capturing clock and cut hold, because the
# capture may take either edge.
set_max_delay -ignore_clock_latency $core_period -from [get_clocks ring_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]
set_max_delay -ignore_clock_latency $ring_period -from [get_clocks core_clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]
