# Synthesis of one level

# Read the words from make
set options [dict create boxes {} lefs {} dont_use {} effort medium]
foreach {key value} $argv {
    dict set options $key $value
}
foreach key {top out sdc libs rtl threads} {
    if {![dict exists $options $key]} {
        error "synth.tcl needs '$key VALUE' on its command line"
    }
}
set top [dict get $options top]
set out [dict get $options out]
file mkdir $out
puts "synth: $top into $out"

set_thread_count [dict get $options threads]

# Read the slow corner, cells first and memories last
read_liberty {*}[dict get $options libs]
if {[llength [dict get $options dont_use]]} {
    set_dont_use [dict get $options dont_use]
}
read_lef {*}[dict get $options lefs]

# Keep stored values and every register of the RTL. Equal or constant registers
# would otherwise be joined or dropped, which the register-by-register check
# against the RTL can't follow.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# Build choices as gates where a four-state run of the cells would show an
# unknown that the RTL resolves, so that gate-level runs from reset match.
set_design_rules -needed_arms

# Read the RTL; a hardened partition stays an instance
foreach box [dict get $options boxes] {
    read_rtl -blackbox $box
}
read_rtl -top $top {*}[dict get $options rtl]

# Constrain with the flow's timing
read_sdc -read_dir /opt/signoff [dict get $options sdc]

# Build
puts "synth: building $top"
synthesize -effort [dict get $options effort] -stages $out/stages
write_netlist $out/synth.v

# Write the reports
report_results > $out/results.txt
report_cell_usage > $out/cells.txt
report_estimate -path_count 4 > $out/estimate.txt
report_checks -path_count 20 -group_path_count 20 > $out/paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/checks.txt

# Count cells as sign-off does, buffers and ties apart
set counts [dict create cells 0 buffers 0 ties 0 flops 0 clock_gates 0 macros 0 boxes 0]
set areas [dict create cells 0.0 logic 0.0 macros 0.0]
foreach cell [get_cells *] {
    set master [get_property $cell ref_name]
    set area [get_property $cell area]
    if {$master in [dict get $options boxes]} {
        dict incr counts boxes
        continue
    }
    if {[get_property $cell is_macro] || [get_property $cell is_memory]} {
        dict incr counts macros
        dict set areas macros [expr {[dict get $areas macros] + $area}]
        continue
    }
    dict incr counts cells
    dict set areas cells [expr {[dict get $areas cells] + $area}]
    if {[get_property $cell is_buffer]} {
        dict incr counts buffers
    } elseif {[string match sg13g2_tie* $master]} {
        dict incr counts ties
    } else {
        dict set areas logic [expr {[dict get $areas logic] + $area}]
    }
    if {[string match sg13g2_*df* $master]} {
        dict incr counts flops
    }
    if {[string match sg13g2_*lgcp* $master]} {
        dict incr counts clock_gates
    }
}
set logic_cells [expr {[dict get $counts cells] - [dict get $counts buffers] - [dict get $counts ties]}]
set summary [open $out/summary.txt w]
puts $summary "level $top"
puts $summary "cells [dict get $counts cells]"
puts $summary "logic_cells $logic_cells"
puts $summary "buffers [dict get $counts buffers]"
puts $summary "ties [dict get $counts ties]"
puts $summary "flops [dict get $counts flops]"
puts $summary "clock_gates [dict get $counts clock_gates]"
puts $summary "macros [dict get $counts macros]"
puts $summary "partitions [dict get $counts boxes]"
puts $summary [format "cell_area_um2 %.1f" [dict get $areas cells]]
puts $summary [format "logic_area_um2 %.1f" [dict get $areas logic]]
puts $summary [format "macro_area_um2 %.1f" [dict get $areas macros]]
puts $summary "worst_slack_ns [worst_slack -max]"
close $summary
puts "synth: $top has [dict get $counts cells] cells, $logic_cells of them logic, [dict get $counts flops] flops"
