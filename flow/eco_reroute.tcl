# Procedures that an ECO stage on a routed level shares

# Note each net's pins, so that nets touched by the repair can be rerouted
proc eco_net_pins { block } {
  set pins [dict create]
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set names {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend names "[$inst getName]/[[$iterm getMTerm] getName]@[join [$inst getLocation] ,]"
    }
    foreach bterm [$net getBTerms] {
      lappend names [$bterm getName]
    }
    dict set pins [$net getName] [lsort $names]
  }
  return $pins
}

# Drop the wires of every net whose pins changed or moved, route them, and
# fill the rows again
proc eco_reroute { block before } {
  set after [eco_net_pins $block]
  set rerouted 0
  foreach net [$block getNets] {
    set name [$net getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [dict get $after $name]} {
      continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    incr rerouted
  }
  utl::info FLW 990 "Rerouting $rerouted nets whose pins changed."
  global_route -end_incremental
  set layers [split $::env(ECO_LAYERS) -]
  detailed_route -bottom_routing_layer [lindex $layers 0] -top_routing_layer [lindex $layers 1] \
    -output_drc $::env(ECO_REPORT_DIR)/eco_route_drc.rpt -verbose 1
  filler_placement $::env(ECO_FILL_CELLS)
  global_connect
  check_placement -verbose
}
