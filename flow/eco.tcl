# Hold repair on a routed level

# Read one corner's views and the routed database
# Hold is repaired with the fast corner alone loaded. With two corners in one
# session the clock latencies mix, and the flow's repair left misses at the
# fast corner that a single-corner timer shows.
foreach lib $::env(ECO_LIBS) {
  read_liberty $lib
}
read_db $::env(ECO_ODB_IN)
set block [ord::get_db_block]
set ::clock_tree_built 1
source $::env(ECO_SDC)
set_propagated_clock [all_clocks]
source $::env(ECO_RC_TCL)

# Extract the routed wires
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(ECO_RCX_RULES) -for_timing
puts "eco: before repair"
report_worst_slack -min -digits 3
report_tns -min -digits 3
report_worst_slack -max -digits 3

source [file join [file dirname [info script]] eco_reroute.tcl]
set before [eco_net_pins $block]

# Repair hold in the fast corner, keeping setup
remove_fillers
set_routing_layers -signal $::env(ECO_LAYERS)
global_route -start_incremental
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -verbose
detailed_placement
check_placement -verbose

# Drop the wires of every net whose pins changed or moved, route them and
# fill the rows again
eco_reroute $block $before

# Report timing on the new wires
extract_parasitics -ext_model_file $::env(ECO_RCX_RULES) -for_timing
puts "eco: after repair"
report_worst_slack -min -digits 3
report_tns -min -digits 3
report_worst_slack -max -digits 3
report_checks -path_delay min -group_path_count 5 -endpoint_path_count 1 -format end -digits 3 \
  > $::env(ECO_REPORT_DIR)/eco_timing.rpt

write_db $::env(ECO_ODB_OUT)
