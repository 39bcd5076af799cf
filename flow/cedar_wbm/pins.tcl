# Top-level pins

source [file join [file dirname [info script]] slots.tcl]
set die [$block getDieArea]
set die_lx [expr {[$die xMin] / double($dbu)}]
set die_ly [expr {[$die yMin] / double($dbu)}]
set die_ux [expr {[$die xMax] / double($dbu)}]
set die_uy [expr {[$die yMax] / double($dbu)}]

# Collect the ports that match a list of patterns, in pattern order
proc cedar_ports { block patterns } {
  set ports {}
  foreach pattern $patterns {
    set matched {}
    foreach bterm [$block getBTerms] {
      set name [$bterm getName]
      if {[string match $pattern $name] && $name ni $ports} {
        lappend matched $name
      }
    }
    if {$matched eq {}} {
      utl::error FLW 811 "No port matches the pin pattern $pattern."
    }
    lappend ports {*}[lsort -dictionary $matched]
  }
  return $ports
}

# Assign every port to an edge
set edge_patterns {
  west  {rx*_clk rx*_rst_n mac*}
  east  {bw*}
  north {ring_clk ring_rst_n ring_in_* ring_out_* rel_* cmd_rsp_* cmd_* core_rst_n core_clk rr_out_data* rr_out_ctl*}
  south {scan_en test_mode scan_in* scan_out* rr_in_data* rr_in_ctl*}
}
set edge_of [dict create]
dict for {edge patterns} $edge_patterns {
  foreach name [cedar_ports $block $patterns] {
    if {[dict exists $edge_of $name]} {
      utl::error FLW 812 "Port $name matches both the [dict get $edge_of $name] and the $edge edge."
    }
    dict set edge_of $name $edge
  }
}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND} && ![dict exists $edge_of [$bterm getName]]} {
    utl::error FLW 813 "Port [$bterm getName] has no edge."
  }
}

# Place west and east ports level with the partition pin that they feed
# The partitions are stacked in R0, so a partition pin at height y in the
# abstract stands at slot height plus y, on the same layer, in every slot.
set placed [dict create]
dict for {port inst} $partitions {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    foreach bterm [$net getBTerms] {
      set name [$bterm getName]
      set edge [dict get $edge_of $name]
      if {$edge ni {west east}} {
        continue
      }
      set mpin [lindex [[$iterm getMTerm] getMPins] 0]
      set shape [lindex [$mpin getGeometry] 0]
      set layer [[$shape getTechLayer] getName]
      set pin_x [expr {([$shape xMin] + [$shape xMax]) / 2.0 / $dbu}]
      set pin_y [expr {[dict get $slot_y $port] + ([$shape yMin] + [$shape yMax]) / 2.0 / $dbu}]
      if {($edge eq "west") != ($pin_x < $partition_width / 2.0)} {
        utl::error FLW 814 "Port $name is on the $edge edge, but [$inst getName]/[[$iterm getMTerm] getName] is not."
      }
      set x [expr {$edge eq "west" ? $die_lx : $die_ux}]
      place_pin -pin_name $name -layer $layer -location [list $x $pin_y] -force_to_die_boundary
      dict set placed $name $edge
    }
  }
}

# Place north and south ports in rows along the edge, two tracks apart
set pin_pitch 0.96
set pin_layers {Metal2 Metal4}
proc cedar_place_row { names x y layers pitch } {
  set index 0
  foreach name $names {
    set layer [lindex $layers [expr {$index % 2}]]
    place_pin -pin_name $name -layer $layer -location [list [expr {$x + $index * $pitch}] $y] -force_to_die_boundary
    incr index
  }
}

# Stand the read-return bus over the east half of the spine on both edges
# Its two stages are placed in that half too, so the bus runs straight up.
set bus_lx [expr {$core_ux - 150.0}]
set rr_out [cedar_ports $block {rr_out_data* rr_out_ctl*}]
set rr_in [cedar_ports $block {rr_in_data* rr_in_ctl*}]
set bus_x [expr {$bus_lx + (150.0 - [llength $rr_out] * $pin_pitch) / 2.0}]
set bus_x [expr {round($bus_x / $pin_pitch) * $pin_pitch}]
cedar_place_row $rr_out $bus_x $die_uy $pin_layers $pin_pitch
cedar_place_row $rr_in $bus_x $die_ly $pin_layers $pin_pitch

# End the other north ports 20 um west of the spine
set north {}
foreach name [cedar_ports $block [dict get $edge_patterns north]] {
  if {$name ni $rr_out} {
    lappend north $name
  }
}
set north_x [expr {round(($spine_lx - 20.0 - [llength $north] * $pin_pitch) / $pin_pitch) * $pin_pitch}]
cedar_place_row $north $north_x $die_uy $pin_layers $pin_pitch

# Start the test ports 20 um inside the spine
set south {}
foreach name [cedar_ports $block [dict get $edge_patterns south]] {
  if {$name ni $rr_in} {
    lappend south $name
  }
}
set south_x [expr {round(($spine_lx + 20.0) / $pin_pitch) * $pin_pitch}]
cedar_place_row $south $south_x $die_ly $pin_layers $pin_pitch

foreach name [concat $rr_out $rr_in $north $south] {
  dict set placed $name [dict get $edge_of $name]
}

# Check that every port was placed on its edge
dict for {name edge} $edge_of {
  if {![dict exists $placed $name]} {
    utl::error FLW 815 "Port $name was not placed on the $edge edge."
  }
}
foreach edge {west east north south} {
  set count [llength [lsearch -all -exact [dict values $placed] $edge]]
  utl::info FLW 816 "Placed $count pins on the $edge edge."
}
