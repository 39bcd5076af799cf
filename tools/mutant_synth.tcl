# Synthesis of one unit for a mutant proof

# Read the words from make
set options [dict create]
foreach {key value} $argv {
    dict set options $key $value
}
foreach key {top lib rtl out threads} {
    if {![dict exists $options $key]} {
        error "mutant_synth.tcl needs '$key VALUE' on its command line"
    }
}
set top [dict get $options top]
puts "mutant_synth: $top into [dict get $options out]"

set_thread_count [dict get $options threads]
read_liberty [dict get $options lib]

# Keep every register of the RTL, as the partition's synthesis does. Registers
# without a reset would otherwise be joined where they agree after a load,
# which changes what they can hold at power-up.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

read_rtl -top $top {*}[dict get $options rtl]
synthesize
write_netlist [dict get $options out]
