# Partition pins

set block [ord::get_db_block]
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]
set die_lx [expr {[$die xMin] / double($dbu)}]
set die_ux [expr {[$die xMax] / double($dbu)}]
set core [$block getCoreArea]
set core_ly [expr {[$core yMin] / double($dbu)}]
set core_uy [expr {[$core yMax] / double($dbu)}]

# List the pin groups from south to north, in port order
# The partitions are stacked in R0 at a fixed pitch, so each pin keeps its y
# offset in every slot and one abstract serves all four.
set west_groups {
  {rx_clk rx_rst_n}
  {mac_rx_valid mac_rx_sof mac_rx_eof mac_rx_err mac_rx_data*}
  {mac_credit}
  {mac_xrdy_*}
}
set east_groups {
  {bw_*}
  {core_clk core_rst_n}
  {cmd_*}
  {rsp_*}
  {alloc_*}
  {infl_*}
  {reg_*}
  {scan_en test_mode scan_in* scan_out*}
}

# Give each pin two tracks, alternating between Metal3 and Metal5
set pin_pitch 0.84
set pin_layers {Metal3 Metal5}

# Collect the ports of each edge in group order
proc wbm_edge_ports { block groups } {
  set ports {}
  foreach group $groups {
    foreach pattern $group {
      set matched {}
      foreach bterm [$block getBTerms] {
        if {[string match $pattern [$bterm getName]]} {
          lappend matched [$bterm getName]
        }
      }
      if {$matched eq {}} {
        utl::error FLW 901 "No port matches the pin pattern $pattern."
      }
      lappend ports {*}[lsort -dictionary $matched]
    }
  }
  return $ports
}
set west_ports [wbm_edge_ports $block $west_groups]
set east_ports [wbm_edge_ports $block $east_groups]

# Check that every signal port has exactly one place
set placed [concat $west_ports $east_ports]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set count [llength [lsearch -all -exact $placed $name]]
  if {$count != 1} {
    utl::error FLW 902 "Port $name is in $count pin groups."
  }
}

# Centre the west pins above the page map, which ends the strip at the west
set page_map [[ord::get_db] findMaster RM_IHPSG13_1P_512x16_c2_bm_bist]
if {$page_map eq "NULL"} {
  utl::error FLW 903 "The page map memory is not loaded."
}
set halo [lindex $::env(MACRO_PLACE_HALO) 1]
set band_ly [expr {$core_ly + [$page_map getHeight] / double($dbu) + $halo}]
set west_span [expr {[llength $west_ports] * $pin_pitch}]
set west_y [expr {($band_ly + $core_uy - $west_span) / 2.0}]
if {$west_y < $band_ly} {
  utl::error FLW 903 "The west pins do not fit above the page map."
}

# Start the east pins at the south end, beside the frame store
set east_y [expr {$core_ly + 20.0}]
set east_span [expr {[llength $east_ports] * $pin_pitch}]
if {$east_y + $east_span > $core_uy} {
  utl::error FLW 904 "The east pins do not fit on the edge."
}

# Place the west pins
set index 0
foreach name $west_ports {
  set y [expr {$west_y + $index * $pin_pitch}]
  set layer [lindex $pin_layers [expr {$index % 2}]]
  place_pin -pin_name $name -layer $layer -location [list $die_lx $y] -force_to_die_boundary
  incr index
}
utl::info FLW 905 "Placed $index pins on the west edge from y = [format %.2f $west_y] um."

# Place the east pins
set index 0
foreach name $east_ports {
  set y [expr {$east_y + $index * $pin_pitch}]
  set layer [lindex $pin_layers [expr {$index % 2}]]
  place_pin -pin_name $name -layer $layer -location [list $die_ux $y] -force_to_die_boundary
  incr index
}
utl::info FLW 906 "Placed $index pins on the east edge from y = [format %.2f $east_y] um."
