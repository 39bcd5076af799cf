# Partition port budgets, as the partition's flow constraints give them

# The constraints run in a child interpreter in which the timing commands only
# record their arguments. Each input delay prints as one tab-separated line:
# input, clock, reference (mean or pin), port filter, port patterns, max, min.
if {$argc != 1} {
    puts stderr "usage: tclsh budget_read.tcl SDC"
    exit 2
}
set reader [interp create]
$reader eval {
    set ::sdc_mode flow
    set ::periods {}
    set ::delays {}
    set ::uncertainty {setup 0.0 hold 0.0}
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
        dict set ::periods $name [lindex $args [expr {[lsearch $args -period] + 1}]]
    }
    proc set_clock_uncertainty {args} {
        foreach side {setup hold} {
            if {[lsearch $args -$side] >= 0} { dict set ::uncertainty $side [lindex $args end-1] }
        }
    }
    proc set_input_delay {args} {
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
                default {
                    if {[string match -* $word] && ![string is double -strict $word]} { error "input delay option $word is not read" }
                    lappend words $word
                }
            }
        }
        if {[llength $words] != 2} { error "input delay [join $args] has no single value and port list" }
        lassign $words value ports
        if {$reference eq [list mean $clock]} {
            set reference mean
        } elseif {$reference ne "pin"} {
            error "input delay [join $args] counts from a pin that is not read"
        }
        set key [list $clock $reference [lindex $ports 1] [lindex $ports 2]]
        foreach side $sides { dict set ::delays $key $side $value }
    }
    foreach command {source set_timing_derate set_driving_cell set_load set_max_fanout set_false_path
                     set_max_delay set_output_delay set_case_analysis} {
        proc $command {args} {}
    }
}
set file [open [lindex $argv 0]]
set text [read $file]
close $file
$reader eval $text

# Print the clocks, the uncertainty and each input group
dict for {clock period} [$reader eval {set ::periods}] {
    puts "period\t$clock\t$period"
}
dict for {side value} [$reader eval {set ::uncertainty}] {
    puts "uncertainty\t$side\t$value"
}
dict for {key sides} [$reader eval {set ::delays}] {
    lassign $key clock reference filter ports
    if {![dict exists $sides max] || ![dict exists $sides min]} {
        error "input delay on $ports lacks a max or a min"
    }
    puts [join [list input $clock $reference $filter $ports [dict get $sides max] [dict get $sides min]] \t]
}
