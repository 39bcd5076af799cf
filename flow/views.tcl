# Timing views and abstract of a routed level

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
set cell $::env(VIEW_CELL)
write_timing_model -library_name ${cell}_$corner -cell_name $cell $::env(VIEW_DIR)/${cell}_$corner.lib
puts "views: wrote $::env(VIEW_DIR)/${cell}_$corner.lib"

# Write the mean insertion of each clock from its pin
# The timing view publishes only the earliest and latest register, and the
# level above balances its own registers to the mean.
set insertion_file [open $::env(VIEW_DIR)/${cell}_${corner}_insertion.txt w]
foreach clock [all_clocks] {
  set name [get_name $clock]
  puts $insertion_file [format "%s %.4f" $name [mean_clock_arrival $name]]
}
close $insertion_file
puts "views: wrote $::env(VIEW_DIR)/${cell}_${corner}_insertion.txt"

# Write the abstract once, with the slow corner
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_DIR)/$cell.lef
  puts "views: wrote $::env(VIEW_DIR)/$cell.lef"
}
