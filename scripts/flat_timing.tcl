# Flat timing of both levels

# Take the settings from make
set corner $::env(FLAT_CORNER)
set mode $::env(FLAT_MODE)
set out_dir $::env(FLAT_OUT)
set tighten [expr {[info exists ::env(FLAT_TIGHTEN)] ? $::env(FLAT_TIGHTEN) : 0.0}]
set skew_limit 0.300
set instances {u_port0 u_port1 u_port2 u_port3}
set rows {}
set started [clock seconds]

# Report progress
proc progress {text} {
    puts "flat $::corner: $text ([expr {[clock seconds] - $::started}] s)"
}

# Add a row: check, instance, figure, limit, verdict (PASS, FAIL or INFO), note
proc row {check instance figure limit verdict {note ""}} {
    lappend ::rows [list $check $instance $figure $limit $verdict $note]
}

proc verdict {passed} {
    expr {$passed ? "PASS" : "FAIL"}
}

proc ns {value} {
    if {$value eq ""} { return "-" }
    format %.3f $value
}

# Write the table and the count, and stop
proc finish {} {
    set passed 0
    set failed 0
    set file [open [file join $::out_dir $::corner.txt] w]
    set line [format "%-44s %-8s %9s %9s %-5s %s" check instance figure limit verdict note]
    puts $line
    puts $file $line
    foreach entry $::rows {
        lassign $entry check instance figure limit verdict note
        set line [format "%-44s %-8s %9s %9s %-5s %s" $check $instance $figure $limit $verdict $note]
        puts $line
        puts $file $line
        if {$verdict eq "PASS"} { incr passed }
        if {$verdict eq "FAIL"} { incr failed }
    }
    set line "flat $::corner: $passed passed, $failed failed"
    puts $line
    puts $file $line
    close $file
    exit [expr {$failed > 0}]
}

# Check the inputs
set inputs [list {*}$::env(FLAT_LIBS) $::env(FLAT_PORT_NETLIST) $::env(FLAT_TOP_NETLIST) \
    $::env(FLAT_TOP_SPEF) $::env(FLAT_PORT_SPEF) $::env(FLAT_TOP_SDC) $::env(FLAT_PORT_SDC)]
set missing 0
foreach input $inputs {
    if {![file readable $input]} {
        row input - - - FAIL "missing $input"
        incr missing
    }
}
if {$missing} { finish }
row "partition parasitics" - - - INFO $::env(FLAT_PORT_SPEF)
row "top parasitics" - - - INFO $::env(FLAT_TOP_SPEF)
if {[info exists ::env(FLAT_ESTIMATE)] && $::env(FLAT_ESTIMATE) ne ""} {
    row "parasitics extracted" top - - FAIL "estimated from $::env(FLAT_ESTIMATE)"
} else {
    row "parasitics extracted" top - - PASS
}

