# Equivalence job for one level

# Read the words from make
set options [dict create remove {} constants {} golden_x free wall 3600]
foreach {key value} $argv {
    dict set options $key $value
}
foreach key {top netlist folder clocks libs} {
    if {![dict exists $options $key]} {
        error "eq_job.tcl needs '$key VALUE' on its command line"
    }
}
set top [dict get $options top]
set folder [dict get $options folder]

# Copy the netlist, with the removed ports made plain wires
set channel [open [dict get $options netlist]]
set text [read $channel]
close $channel
if {![regexp -indices "module\\s+\\\\?$top\\s*\\((\[^;\]*)\\)\\s*;" $text -> ports]} {
    error "no module $top in [dict get $options netlist]"
}
set kept {}
set dropped {}
foreach port [split [string range $text {*}$ports] ,] {
    set name [string trim $port]
    if {$name in [dict get $options remove]} {
        lappend dropped $name
    } else {
        lappend kept $name
    }
}
foreach name [dict get $options remove] {
    if {$name ni $dropped} {
        error "the netlist has no port $name to remove"
    }
    set pattern "(\\n\\s*)output(\\s+(\\\[\[^\\\]\]*\\\]\\s*)?$name\\s*;)"
    if {![regsub $pattern $text {\1wire\2} text]} {
        error "the netlist does not declare the output $name"
    }
}
set text [string replace $text {*}$ports [join $kept ", "]]
set channel [open $folder/in/net.v w]
puts -nonewline $channel $text
close $channel
puts "eq_job: netlist copied without [join $dropped {, }]"

# Show what the reference leaves open
set channel [open $folder/in/ref.findings]
set findings [split [read $channel] \n]
close $channel
foreach line $findings {
    if {[lindex $line 0] in {x z undriven full_case parallel_case latch init warning stop}} {
        puts "eq_job: reference finding: $line"
    }
}

# Write the job
set job [open $folder/job.yaml w]
puts $job "input_paths:"
puts $job "  - \['in/ref.v', 'in/ref.v.boxes'\]"
puts $job "  - \['in/net.v', 'in/ref.v.boxes'\]"
puts $job "verilog_design1_top: '$top'"
puts $job "verilog_design2_top: '$top'"
puts $job "liberty_files: \[[join [lmap lib [dict get $options libs] {string cat ' $lib '}] {, }]\]"
puts $job "mode: replace"
puts $job "golden_x: [dict get $options golden_x]"
puts $job "coarse_cells: true"
puts $job "clock: \[[join [dict get $options clocks] {, }]\]"
puts $job "control_rule: off"
if {[dict size [dict get $options constants]]} {
    set pairs [lmap {name value} [dict get $options constants] {string cat $name ": " $value}]
    puts $job "constants: {[join $pairs {, }]}"
}
if {[file isdirectory $folder/in/stages]} {
    puts $job "hints: \['in/stages'\]"
}
puts $job "budget_wall_s: [dict get $options wall]"
puts $job "report_json: 'report.json'"
puts $job "log_file: 'eqcheck.log'"
close $job
puts "eq_job: wrote $folder/job.yaml"
