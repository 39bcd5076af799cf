# Global routing set-up

# Ease the lower layers, where cell pins crowd the tracks
# Metal2 carries most pin access and Metal3 the pin escapes, so both keep
# spare tracks for detailed routing. The spine's long runs go on Metal4 and
# above.
set_global_routing_layer_adjustment Metal2 0.45
set_global_routing_layer_adjustment Metal3 0.4
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15
set_global_routing_layer_adjustment TopMetal1 0.15
set_routing_layers -signal Metal2-TopMetal1

# Put an antenna diode beside each partition input and each gate that a
# partition drives
# The partition's abstract states no gate area or diffusion, so the router's
# antenna check cannot see the gates behind its inputs, nor the drivers inside
# it that protect the top's wires.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
set gap [expr {round(0.96 * $dbu)}]
proc cedar_add_diode { block master net x y } {
  set diode [odb::dbInst_create $block $master "partition_diode_[incr ::cedar_diode_count]"]
  $diode setLocation $x $y
  $diode setPlacementStatus PLACED

  # The test-control feeds are kept from repair, which also bars new loads
  set kept [$net isDoNotTouch]
  $net setDoNotTouch 0
  [$diode findITerm A] connect $net
  $net setDoNotTouch $kept
}
set ::cedar_diode_count 0
set protected_loads {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "wbm_port"} {
    continue
  }
  set box [$inst getBBox]
  set centre_x [expr {([$box xMin] + [$box xMax]) / 2}]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    set pin_box [$iterm getBBox]
    set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]

    # Inputs: a diode just outside the partition edge, level with the pin
    if {[$iterm isInputSignal]} {
      if {[$pin_box xMin] < $centre_x} {
        set x [expr {[$box xMin] - $gap - [$diode_master getWidth]}]
      } else {
        set x [expr {[$box xMax] + $gap}]
      }
      cedar_add_diode $block $diode_master $net $x $pin_y
      continue
    }

    # Outputs: a diode beside each standard cell that the pin drives
    foreach load [$net getITerms] {
      set load_inst [$load getInst]
      if {![$load isInputSignal] || [[$load_inst getMaster] getType] eq "BLOCK" || [$load_inst getMaster] eq $diode_master} {
        continue
      }
      if {$load in $protected_loads} {
        continue
      }
      lappend protected_loads $load
      lassign [$load_inst getLocation] x y
      cedar_add_diode $block $diode_master $net $x $y
    }
  }
}
global_connect
detailed_placement
utl::info FLW 881 "Placed $::cedar_diode_count antenna diodes at the partitions' edges."
