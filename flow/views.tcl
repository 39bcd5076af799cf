# Partition views for the top

# Read one corner's libraries and the routed partition
foreach lib $::env(VIEW_LIBS) {
  read_liberty $lib
}
foreach lef $::env(VIEW_LEFS) {
  read_lef $lef
}
read_db $::env(VIEW_ODB)

# Read the constraints without the drivers
# The timing model would count the clock port's driver into every arc.
set ::sdc_for_views 1
set ::clock_tree_built 1
source $::env(VIEW_SDC)
read_spef $::env(VIEW_SPEF)
set_propagated_clock [all_clocks]

# Leave the source latency out, since the top adds its own
set_clock_latency -source 0 [all_clocks]

# Write the timing model of this corner
set corner $::env(VIEW_CORNER)
write_timing_model -library_name wbm_port_$corner -cell_name wbm_port $::env(VIEW_DIR)/wbm_port_$corner.lib
puts "views: wrote $::env(VIEW_DIR)/wbm_port_$corner.lib"

# Write the abstract once, with the slow corner
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_DIR)/wbm_port.lef
  puts "views: wrote $::env(VIEW_DIR)/wbm_port.lef"
}