# Take the budgets from the partition's own constraints
# The constraints run in a separate interpreter in which the timing commands
# only record their arguments, so the figures are exactly those that the
# partition was closed against.
set reader [interp create]
$reader eval [list set ::sdc_mode $mode]
$reader eval {
    set ::clocks {}
    set ::delays {}
    set ::held {}
    set ::bounded {}
    set ::setup_uncertainty 0.0
    set ::hold_uncertainty 0.0
    proc get_ports {args} {
        set filter ""
        if {[lindex $args 0] eq "-filter"} {
            set filter [lindex $args 1]
            set args [lrange $args 2 end]
        }
        list ports $filter [join $args]
    }
    proc get_clocks {name} { return $name }
    proc all_clocks {} { return all }
    proc all_inputs {} { list ports "" * }
    proc all_outputs {} { list ports "" * }
    proc current_design {} { return design }
    proc at_mean_arrival {clock} { list -clock $clock }
    proc create_clock {args} {
        set name [lindex $args [expr {[lsearch $args -name] + 1}]]
        set period [lindex $args [expr {[lsearch $args -period] + 1}]]
        dict set ::clocks $name $period
    }
    proc set_clock_uncertainty {args} {
        if {[lsearch $args -setup] >= 0} { set ::setup_uncertainty [lindex $args end-1] }
        if {[lsearch $args -hold] >= 0} { set ::hold_uncertainty [lindex $args end-1] }
    }
    proc set_case_analysis {value ports} { lappend ::held {*}[lindex $ports 2] }
    proc record_delay {direction args} {
        set clock [lindex $args [expr {[lsearch $args -clock] + 1}]]
        set side [expr {[lsearch $args -max] >= 0 ? "max" : "min"}]
        set value [lindex $args [expr {[lsearch $args -$side] + 1}]]
        set ports [lindex $args end]
        dict set ::delays [list $direction $clock [lindex $ports 1] [lindex $ports 2]] $side $value
    }
    proc set_input_delay {args} { record_delay input {*}$args }
    proc set_output_delay {args} { record_delay output {*}$args }
    proc set_max_delay {args} {
        set from [lindex $args [expr {[lsearch $args -from] + 1}]]
        if {[lindex $from 0] eq "ports"} { lappend ::bounded [lindex $from 2] }
    }
    foreach command {source set_timing_derate set_driving_cell set_load set_max_fanout set_false_path} {
        proc $command {args} {}
    }
}
set sdc_file [open $::env(FLAT_PORT_SDC)]
set sdc_text [read $sdc_file]
close $sdc_file
if {[catch {$reader eval $sdc_text} message]} {
    row "budgets read" - - - FAIL "partition constraints: $message"
    finish
}
set port_clocks [$reader eval {set ::clocks}]
set budgets [$reader eval {set ::delays}]
set held_ports [$reader eval {set ::held}]
set bounded_ports [$reader eval {set ::bounded}]
set setup_uncertainty [$reader eval {set ::setup_uncertainty}]
set hold_uncertainty [$reader eval {set ::hold_uncertainty}]
interp delete $reader
if {![dict size $budgets]} {
    row "budgets read" - - - FAIL "no port delays in $::env(FLAT_PORT_SDC)"
    finish
}
progress "[dict size $budgets] port groups from the partition's constraints"

