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
    set tsv [open [file join $::out_dir $::corner.tsv] w]
    set line [format "%-44s %-8s %9s %9s %-5s %s" check instance figure limit verdict note]
    puts $line
    puts $file $line
    foreach entry $::rows {
        lassign $entry check instance figure limit verdict note
        set line [format "%-44s %-8s %9s %9s %-5s %s" $check $instance $figure $limit $verdict $note]
        puts $line
        puts $file $line
        puts $tsv [join [lmap word $entry { string map {\t { } \n { }} $word }] \t]
        if {$verdict eq "PASS"} { incr passed }
        if {$verdict eq "FAIL"} { incr failed }
    }
    set line "flat $::corner: $passed passed, $failed failed"
    puts $line
    puts $file $line
    puts $tsv "count\t$passed\t$failed"
    close $file
    close $tsv
    exit [expr {$failed > 0}]
}

# Check the inputs
set inputs [list {*}$::env(FLAT_LIBS) $::env(FLAT_PORT_NETLIST) $::env(FLAT_TOP_NETLIST) \
    $::env(FLAT_TOP_SPEF) $::env(FLAT_PORT_SPEF) $::env(FLAT_TOP_SDC) $::env(FLAT_PORT_SDC) $::env(FLAT_PORT_TOML)]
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
# partition was closed against. A delay given with at_mean_arrival's words
# counts from the registers' mean clock arrival, and one given with a bare
# -clock from the edge at the partition's own pin of that clock.
set reader [interp create]
$reader eval [list set ::sdc_mode $mode]
$reader eval {
    set ::clocks {}
    set ::sources {}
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
    proc at_mean_arrival {clock} { list -clock $clock -reference_pin [list mean $clock] }
    proc create_clock {args} {
        set name [lindex $args [expr {[lsearch $args -name] + 1}]]
        set period [lindex $args [expr {[lsearch $args -period] + 1}]]
        dict set ::clocks $name $period
        set objects [lindex $args end]
        dict set ::sources $name [expr {[lindex $objects 0] eq "ports" ? [lindex $objects 2] : ""}]
    }
    proc set_clock_uncertainty {args} {
        if {[lsearch $args -setup] >= 0} { set ::setup_uncertainty [lindex $args end-1] }
        if {[lsearch $args -hold] >= 0} { set ::hold_uncertainty [lindex $args end-1] }
    }
    proc set_case_analysis {value ports} { lappend ::held {*}[lindex $ports 2] }
    proc record_delay {direction args} {
        set clock ""
        set reference pin
        set sides {max min}
        set words {}
        for {set index 0} {$index < [llength $args]} {incr index} {
            set word [lindex $args $index]
            switch -- $word {
                -clock { set clock [lindex $args [incr index]] }
                -reference_pin { set reference [lindex $args [incr index]] }
                -max - -min { set sides [string range $word 1 end] }
                -add_delay {}
                default {
                    if {[string match -* $word] && ![string is double -strict $word]} { error "$direction delay option $word is not read" }
                    lappend words $word
                }
            }
        }
        if {[llength $words] != 2} { error "$direction delay [join $args] has no single value and port list" }
        lassign $words value ports
        if {$reference eq [list mean $clock]} {
            set reference mean
        } elseif {$reference ne "pin"} {
            set reference "-reference_pin $reference"
        }
        foreach side $sides {
            dict set ::delays [list $direction $clock [lindex $ports 1] [lindex $ports 2]] $side $value
            dict set ::delays [list $direction $clock [lindex $ports 1] [lindex $ports 2]] ${side}_from $reference
        }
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
set clock_sources [$reader eval {set ::sources}]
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

# Take the offset registers from the partition's sign-off file
# Only [[timing.offset]] tables are read, and only their name key, a string
# or an array of strings.
proc offset_patterns {file} {
    set channel [open $file]
    set text [read $channel]
    close $channel
    set patterns {}
    set tables [regexp -all -inline -indices -line {^\s*\[.*$} $text]
    lappend tables [list [string length $text] [string length $text]]
    foreach header [lrange $tables 0 end-1] next [lrange $tables 1 end] {
        if {![regexp {^\s*\[\[timing\.offset\]\]\s*(#.*)?$} [string range $text {*}$header]]} continue
        set body [string range $text [lindex $header 1]+1 [lindex $next 0]-1]
        regsub -all -line {^((?:[^"#]|"[^"]*")*)#.*$} $body {\1} body
        if {![regexp -indices -line {^\s*name\s*=\s*} $body found]} {
            error "a \[\[timing.offset\]\] table has no name"
        }
        set value [string range $body [lindex $found 1]+1 end]
        set quoted [regexp -all -inline -indices {"[^"]*"} $value]
        set end -1
        if {[string index $value 0] eq "\""} { set end [lindex $quoted 0 1] }
        foreach bracket [regexp -all -inline -indices {\]} $value] {
            if {$end >= 0 || [string index $value 0] ne "\["} break
            set inside 0
            foreach range $quoted {
                if {[lindex $bracket 0] > [lindex $range 0] && [lindex $bracket 0] < [lindex $range 1]} { set inside 1 }
            }
            if {!$inside} { set end [lindex $bracket 0] }
        }
        set names {}
        foreach range $quoted {
            if {[lindex $range 1] <= $end} { lappend names [string range $value [lindex $range 0]+1 [lindex $range 1]-1] }
        }
        if {$end < 0 || ![llength $names]} {
            error "a \[\[timing.offset\]\] name is not a string or an array of strings"
        }
        lappend patterns {*}$names
    }
    return $patterns
}

if {[catch {offset_patterns $::env(FLAT_PORT_TOML)} offset_patterns]} {
    row "offset registers" - - - FAIL "$::env(FLAT_PORT_TOML): $offset_patterns"
    finish
}
progress "[llength $offset_patterns] offset register patterns from $::env(FLAT_PORT_TOML)"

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

# Find the top's register nearest the mean arrival of a clock
proc top_mean_arrival {clock} {
    foreach other [all_clocks] {
        if {![get_property $other is_propagated]} { set_propagated_clock $other }
    }
    set name [get_full_name [get_clocks $clock]]
    set times {}
    dict for {pin early_late} [latencies $name] {
        if {![regexp {^u_port[0-9]+/} $pin]} { dict set times $pin [midway $early_late] }
    }
    if {![dict size $times]} {
        dict set ::port_references $name {}
        return [list -clock $name]
    }
    set average [mean [dict values $times]]
    set ranked [lmap {pin time} $times { list [expr {abs($time - $average)}] $pin }]
    set nearest [lindex [lsort -real -index 0 [lsort -index 1 $ranked]] 0 1]
    dict set ::port_references $name [list $nearest [dict get $times $nearest] $average [dict size $times]]
    list -clock $name -reference_pin [get_pins $nearest]
}

proc use_top_mean_arrival {args} {
    if {[info procs ::at_mean_arrival] ne ""} {
        rename ::at_mean_arrival ""
        interp alias {} ::at_mean_arrival {} top_mean_arrival
    }
}

# Read the top's constraints with the clocks propagated
# Count the top's port delays from its own registers' mean clock arrival, as its sign-off does with the partitions as macros.
set ::env(SIGNOFF_MODE) $mode
set ::clock_tree_built 1
set port_references {}
trace add execution source leave use_top_mean_arrival
read_sdc $::env(FLAT_TOP_SDC)
trace remove execution source leave use_top_mean_arrival
set_propagated_clock [all_clocks]
if {![dict size $port_references]} {
    row "port reference" top - - FAIL "the constraints took no mean clock arrival from the top's registers"
}
dict for {clock reference} $port_references {
    if {![llength $reference]} {
        row "port reference $clock" top - - INFO "no register at the top, from the clock edge"
        continue
    }
    lassign $reference pin time average count
    row "port reference $clock" top [ns $average] - INFO [format "%s at %.3f, mean of %d registers" $pin $time $count]
}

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
set unannotated {}
foreach line [split $annotation \n] {
    set name [string trim $line]
    if {$name eq "" || [string match "Found *" $name]} continue
    if {[string match "*/L_HI" $name] || [string match "*/L_LO" $name]} continue
    set pin [get_pins -quiet [string map {\\ {}} $name]]
    if {$pin eq ""} {
        lappend unannotated "$name (no such pin)"
        continue
    }
    set net [get_nets -of_objects $pin]
    set loads 0
    foreach other [get_pins -quiet -of_objects $net] {
        if {[get_property $other direction] eq "input"} { incr loads }
    }
    if {$loads} { lappend unannotated [get_full_name $net] }
}
set named [join [lrange $unannotated 0 7] ", "]
if {[llength $unannotated] > 8} { append named ", [expr {[llength $unannotated] - 8}] more" }
row "loaded nets without parasitics" all [llength $unannotated] 0 [verdict [expr {![llength $unannotated]}]] $named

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
set arrivals {}
set means {}
foreach clock [all_clocks] {
    set clock [get_full_name $clock]
    set pins [latencies $clock]
    dict for {pin times} $pins {
        dict set latency $pin [midway $times]
        dict set arrivals $pin $times
    }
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

# Find the offset registers in every slot
# A pattern matches as in sign-off: * is any text, and a bus name stands for
# its bits. Each must match a register of every slot.
proc pattern_regexp {pattern} {
    set parts [lmap part [split $pattern *] { regsub -all {[][\\.^$+?(){}|]} $part {\\&} }]
    return "^[join $parts .*](\\\[\[0-9\]+\\\])*\$"
}

set offset_clock_pins {}
set offset_hits {}
set offset_regexps [lmap pattern $offset_patterns { pattern_regexp $pattern }]
foreach pin [dict keys $arrivals] {
    set name [string map {\\ {}} $pin]
    if {![regexp {^(u_port[0-9]+)/(.*)/[^/]+$} $name -> instance register]} continue
    foreach pattern $offset_patterns expression $offset_regexps {
        if {[regexp $expression $register]} {
            dict set offset_clock_pins $instance $pin 1
            dict incr offset_hits $instance,$pattern
        }
    }
}
foreach instance $instances {
    set missed [lmap pattern $offset_patterns { if {[dict exists $offset_hits $instance,$pattern]} continue; set pattern }]
    set count [expr {[dict exists $offset_clock_pins $instance] ? [dict size [dict get $offset_clock_pins $instance]] : 0}]
    if {[llength $missed]} {
        row "offset registers" $instance $count - FAIL "no register matches [join $missed {, }]"
    } else {
        row "offset registers" $instance $count - PASS "[llength $offset_patterns] patterns of [file tail $::env(FLAT_PORT_TOML)]"
    }
}

# Report each level's insertion
foreach level [concat top $instances] {
    if {![dict exists $means $level]} continue
    dict for {clock figures} [dict get $means $level] {
        row "insertion $clock" $level [ns [dict get $figures middle]] - INFO \
            [format "%d registers, %.3f to %.3f" [dict get $figures count] [dict get $figures low] [dict get $figures high]]
    }
}

# Compare each partition's mean insertion with the top's
# The limit is the clock offset at core_clk ports that the top's share assumes
# in the partition port budgets (Partition port budgets, Top's share).
set offset_limit 0.200
if {[info exists ::env(FLAT_OFFSET_LIMIT)] && $::env(FLAT_OFFSET_LIMIT) ne ""} {
    set offset_limit $::env(FLAT_OFFSET_LIMIT)
}
foreach instance $instances {
    set shared core_clk
    if {[dict exists $means top] && [dict exists $means $instance]} {
        foreach clock [dict keys [dict get $means $instance]] {
            if {[dict exists $means top $clock]} { lappend shared $clock }
        }
    }
    foreach clock [lsort -unique $shared] {
        if {![dict exists $means top $clock] || ![dict exists $means $instance $clock]} {
            row "insertion offset $clock" $instance - [ns $offset_limit] FAIL "no registers of $clock at the top or in $instance"
            continue
        }
        set offset [expr {[dict get $means $instance $clock middle] - [dict get $means top $clock middle]}]
        row "insertion offset $clock" $instance [ns $offset] [ns $offset_limit] [verdict [expr {abs($offset) <= $offset_limit}]] \
            "partition mean minus top mean"
    }
}

# Take the later of the rise and fall arrivals for max, the earlier for min
proc arrival {pin side {edges {rise fall}}} {
    set times {}
    foreach edge $edges {
        set time [get_property $pin arrival_${side}_$edge]
        if {[string is double -strict $time] && abs($time) < 1e6} { lappend times $time }
    }
    if {![llength $times]} { return "" }
    tcl::mathfunc::$side {*}$times
}

proc pin_times {pins side edges} {
    set times {}
    foreach pin $pins {
        set time [arrival $pin $side $edges]
        if {$time ne ""} { lappend times $time }
    }
    return $times
}

# Bound the arrival at a partition pin: {late_low late_high early_low early_high}
# A hierarchical pin has no timing point of its own. Its arrival is no earlier
# than at the driver before it and no later than at the first loads past it,
# so each check takes the bound that is worse for it.
proc pin_bounds {pin direction {edges {rise fall}}} {
    if {$direction eq "input"} {
        set before [side_pins $pin outside output]
        set after [side_pins $pin inside input]
    } else {
        set before [side_pins $pin inside output]
        set after [side_pins $pin outside input]
    }
    set late_before [pin_times $before max $edges]
    set late_after [pin_times $after max $edges]
    set early_before [pin_times $before min $edges]
    set early_after [pin_times $after min $edges]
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

# Measure the clock's edge at each partition clock pin that a budget counts from
set pin_edges {}
dict for {key limits} $budgets {
    set port_clock [lindex $key 1]
    if {"pin" ni [dict values $limits] || ![dict exists $clock_sources $port_clock]} continue
    set clock_pin [dict get $clock_sources $port_clock]
    foreach instance $instances {
        if {$clock_pin eq "" || [dict exists $pin_edges $instance/$clock_pin]} continue
        if {![llength [get_pins -quiet $instance/$clock_pin]]} continue
        set edge [pin_bounds [get_pins $instance/$clock_pin] input rise]
        dict set pin_edges $instance/$clock_pin $edge
        if {![llength $edge]} continue
        row "clock edge at $clock_pin pin" $instance [ns [lindex $edge 0]] - INFO \
            [format "late %.3f to %.3f, early %.3f to %.3f" {*}$edge]
    }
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
    if {![dict exists $port_clocks $port_clock]} {
        row "$name budget" all - - FAIL "the delays name no clock of the partition constraints"
        continue
    }
    set period [dict get $port_clocks $port_clock]
    set budget_max [dict get $limits max]
    set budget_min [dict get $limits min]

    # Find what each side counts from
    set clock_pin [dict get $clock_sources $port_clock]
    set unknown [lmap side {max min} {
        set from [dict get $limits ${side}_from]
        if {$from in {mean pin}} continue
        set from "-$side $from"
    }]
    if {$clock_pin eq "" || [llength $unknown]} {
        row "$name budget" all - - FAIL [expr {[llength $unknown] ? "no reference for [join $unknown {, }]" : "$port_clock is set on no port of the partition"}]
        continue
    }
    set prefix {}
    foreach side {max min} {
        dict set prefix $side [expr {[dict get $limits ${side}_from] eq "pin" ? "from the $clock_pin pin, " : ""}]
    }

    foreach instance $instances {
        set pins {}
        foreach pattern $patterns {
            if {$filter ne ""} {
                lappend pins {*}[get_pins -quiet -filter $filter $instance/$pattern]
            } else {
                lappend pins {*}[get_pins -quiet $instance/$pattern]
            }
        }
        set clock ""
        if {[llength [get_pins -quiet $instance/$clock_pin]]} { set clock [flat_clock $instance $clock_pin] }
        if {![llength $pins] || $clock eq ""} {
            row $name $instance - - FAIL "no pins or no clock at $instance/$clock_pin"
            continue
        }

        # Take each side's reference, worst bound first
        # The clock's edge at a partition pin is bounded like a data pin, so a
        # max check counts from its earliest late arrival and a min check from
        # its latest early arrival.
        set reference {}
        set edge [expr {[dict exists $pin_edges $instance/$clock_pin] ? [dict get $pin_edges $instance/$clock_pin] : {}}]
        foreach side {max min} timing {late early} {
            if {[dict get $limits ${side}_from] eq "pin"} {
                if {![llength $edge]} continue
                dict set reference $side [expr {$side eq "max" ? [lrange $edge 0 1] : [lreverse [lrange $edge 2 3]]}]
            } elseif {[dict exists $means $instance $clock]} {
                set time [dict get $means $instance $clock $timing]
                dict set reference $side [list $time $time]
            }
        }
        if {[dict size $reference] != 2} {
            row "$name budget" $instance - - FAIL "no arrival of $clock at $instance/$clock_pin or at its registers"
            continue
        }
        lassign [dict get $reference max] late_worst late_best
        lassign [dict get $reference min] early_worst early_best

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
        set latest [expr {$late_high - $late_worst}]
        set latest_low [expr {$late_low - $late_best}]
        set earliest [expr {$early_low - $early_worst}]
        set earliest_high [expr {$early_high - $early_best}]
        if {$direction eq "input"} {
            set allowed [expr {$budget_max - $tighten}]
            row "$name arrival max" $instance [ns $latest] [ns $allowed] [verdict [expr {$latest <= $allowed}]] \
                "[dict get $prefix max]budget [ns $budget_max], pin from [ns $latest_low]"
            row "$name arrival min" $instance [ns $earliest] [ns $budget_min] [verdict [expr {$earliest >= $budget_min}]] \
                "[dict get $prefix min]pin up to [ns $earliest_high]"
            set figures [list arrival $latest $allowed $earliest $budget_min]
        } else {
            set allowed [expr {$period - $setup_uncertainty - $budget_max - $tighten}]
            row "$name needs max" $instance [ns $latest] [ns $allowed] [verdict [expr {$latest <= $allowed}]] \
                "[dict get $prefix max]budget [ns $budget_max], pin from [ns $latest_low]"
            set figures [list needs $latest $allowed]
            set allowed [expr {$hold_uncertainty - $budget_min}]
            row "$name needs min" $instance [ns $earliest] [ns $allowed] [verdict [expr {$earliest >= $allowed}]] \
                "[dict get $prefix min]budget [ns $budget_min], pin up to [ns $earliest_high]"
            lappend figures $earliest $allowed
        }

        # Keep the worst paths of a group that misses its budget
        if {[lsearch -exact -index 4 [lrange $::rows end-1 end] FAIL] >= 0} {
            report_checks -through $pins -path_delay min_max -format full_clock -digits 3 \
                >> [file join $out_dir $corner.budget_paths.txt]
        }

        # Restate the arrival at the group's offset registers
        # Where the partition's constraints and its sign-off count the budget
        # from the mean, offset registers included, the verdict stays on the
        # mean rows. These rows give the same margins from the offset
        # registers' own clock pins, which the listing in the sign-off file
        # exempts only from the port skew limit. A group that counts from its
        # clock pin gets none, because the registers' offset from the mean is
        # then in no figure, and its slack rows give the margins at them.
        set ends [find_timing_paths -through $pins -path_delay max -group_path_count 2000 -endpoint_path_count 4 -unique_paths_to_endpoint]
        set own {}
        foreach end $ends {
            if {$direction eq "input"} {
                set pin [get_property $end endpoint_clock_pin]
                set pin [expr {$pin eq "" ? "" : [get_full_name $pin]}]
            } else {
                set pin [launch_clock_pin $end]
            }
            if {[string match $instance/* $pin] && [dict exists $arrivals $pin]} { dict set own $pin 1 }
        }
        set listed [lmap pin [dict keys $own] { if {![dict exists $offset_clock_pins $instance $pin]} continue; set pin }]
        if {[dict get $limits max_from] ne "mean" || [dict get $limits min_from] ne "mean"} { set listed {} }
        if {[llength $listed]} {
            set early [mean [lmap pin $listed { lindex [dict get $arrivals $pin] 0 }]]
            set late [mean [lmap pin $listed { lindex [dict get $arrivals $pin] 1 }]]
            set middle [lmap pin $listed { dict get $latency $pin }]
            set late_shift [expr {$late_worst - $late}]
            set early_shift [expr {$early_worst - $early}]
            set note [format "%d of %d registers offset, clock %.3f to %.3f, %.3f ahead of the mean" [llength $listed] [dict size $own] \
                [tcl::mathfunc::min {*}$middle] [tcl::mathfunc::max {*}$middle] [expr {($late_shift + $early_shift) / 2.0}]]
            lassign $figures kind latest allowed earliest allowed_min
            row "$name $kind max, own clock" $instance [ns [expr {$latest + $late_shift}]] [ns [expr {$allowed + $late_shift}]] INFO $note
            row "$name $kind min, own clock" $instance [ns [expr {$earliest + $early_shift}]] [ns [expr {$allowed_min + $early_shift}]] INFO $note
        }

        # Check the skew between registers of one clock on both sides
        set skew ""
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

# Name the worst path of a side, and of its asynchronous checks
# Recovery and removal are timed with the other checks; their own group
# shows whether any reset release was timed at all.
proc worst_path {side args} {
    set ends [sta::find_timing_paths -path_delay $side -group_path_count 1 -endpoint_path_count 1 -sort_by_slack {*}$args]
    if {![llength $ends]} { return {} }
    set end [lindex $ends 0]
    set path [$end path]
    set start [get_full_name [[$path start_path] pin]]
    list [expr {[$end slack] * 1e9}] $start [get_full_name [[$end vertex] pin]] [$end check_role]
}
set ::sta_recovery_removal_checks_enabled 1
foreach {side check} {max setup min hold} {
    lassign [worst_path $side] slack start end role
    if {$slack eq ""} {
        row "worst $check path" all - 0.000 FAIL "no path"
    } else {
        row "worst $check path" all [ns $slack] 0.000 [verdict [expr {$slack >= 0}]] "$role, $start to $end"
    }
}
foreach {side check} {max recovery min removal} {
    lassign [worst_path $side -path_group asynchronous] slack start end role
    if {$slack eq "" && $check eq "removal"} {
        # The constraints cut hold from every reset port. Where the
        # synchronizers are bypassed (test mode), no removal check is left:
        # show that every reset pin timed for recovery starts at a reset port.
        set ends [sta::find_timing_paths -path_delay max -path_group asynchronous \
            -group_path_count 10000000 -endpoint_path_count 1]
        set from_ports 0
        set other {}
        foreach path_end $ends {
            set start [get_full_name [[[$path_end path] start_path] pin]]
            if {[string match *rst_n $start] && [llength [get_ports -quiet $start]]} {
                incr from_ports
            } elseif {[llength $other] < 3} {
                lappend other $start
            }
        }
        if {$from_ports && ![llength $other] && $from_ports == [llength $ends]} {
            row "design $check slack" all - 0.000 INFO \
                "no removal check: all $from_ports reset pins timed for recovery start at a reset port, whose hold the constraints cut (worst path of each pin)"
        } else {
            row "design $check slack" all - 0.000 FAIL \
                "no $check check timed; [llength $ends] reset pins, $from_ports from reset ports, others from [join $other {, }]"
        }
    } elseif {$slack eq ""} {
        row "design $check slack" all - 0.000 FAIL "no $check check timed"
    } else {
        row "design $check slack" all [ns $slack] 0.000 [verdict [expr {$slack >= 0 && $role eq $check}]] "$role, $start to $end"
    }
}
report_checks -path_delay max -group_path_count 5 -digits 3 > [file join $out_dir $corner.setup.txt]
report_checks -path_delay min -group_path_count 5 -digits 3 > [file join $out_dir $corner.hold.txt]
progress "worst paths in $corner.setup.txt and $corner.hold.txt"

finish
