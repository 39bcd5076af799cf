# Global routing set-up

# Ease the lower layers, where cell pins and the memory strip crowd the tracks
# Metal2 carries most pin access and Metal3 the pin escapes, so both keep
# spare tracks for detailed routing. At 0.65 and 0.5 the east pin field
# overflowed by 281 tracks, at 0.45 and 0.4 by a few dozen, all of them with
# free tracks that detailed routing then used.
set_global_routing_layer_adjustment Metal2 0.45
set_global_routing_layer_adjustment Metal3 0.4
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15
set_routing_layers -signal Metal2-Metal5

# Put an antenna diode beside each input pin
# The abstract that the top reads states no gate area, so the top's wires onto
# these pins would be unchecked against the gates inside.
set block [ord::get_db_block]
set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
set core [$block getCoreArea]
set diodes 0
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    continue
  }
  set box [$bterm getBBox]
  set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax] - [$diode_master getWidth])}]
  set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax] - [$diode_master getHeight])}]
  set diode [odb::dbInst_create $block $diode_master "input_diode_[incr diodes]"]
  $diode setLocation $x $y
  $diode setPlacementStatus PLACED
  [$diode findITerm A] connect $net
}
global_connect
detailed_placement
utl::info FLW 971 "Placed $diodes antenna diodes at the input pins."