# Link the partition into the top's four slots
foreach lib $::env(FLAT_LIBS) {
    read_liberty $lib
}
read_verilog $::env(FLAT_PORT_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
link_design cedar_wbm
foreach instance $instances {
    if {[llength [get_cells -quiet $instance]] != 1} {
        row "link" $instance - - FAIL "no partition instance"
        finish
    }
}
progress "linked [llength [get_cells -hierarchical *]] cells"

# Read each level's parasitics
if {[catch {read_spef $::env(FLAT_TOP_SPEF)} message]} {
    row "parasitics read" top - - FAIL $message
    finish
}
foreach instance $instances {
    if {[catch {read_spef -path $instance $::env(FLAT_PORT_SPEF)} message]} {
        row "parasitics read" $instance - - FAIL $message
        finish
    }
}
progress "read the parasitics of the top and of each slot"

# Read the top's constraints with the clocks propagated
set ::env(SIGNOFF_MODE) $mode
set ::clock_tree_built 1
read_sdc $::env(FLAT_TOP_SDC)
set_propagated_clock [all_clocks]

# Find the leaf pins on one side of a partition pin
proc side_pins {pin side direction} {
    set instance [lindex [split [get_full_name $pin] /] 0]
    set found {}
    foreach other [sta::net_connected_pins_sorted [get_nets -of_objects $pin]] {
        if {[get_property $other is_hierarchical] || [get_property $other is_port]} continue
        if {[get_property $other direction] ne $direction} continue
        set inside [string match $instance/* [get_full_name $other]]
        if {$inside == ($side eq "inside")} { lappend found $other }
    }
    return $found
}

# Find the top's clock at a partition clock pin
proc flat_clock {instance port_clock} {
    set clocks {}
    foreach pin [side_pins [get_pins $instance/$port_clock] inside input] {
        foreach clock [get_property $pin clocks] { lappend clocks [get_full_name $clock] }
    }
    set clocks [lsort -unique $clocks]
    if {[llength $clocks] != 1} { return "" }
    return $clocks
}

# Bound the crossings inside each partition
# The top's constraints time the partition from its views, so they leave out
# the partition's own crossing bounds. Set them here as the partition does, by
# one period of the capturing clock with hold cut, under the top's clock names.
set core_period [get_property [get_clocks core_clk] period]
foreach instance $instances {
    set rx_clock [flat_clock $instance rx_clk]
    if {$rx_clock eq ""} {
        row "receive clock" $instance - - FAIL "no single clock at $instance/rx_clk"
        finish
    }
    set rx_period [get_property [get_clocks $rx_clock] period]
    set_max_delay -ignore_clock_latency $rx_period -from [get_clocks core_clk] -to [get_clocks $rx_clock]
    set_false_path -hold -from [get_clocks core_clk] -to [get_clocks $rx_clock]
    set_max_delay -ignore_clock_latency $core_period -from [get_clocks $rx_clock] -to [get_clocks core_clk]
    set_false_path -hold -from [get_clocks $rx_clock] -to [get_clocks core_clk]
}
progress "read $::env(FLAT_TOP_SDC) in $mode mode"

# Check that every loaded net has parasitics
# Tie cells and unused memory outputs have no wires in the extraction.
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set annotation_file [open [file join $out_dir $corner.annotation.txt] w]
puts $annotation_file $annotation
close $annotation_file
set unannotated 0
foreach line [split $annotation \n] {
    set name [string trim $line]
    if {$name eq "" || [string match "Found *" $name]} continue
    if {[string match "*/L_HI" $name] || [string match "*/L_LO" $name]} continue
    set pin [get_pins -quiet [string map {\\ {}} $name]]
    if {$pin eq ""} {
        incr unannotated
        continue
    }
    set loads 0
    foreach other [get_pins -quiet -of_objects [get_nets -of_objects $pin]] {
        if {[get_property $other direction] eq "input"} { incr loads }
    }
    if {$loads} { incr unannotated }
}
row "loaded nets without parasitics" all $unannotated 0 [verdict [expr {!$unannotated}]]

# Model a top clock that has no tree
# A top that is only placed has unbuffered clock nets with several ns of
# delay. Model such a clock as a balanced tree instead: the top's wires carry
# it with no delay, and each of the top's own registers and memories is then
# delayed to the mean insertion of the partitions' registers of that clock.
proc driven_net {driver} {
    if {[get_property $driver is_port]} { return [get_nets [get_full_name $driver]] }
    get_nets -of_objects $driver
}

proc top_clock_loads {driver} {
    set loads {}
    set queue [list $driver]
    while {[llength $queue]} {
        set queue [lassign $queue from]
        foreach pin [sta::net_connected_pins_sorted [driven_net $from]] {
            if {[get_property $pin direction] ne "input" || [get_property $pin is_port]} continue
            set name [get_full_name $pin]
            if {[string match u_port*/* $name]} {
                dict set loads $name [list $from partition]
                continue
            }
            set cell [get_cells -of_objects $pin]
            if {[get_property $cell is_buffer] || [get_property $cell is_inverter] || [get_property $cell is_clock_gate]} {
                dict set loads $name [list $from gate]
                foreach out [get_pins -of_objects $cell -filter "direction == output"] { lappend queue $out }
            } else {
                dict set loads $name [list $from sink]
            }
        }
    }
    return $loads
}

set modelled {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        if {[llength [sta::net_connected_pins_sorted [driven_net $source]]] <= 9} continue
        set loads [top_clock_loads $source]
        dict for {name entry} $loads {
            set_assigned_delay -net 0.0 -from [lindex $entry 0] -to [get_pins $name]
            set_assigned_transition 0.15 [get_pins $name]
        }
        dict set modelled [get_full_name $clock] $loads
    }
}
if {[dict size $modelled]} {
    row "top clock trees built" top - - FAIL "modelled as balanced: [join [dict keys $modelled]]"
} else {
    row "top clock trees built" top - - PASS
}

# Measure the clock at every rising-edge register, early and late
# Macros and clock gates are no sinks of a tree and are left out, as in the
# mean that the constraints count from.
proc clock_times {pin} {
    set times {}
    foreach side {min max} {
        set time [get_property $pin arrival_${side}_rise]
        if {![string is double -strict $time] || abs($time) >= 1e6} { return {} }
        lappend times $time
    }
    return $times
}

proc latencies {clock} {
    set found {}
    foreach pin [all_registers -clock_pins -rise_clock $clock -edge_triggered] {
        set cell [get_cells -of_objects $pin]
        if {[get_property $cell is_macro] || [get_property $cell is_clock_gate]} continue
        set times [clock_times $pin]
        if {[llength $times]} { dict set found [get_full_name $pin] $times }
    }
    return $found
}

proc mean {values} {
    expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

proc midway {times} {
    expr {([lindex $times 0] + [lindex $times 1]) / 2.0}
}

# Split the registers by level
proc split_by_level {pins} {
    set parts {}
    dict for {pin times} $pins {
        set level top
        foreach instance $::instances {
            if {[string match $instance/* $pin]} { set level $instance }
        }
        dict lappend parts $level $times
    }
    return $parts
}

# Balance each modelled clock to the partitions' mean insertion
dict for {clock loads} $modelled {
    set inside {}
    dict for {level entries} [split_by_level [latencies $clock]] {
        if {$level ne "top"} { lappend inside {*}[lmap times $entries { midway $times }] }
    }
    set now {}
    dict for {name entry} $loads {
        if {[lindex $entry 1] ne "sink"} continue
        set times [clock_times [get_pins $name]]
        if {[llength $times]} { dict set now $name [midway $times] }
    }
    if {![dict size $now]} continue
    set target [expr {[llength $inside] ? [mean $inside] : [tcl::mathfunc::max {*}[dict values $now]]}]
    dict for {name time} $now {
        set from [lindex [dict get $loads $name] 0]
        set_assigned_delay -net [expr {max(0.0, $target - $time)}] -from $from -to [get_pins $name]
    }
    progress "modelled $clock at the top: [dict size $now] sinks at [ns $target]"
}

# Average each clock at each level's registers
# A late arrival at a pin counts from the late mean and an early one from the
# early mean. The derate on the clock path that the registers share with the
# mean then cancels, as clock pessimism removal cancels it in the partition's
# own check.
set latency {}
set means {}
foreach clock [all_clocks] {
    set clock [get_full_name $clock]
    set pins [latencies $clock]
    dict for {pin times} $pins { dict set latency $pin [midway $times] }
    dict for {level entries} [split_by_level $pins] {
        set middle [lmap times $entries { midway $times }]
        dict set means $level $clock [dict create \
            early [mean [lmap times $entries { lindex $times 0 }]] \
            late [mean [lmap times $entries { lindex $times 1 }]] \
            middle [mean $middle] low [tcl::mathfunc::min {*}$middle] high [tcl::mathfunc::max {*}$middle] \
            count [llength $entries]]
    }
}
progress "clock arrival at [dict size $latency] registers"

# Report each level's insertion
foreach level [concat top $instances] {
    if {![dict exists $means $level]} continue
    dict for {clock figures} [dict get $means $level] {
        row "insertion $clock" $level [ns [dict get $figures middle]] - INFO \
            [format "%d registers, %.3f to %.3f" [dict get $figures count] [dict get $figures low] [dict get $figures high]]
    }
}

# Take the later of the rise and fall arrivals for max, the earlier for min
proc arrival {pin side} {
    set times {}
    foreach edge {rise fall} {
        set time [get_property $pin arrival_${side}_$edge]
        if {[string is double -strict $time] && abs($time) < 1e6} { lappend times $time }
    }
    if {![llength $times]} { return "" }
    tcl::mathfunc::$side {*}$times
}

proc pin_times {pins side} {
    set times {}
    foreach pin $pins {
        set time [arrival $pin $side]
        if {$time ne ""} { lappend times $time }
    }
    return $times
}

# Bound the arrival at a partition pin: {late_low late_high early_low early_high}
# A hierarchical pin has no timing point of its own. Its arrival is no earlier
# than at the driver before it and no later than at the first loads past it,
# so each check takes the bound that is worse for it.
proc pin_bounds {pin direction} {
    if {$direction eq "input"} {
        set before [side_pins $pin outside output]
        set after [side_pins $pin inside input]
    } else {
        set before [side_pins $pin inside output]
        set after [side_pins $pin outside input]
    }
    set late_before [pin_times $before max]
    set late_after [pin_times $after max]
    set early_before [pin_times $before min]
    set early_after [pin_times $after min]
    if {![llength $late_before]} { set late_before $late_after }
    if {![llength $early_before]} { set early_before $early_after }
    if {![llength $late_after]} { set late_after $late_before }
    if {![llength $early_after]} { set early_after $early_before }
    if {![llength $late_before] || ![llength $early_before]} { return {} }
    list [tcl::mathfunc::max {*}$late_before] [tcl::mathfunc::min {*}$late_after] \
        [tcl::mathfunc::min {*}$early_before] [tcl::mathfunc::min {*}$early_after]
}

# Find the clock pin of the register that launches a path
proc launch_clock_pin {end} {
    set start [get_property $end startpoint]
    if {[get_property $start is_port]} { return "" }
    foreach pin [get_pins -of_objects [get_cells -of_objects $start]] {
        if {[get_property $pin is_register_clock]} { return [get_full_name $pin] }
    }
    return ""
}

proc group_slack {pins side} {
    set worst ""
    foreach end [find_timing_paths -through $pins -path_delay $side -sort_by_slack -group_path_count 1] {
        set slack [get_property $end slack]
        if {$worst eq "" || $slack < $worst} { set worst $slack }
    }
    return $worst
}

# Check every partition port group in every slot
dict for {key limits} $budgets {
    lassign $key direction port_clock filter patterns
    set name "[lindex $patterns 0][expr {[llength $patterns] > 1 ? "..." : ""}] [expr {$direction eq "input" ? "in" : "out"}]"
    set timed [lmap pattern $patterns { if {$pattern in $held_ports} continue; set pattern }]
    if {![llength $timed]} {
        row $name all - - INFO "held constant in $mode mode"
        continue
    }
    if {![dict exists $limits max] || ![dict exists $limits min]} {
        row "$name budget" all - - FAIL "the partition constraints give no -max or no -min"
        continue
    }
    set period [dict get $port_clocks $port_clock]
    set budget_max [dict get $limits max]
    set budget_min [dict get $limits min]

    foreach instance $instances {
        set pins {}
        foreach pattern $patterns {
            if {$filter ne ""} {
                lappend pins {*}[get_pins -quiet -filter $filter $instance/$pattern]
            } else {
                lappend pins {*}[get_pins -quiet $instance/$pattern]
            }
        }
        set clock [flat_clock $instance $port_clock]
        if {![llength $pins] || $clock eq "" || ![dict exists $means $instance $clock]} {
            row $name $instance - - FAIL "no pins or no clock at $instance/$port_clock"
            continue
        }
        set reference [dict get $means $instance $clock]

        # Report the worst setup and hold through the group
        foreach {side path_delay} {setup max hold min} {
            set slack [group_slack $pins $path_delay]
            if {$slack eq ""} {
                row "$name $side slack" $instance - 0.000 FAIL "no paths"
            } else {
                row "$name $side slack" $instance [ns $slack] 0.000 [verdict [expr {$slack >= 0}]]
            }
        }

        # Check the arrival at the pins against the budget
        set bounds {}
        foreach pin $pins {
            set found [pin_bounds $pin $direction]
            if {[llength $found]} { lappend bounds $found }
        }
        if {![llength $bounds]} {
            row "$name budget" $instance - - FAIL "no arrival at the pins"
            continue
        }
        set late_low [tcl::mathfunc::max {*}[lmap bound $bounds { lindex $bound 0 }]]
        set late_high [tcl::mathfunc::max {*}[lmap bound $bounds { lindex $bound 1 }]]
        set early_low [tcl::mathfunc::min {*}[lmap bound $bounds { lindex $bound 2 }]]
        set early_high [tcl::mathfunc::min {*}[lmap bound $bounds { lindex $bound 3 }]]
        if {$direction eq "input"} {
            set latest [expr {$late_high - [dict get $reference late]}]
            set latest_low [expr {$late_low - [dict get $reference late]}]
            set allowed [expr {$budget_max - $tighten}]
            row "$name arrival max" $instance [ns $latest] [ns $allowed] [verdict [expr {$latest <= $allowed}]] \
                "budget [ns $budget_max], pin from [ns $latest_low]"
            set earliest [expr {$early_low - [dict get $reference early]}]
            set earliest_high [expr {$early_high - [dict get $reference early]}]
            row "$name arrival min" $instance [ns $earliest] [ns $budget_min] [verdict [expr {$earliest >= $budget_min}]] \
                "pin up to [ns $earliest_high]"
        } else {
            set latest [expr {$late_high - [dict get $reference late]}]
            set latest_low [expr {$late_low - [dict get $reference late]}]
            set allowed [expr {$period - $setup_uncertainty - $budget_max - $tighten}]
            row "$name needs max" $instance [ns $latest] [ns $allowed] [verdict [expr {$latest <= $allowed}]] \
                "budget [ns $budget_max], pin from [ns $latest_low]"
            set earliest [expr {$early_low - [dict get $reference early]}]
            set earliest_high [expr {$early_high - [dict get $reference early]}]
            set allowed [expr {$hold_uncertainty - $budget_min}]
            row "$name needs min" $instance [ns $earliest] [ns $allowed] [verdict [expr {$earliest >= $allowed}]] \
                "budget [ns $budget_min], pin up to [ns $earliest_high]"
        }

        # Keep the worst paths of a group that misses its budget
        if {[lsearch -exact -index 4 [lrange $::rows end-1 end] FAIL] >= 0} {
            report_checks -through $pins -path_delay min_max -format full_clock -digits 3 \
                >> [file join $out_dir $corner.budget_paths.txt]
        }

        # Check the skew between registers of one clock on both sides
        set skew ""
        set ends [find_timing_paths -through $pins -path_delay max -group_path_count 2000 -endpoint_path_count 4 -unique_paths_to_endpoint]
        foreach end $ends {
            if {[get_property $end startpoint_clock] ne [get_property $end endpoint_clock]} continue
            if {[get_property [get_property $end endpoint] is_port]} continue
            set launch [launch_clock_pin $end]
            set capture [get_property $end endpoint_clock_pin]
            if {$launch eq "" || $capture eq ""} continue
            set capture [get_full_name $capture]
            if {![dict exists $latency $launch] || ![dict exists $latency $capture]} continue
            set gap [expr {abs([dict get $latency $capture] - [dict get $latency $launch])}]
            if {$skew eq "" || $gap > $skew} { set skew $gap }
        }
        if {$skew eq ""} {
            row "$name skew" $instance - [ns $skew_limit] INFO "no register of its clock on the far side"
        } else {
            row "$name skew" $instance [ns $skew] [ns $skew_limit] [verdict [expr {$skew <= $skew_limit}]]
        }
    }
    progress "$name in every slot"
}

# Check the asynchronous inputs, which have a bound and no budget
foreach patterns $bounded_ports {
    foreach instance $instances {
        set pins {}
        foreach pattern $patterns { lappend pins {*}[get_pins -quiet $instance/$pattern] }
        set slack [expr {[llength $pins] ? [group_slack $pins max] : ""}]
        if {$slack eq ""} {
            row "$patterns bound slack" $instance - 0.000 FAIL "no paths"
        } else {
            row "$patterns bound slack" $instance [ns $slack] 0.000 [verdict [expr {$slack >= 0}]] "hold cut by the constraints"
        }
    }
}

# Report the whole design
set setup [sta::worst_slack -max]
set hold [sta::worst_slack -min]
row "design setup slack" all [ns $setup] 0.000 [verdict [expr {$setup >= 0}]]
row "design hold slack" all [ns $hold] 0.000 [verdict [expr {$hold >= 0}]]
report_checks -path_delay max -group_path_count 5 -digits 3 > [file join $out_dir $corner.setup.txt]
report_checks -path_delay min -group_path_count 5 -digits 3 > [file join $out_dir $corner.hold.txt]
progress "worst paths in $corner.setup.txt and $corner.hold.txt"

finish
