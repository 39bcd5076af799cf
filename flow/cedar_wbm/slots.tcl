# Partition slots

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_lx [expr {[$core xMin] / double($dbu)}]
set core_ly [expr {[$core yMin] / double($dbu)}]
set core_ux [expr {[$core xMax] / double($dbu)}]
set core_uy [expr {[$core yMax] / double($dbu)}]

# Find the four partitions by master, and their port by instance name
set partitions [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "wbm_port"} {
    continue
  }
  if {![regexp {u_port([0-3])$} [$inst getName] -> port]} {
    utl::error FLW 801 "Partition [$inst getName] has no port number in its name."
  }
  dict set partitions $port $inst
}
if {[lsort [dict keys $partitions]] ne {0 1 2 3}} {
  utl::error FLW 802 "Expected partitions u_port0 to u_port3, found [dict size $partitions]."
}
set partition_master [[dict get $partitions 0] getMaster]
set partition_width [expr {[$partition_master getWidth] / double($dbu)}]
set partition_height [expr {[$partition_master getHeight] / double($dbu)}]

# Stack the slots from u_port3 on the south edge up to u_port0
# Both strips are whole sites (0.48 um) and the pitch is whole Metal3 and
# Metal5 tracks (0.42 um), so every partition pin lands on a top-level track.
set west_strip 30.24
set channel 20.16
set slot_pitch [expr {$partition_height + $channel}]
set slot_x [expr {$core_lx + $west_strip}]
dict for {port inst} $partitions {
  dict set slot_y $port [expr {$core_ly + (3 - $port) * $slot_pitch}]
}
set stack_uy [expr {[dict get $slot_y 0] + $partition_height}]
set spine_lx [expr {$slot_x + $partition_width}]
set spine_width [expr {$core_ux - $spine_lx}]
set north_height [expr {$core_uy - $stack_uy}]

# Check that the spine and the north strip keep their planned size
# A partition of another size needs a new die outline in the settings.
if {$spine_width < 290.0 || $spine_width > 320.0} {
  utl::error FLW 803 "The spine is [format %.1f $spine_width] um wide, not 290 to 320 um: change the die width."
}
if {$north_height < 290.0 || $north_height > 320.0} {
  utl::error FLW 804 "The north strip is [format %.1f $north_height] um high, not 290 to 320 um: change the die height."
}
