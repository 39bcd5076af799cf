# Partition feeds on a routed top

read_db $::env(ECO_ODB_IN)
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# Note each net's pins, so that nets touched here can be rerouted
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

# Each new net takes its cell's name and _out, since a net and a cell of one
# name make the extraction's node names ambiguous.

# Find the pins of a cell by direction
proc cell_pin { inst direction } {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    if {$direction eq "input" && [$iterm isInputSignal]} {
      return $iterm
    }
    if {$direction eq "output" && [$iterm isOutputSignal]} {
      return $iterm
    }
  }
  error "eco feeds: [$inst getName] has no $direction pin"
}

# Find the centre of a pin
proc pin_centre { iterm } {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Move the antenna diodes beside a partition pin onto its new net
# The diodes guard the partition's input gates, which the abstract does not
# show, so they must stay on the net that reaches the pin.
proc move_diodes { old_net new_net pin_xy } {
  set moved 0
  foreach iterm [$old_net getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] getName] ne "sg13g2_antennanp"} {
      continue
    }
    set location [$inst getLocation]
    set distance [expr {abs([lindex $location 0] - [lindex $pin_xy 0]) + abs([lindex $location 1] - [lindex $pin_xy 1])}]
    if {$distance > 30000} {
      continue
    }
    $iterm disconnect
    $iterm connect $new_net
    incr moved
  }
  return $moved
}

# Remove the buffers that drove only the pin
proc remove_unloaded { block net } {
  set removed 0
  while {1} {
    set driver NULL
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      } elseif {[[[$iterm getInst] getMaster] getName] ne "sg13g2_antennanp"} {
        incr loads
      }
    }
    if {$loads > 0 || [llength [$net getBTerms]] > 0 || $driver eq "NULL"} {
      return $removed
    }
    set inst [$driver getInst]
    if {![string match "sg13g2_buf_*" [[$inst getMaster] getName]] && ![string match "sg13g2_inv_*" [[$inst getMaster] getName]]} {
      return $removed
    }
    set input_net [[cell_pin $inst input] getNet]
    foreach iterm [$net getITerms] {
      if {[[$iterm getInst] getName] ne [$inst getName]} {
        odb::dbInst_destroy [$iterm getInst]
      }
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    incr removed
    set net $input_net
  }
}

set before [eco_net_pins $block]
remove_fillers
set_routing_layers -signal $::env(ECO_LAYERS)
global_route -start_incremental
set new_insts {}

# Feed each partition's test controls by a buffer chain of its own
# The controls' shared tree reached the northmost partition through up to
# 22 buffers and past its budget in the flows' mode, with scan_en detouring
# north of u_port2. A straight chain from the test pin serves each slot.
set stage_master [$db findMaster $::env(ECO_FEED_CELL)]
set stage_pitch [expr {int($::env(ECO_FEED_PITCH) * $dbu)}]
foreach control $::env(ECO_FEED_PORTS) {
  set bterm [$block findBTerm $control]
  set port_net [$bterm getNet]
  set port_box [$bterm getBBox]
  set port_xy [list [$port_box xMin] [$port_box yMin]]
  foreach slot $::env(ECO_FEED_SLOTS) {
    set pin [[$block findInst $slot] findITerm $control]
    set pin_xy [pin_centre $pin]
    set old_net [$pin getNet]

    # Space the stages evenly from the test pin to the partition pin
    set dx [expr {[lindex $pin_xy 0] - [lindex $port_xy 0]}]
    set dy [expr {[lindex $pin_xy 1] - [lindex $port_xy 1]}]
    set stages [expr {max(2, int(ceil((abs($dx) + abs($dy)) / double($stage_pitch))) + 1)}]
    set previous $port_net
    for {set stage 0} {$stage < $stages} {incr stage} {
      set fraction [expr {double($stage) / ($stages - 1)}]
      set name "eco_feed_${control}_${slot}_$stage"
      set inst [odb::dbInst_create $block $stage_master $name]
      set x [expr {int([lindex $port_xy 0] + $fraction * $dx) + $::env(ECO_FEED_OFFSET) * $dbu}]
      set y [expr {int([lindex $port_xy 1] + $fraction * $dy)}]
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
      [cell_pin $inst input] connect $previous
      set net [odb::dbNet_create $block "${name}_out"]
      [cell_pin $inst output] connect $net
      set previous $net
      lappend new_insts $inst
    }

    # Move the pin and its diodes onto the chain
    $pin disconnect
    $pin connect $previous
    set diodes [move_diodes $old_net $previous $pin_xy]
    set removed [remove_unloaded $block $old_net]
    puts "eco feeds: $slot/$control on $stages stages, $diodes diodes moved, $removed buffers removed"
  }
}

# Move the transfer-ready inputs' buffers away from their partition pins, and
# fix their cell
# Flat timing found these inputs before their minimum at the fast corner under
# the flows' early input margin, while the slow corner leaves little of their
# budget. The cell is fixed so that repair elsewhere in the top cannot change
# the delay: with the spare islands in place, repair gave all four buf_2
# rather than buf_1, which reached every slot 0.05 ns earlier. With buf_2,
# 200 um south left 12 to 22 ps at the fast corner and 78 to 96 ps of budget
# at the slow one. u_port0 needs 300 um, since 250 um left it 4 ps. buf_1
# with 100 um broke the slow budget by up to 0.13 ns.

# ECO_SHIFT_DISTANCE gives one distance for every pin, or one for each.
set shift_index 0
foreach target $::env(ECO_SHIFT_PINS) {
  lassign [split $target /] slot pin_name
  set distance [lindex $::env(ECO_SHIFT_DISTANCE) [expr {min($shift_index, [llength $::env(ECO_SHIFT_DISTANCE)] - 1)}]]
  incr shift_index
  set pin [[$block findInst $slot] findITerm $pin_name]
  set driver NULL
  foreach iterm [[$pin getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq "NULL" || ![string match "sg13g2_buf_*" [[$driver getMaster] getName]]} {
    error "eco feeds: $target is not driven by a buffer"
  }
  lassign [$driver getLocation] x y
  $driver setLocation $x [expr {$y + int($distance * $dbu)}]
  if {[[$driver getMaster] getName] ne $::env(ECO_SHIFT_CELL)} {
    $driver swapMaster [[ord::get_db] findMaster $::env(ECO_SHIFT_CELL)]
  }
  lappend new_insts $driver
  puts "eco feeds: $target driver [$driver getName] moved by $distance um as $::env(ECO_SHIFT_CELL)"
}

# Legalize the new cells alone
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $new_insts $inst] < 0} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
global_connect
check_placement -verbose
foreach inst $new_insts {
  puts "eco feeds: [$inst getName] at [$inst getLocation]"
}

# Drop the wires of every net whose pins changed or moved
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
utl::info FLW 991 "Rerouting $rerouted nets whose pins changed."

# Route the changed nets and fill the rows again
global_route -end_incremental
set layers [split $::env(ECO_LAYERS) -]
detailed_route -bottom_routing_layer [lindex $layers 0] -top_routing_layer [lindex $layers 1] \
  -output_drc $::env(ECO_REPORT_DIR)/eco_feeds_drc.rpt -verbose 1
filler_placement $::env(ECO_FILL_CELLS)
global_connect
check_placement -verbose

write_db $::env(ECO_ODB_OUT)
