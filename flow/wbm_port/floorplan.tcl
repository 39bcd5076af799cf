# Memory strip

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_xmin [$core xMin]
set core_ymin [$core yMin]
set core_xmax [$core xMax]
set core_ymax [$core yMax]
set core_lx [expr {$core_xmin / double($dbu)}]
set core_ly [expr {$core_ymin / double($dbu)}]
set core_ux [expr {$core_xmax / double($dbu)}]
set halo [lindex $::env(MACRO_PLACE_HALO) 0]

# Find the memories by master, and the frame store halves by instance path
set strip {}
foreach {use master_name count} {
  "page map"          RM_IHPSG13_1P_512x16_c2_bm_bist  1
  "exchange contexts" RM_IHPSG13_1P_256x32_c2_bm_bist  1
  "frame store"       RM_IHPSG13_2P_1024x32_c2_bm_bist 2
} {
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found [$inst getName]
    }
  }
  if {[llength $found] != $count} {
    utl::error FLW 921 "Expected $count $master_name for the $use, found [llength $found]."
  }
  foreach name [lsort -dictionary $found] {
    utl::info FLW 922 "The $use is $name."
    lappend strip $name
  }
}

# Place the strip along the south edge, west to east, pins facing north
# Each memory is mirrored so that its pin edge, the bottom edge in the view,
# faces the logic band. Neighbours stand two halos apart.
set x $core_lx
foreach name $strip {
  set inst [$block findInst $name]
  set width [expr {[[$inst getMaster] getWidth] / double($dbu)}]
  place_macro -macro_name $name -location [list $x $core_ly] -orientation MX -exact
  $inst setPlacementStatus FIRM
  set x [expr {$x + $width + 2 * $halo}]
}
set strip_ux [expr {$x - $halo}]
if {$strip_ux > $core_ux} {
  utl::error FLW 923 "The memory strip and its halos need [format %.1f [expr {$strip_ux - $core_lx}]] um, the core is [format %.1f [expr {$core_ux - $core_lx}]] um wide."
}

# Keep cells out of each memory's halo
set margin [expr {int($halo * $dbu)}]
foreach name $strip {
  set box [[$block findInst $name] getBBox]
  odb::dbBlockage_create $block \
    [expr {max([$box xMin] - $margin, $core_xmin)}] \
    [expr {max([$box yMin] - $margin, $core_ymin)}] \
    [expr {min([$box xMax] + $margin, $core_xmax)}] \
    [expr {min([$box yMax] + $margin, $core_ymax)}]
}
utl::info FLW 924 "Placed [llength $strip] memories, strip ends at x = [format %.1f $strip_ux] um."
