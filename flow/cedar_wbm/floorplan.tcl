# Partitions, memories and the read-return stages

source [file join [file dirname [info script]] slots.tcl]

# Place the partitions north to south in port order, all in R0
dict for {port inst} $partitions {
  set name [$inst getName]
  place_macro -macro_name $name -location [list $slot_x [dict get $slot_y $port]] -orientation R0 -exact
  $inst setPlacementStatus FIRM
  set_macro_halo -macro_name $name -halo {0 0 0 0}
}
utl::info FLW 821 "Placed 4 partitions of [format %.2f $partition_width] x [format %.2f $partition_height] um at a pitch of [format %.2f $slot_pitch] um."

# Find the free-list memories by master
set memories {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "BLOCK" && [string match RM_IHPSG13_* [$master getName]]} {
    lappend memories [$inst getName]
  }
}
set memories [lsort -dictionary $memories]
if {[llength $memories] != 2} {
  utl::error FLW 822 "Expected the two free-list memories, found [llength $memories]."
}

# Place them at the north edge of the core, west of the spine, pins south
# The pins face the band of logic between the memories and u_port0.
set halo 40.0
set x $core_lx
foreach name $memories {
  set inst [$block findInst $name]
  set height [expr {[[$inst getMaster] getHeight] / double($dbu)}]
  set width [expr {[[$inst getMaster] getWidth] / double($dbu)}]
  set y [expr {floor(($core_uy - $height) / 0.42) * 0.42}]
  place_macro -macro_name $name -location [list $x $y] -orientation R0 -exact
  $inst setPlacementStatus FIRM
  set_macro_halo -macro_name $name -halo [list $halo $halo $halo $halo]
  set x [expr {ceil(($x + $width + $halo) / 0.48) * 0.48}]
}
set memory_ux [expr {$x - $halo}]
if {$memory_ux > $spine_lx} {
  utl::error FLW 823 "The free-list memories reach x = [format %.1f $memory_ux] um, into the spine."
}
utl::info FLW 824 "Placed [llength $memories] free-list memories up to x = [format %.1f $memory_ux] um."

# Keep cells out of the memory halos
foreach name $memories {
  set box [[$block findInst $name] getBBox]
  set margin [expr {round($halo * $dbu)}]
  odb::dbBlockage_create $block \
    [expr {max([$box xMin] - $margin, [$core xMin])}] \
    [expr {max([$box yMin] - $margin, [$core yMin])}] \
    [expr {min([$box xMax] + $margin, [$core xMax])}] \
    [expr {min([$box yMax] + $margin, [$core yMax])}]
}

# Find the read-return stages by their connections
# The first stage takes the rr_in ports and the second drives the rr_out
# ports, through port buffers if there are any.
proc cedar_through_buffers { iterm direction } {
  set inst [$iterm getInst]
  if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} {
    return [list $iterm]
  }
  set found {}
  if {$direction eq "load"} {
    foreach next [[[$inst findITerm X] getNet] getITerms] {
      if {[$next isInputSignal]} {
        lappend found {*}[cedar_through_buffers $next load]
      }
    }
  } else {
    foreach next [[[$inst findITerm A] getNet] getITerms] {
      if {[$next isOutputSignal]} {
        lappend found {*}[cedar_through_buffers $next driver]
      }
    }
  }
  return $found
}
set stages {first {} second {}}
set bus_width 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[string match rr_in_* $name]} {
    incr bus_width
    foreach iterm [[$bterm getNet] getITerms] {
      foreach load [cedar_through_buffers $iterm load] {
        if {[[$load getMTerm] getName] eq "D"} {
          dict lappend stages first [$load getInst]
        }
      }
    }
  } elseif {[string match rr_out_* $name]} {
    foreach iterm [[$bterm getNet] getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      foreach driver [cedar_through_buffers $iterm driver] {
        if {[[$driver getMTerm] getName] eq "Q"} {
          dict lappend stages second [$driver getInst]
        }
      }
    }
  }
}

# Fence each stage in the east half of the spine, at a third and two thirds
# of the core height, at half density
set fence_width 150.0
set fence_lx [expr {$core_ux - $fence_width}]
set core_height [expr {$core_uy - $core_ly}]
foreach stage {first second} share {0.3333 0.6667} {
  set flops [lsort -unique [dict get $stages $stage]]
  if {[llength $flops] != $bus_width} {
    utl::error FLW 825 "The $stage read-return stage has [llength $flops] flops for a bus of $bus_width bits."
  }
  set area 0.0
  foreach inst $flops {
    set master [$inst getMaster]
    set area [expr {$area + [$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
  }
  set fence_height [expr {ceil(2.0 * $area / $fence_width / 3.78) * 3.78}]
  set center [expr {$core_ly + $share * $core_height}]
  set fence_ly [expr {$core_ly + round(($center - $fence_height / 2.0 - $core_ly) / 3.78) * 3.78}]
  set region [odb::dbRegion_create $block "read_return_$stage"]
  $region setRegionType EXCLUSIVE
  odb::dbBox_create $region \
    [expr {round($fence_lx * $dbu)}] [expr {round($fence_ly * $dbu)}] \
    [expr {round($core_ux * $dbu)}] [expr {round(($fence_ly + $fence_height) * $dbu)}]
  set group [odb::dbGroup_create $region "read_return_$stage"]
  foreach inst $flops {
    $group addInst $inst
  }
  utl::info FLW 826 "Fenced the $stage read-return stage, [llength $flops] flops, in x [format %.1f $fence_lx] to [format %.1f $core_ux] um, y [format %.1f $fence_ly] to [format %.1f [expr {$fence_ly + $fence_height}]] um."
}
