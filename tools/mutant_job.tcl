# Equivalence job for a mutant proof

# Read the words from make
set options [dict create constants {} wall 600 threads 4]
foreach {key value} $argv {
    dict set options $key $value
}
foreach key {folder top lib clock reset} {
    if {![dict exists $options $key]} {
        error "mutant_job.tcl needs '$key VALUE' on its command line"
    }
}
set folder [dict get $options folder]

# Compare from a reset held for two clock cycles, with registers free, so that
# a register that holds another value in some states can still be proved
set job [open $folder/job.yaml w]
puts $job "input_paths:"
puts $job "  - \['in/golden.v', 'in/golden.v.boxes'\]"
puts $job "  - \['in/net.v', 'in/golden.v.boxes'\]"
puts $job "verilog_design1_top: '[dict get $options top]'"
puts $job "verilog_design2_top: '[dict get $options top]'"
puts $job "liberty_files: \['[dict get $options lib]'\]"
puts $job "mode: reset"
puts $job "reset: {[dict get $options reset]: 0}"
puts $job "reset_cycles: 2"
if {[dict size [dict get $options constants]]} {
    set pairs [lmap {name value} [dict get $options constants] {string cat $name ": " $value}]
    puts $job "constants: {[join $pairs {, }]}"
}
puts $job "coarse_cells: true"
puts $job "clock: \[[dict get $options clock]\]"
puts $job "threads: [dict get $options threads]"
puts $job "budget_wall_s: [dict get $options wall]"
puts $job "report_json: 'report.json'"
puts $job "log_file: 'eqcheck.log'"
puts $job "trace_vcd: 'difference.vcd'"
close $job
puts "mutant_job: wrote $folder/job.yaml"
