# Routing blockages over the partitions

# Block the top's signal layers over each partition
# The blockage stops 1 um inside the partition's west and east edges, so that
# the top can still reach the pins there.
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set inset [expr {round(1.0 * $dbu)}]
set count 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "wbm_port"} {
    continue
  }
  set box [$inst getBBox]
  foreach name {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1} {
    odb::dbObstruction_create $block [$tech findLayer $name] \
      [expr {[$box xMin] + $inset}] [$box yMin] [expr {[$box xMax] - $inset}] [$box yMax]
  }
  incr count
}
if {$count != 4} {
  utl::error FLW 831 "Blocked routing over $count partitions, not 4."
}
utl::info FLW 832 "Blocked Metal1 to TopMetal1 over $count partitions."
