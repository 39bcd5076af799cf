# Constraint check

# Read the slow corner and the synthesized netlist
foreach lib $::env(CHECK_LIBS) {
  read_liberty $lib
}
foreach lef $::env(CHECK_LEFS) {
  read_lef $lef
}
read_verilog $::env(CHECK_NETLIST)
link_design $::env(CHECK_TOP)

# Make every query of the constraints name at least one object
# A query that matches nothing would drop its constraint without an error.
set ::empty_queries {}
foreach command {get_ports get_pins get_cells get_nets get_clocks} {
  rename $command loose_$command
  proc $command { args } [format {
    set found [loose_%1$s {*}$args]
    if {[llength $found] == 0 && "-quiet" ni $args} {
      lappend ::empty_queries "%1$s $args"
    }
    return $found
  } $command]
}
read_sdc $::env(CHECK_SDC)

foreach query $::empty_queries {
  puts "constraints: matches nothing: $query"
}
if {[llength $::empty_queries]} {
  puts "constraints: FAIL"
  exit 1
}
puts "constraints: every query matches"
