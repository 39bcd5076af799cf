# Spare cell islands

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set spare_prefix $::env(SPARE_PREFIX)
set spare_pitch [expr {round($::env(SPARE_PITCH) * $dbu)}]
set spare_keepout [expr {round($::env(SPARE_KEEPOUT) * $dbu)}]

# Read the island's mix: role, cell, tie level and row in the island
set spare_roles {}
foreach entry $::env(SPARE_MIX) {
  lassign [split $entry :] role cell tie row
  set master [$db findMaster $cell]
  if {$master eq "NULL"} {
    utl::error FLW 960 "Spare cell $cell of role $role is not in the library."
  }
  lappend spare_roles [list $role $master $tie $row]
}
foreach tie {lo hi} {
  set master [$db findMaster [dict get {lo sg13g2_tielo hi sg13g2_tiehi} $tie]]
  set tie_master($tie) $master
  set tie_pin($tie) [[lindex [$master getMTerms] 0] getName]
  foreach mterm [$master getMTerms] {
    if {[$mterm getIoType] eq "OUTPUT"} {
      set tie_pin($tie) [$mterm getName]
    }
  }
}

# Give each tie cell at most this many loads, the kit's fanout limit
set tie_loads 8

# Measure both rows of an island
foreach row {0 1} {
  set width 0
  foreach role $spare_roles {
    lassign $role name master tie place
    if {$place == $row} {
      incr width [$master getWidth]
    }
  }
  set row_width($row) $width
}

# Count the tie cells that each row needs
set tie_cells {}
foreach tie {lo hi} {
  set pins($tie) {}
}
foreach role $spare_roles {
  lassign $role name master tie place
  foreach mterm [$master getMTerms] {
    if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] eq "SIGNAL" && [$mterm getName] ne "CLK"} {
      lappend pins($tie) [list $name [$mterm getName]]
    }
  }
}
set ties {}
foreach tie {lo hi} {
  set count [expr {([llength $pins($tie)] + $tie_loads - 1) / $tie_loads}]
  for {set index 0} {$index < $count} {incr index} {
    lappend ties [list $tie$index $tie_master($tie) $tie $::env(SPARE_TIE_ROW)]
    incr row_width($::env(SPARE_TIE_ROW)) [$tie_master($tie) getWidth]
  }
}
set island_width [expr {max($row_width(0), $row_width(1))}]

# Collect the placement rows by their y, as x intervals
set row_height 0
foreach row [$block getRows] {
  set origin [$row getOrigin]
  set bbox [$row getBBox]
  set y [lindex $origin 1]
  lappend row_spans($y) [list [$bbox xMin] [$bbox xMax] [$row getOrient] [[$row getSite] getWidth] [lindex $origin 0]]
  set row_height [expr {[$bbox yMax] - [$bbox yMin]}]
}
set row_ys [lsort -integer [array names row_spans]]

# Keep islands off the macros, their halos, placement blockages and any fixed
# cell, and drop a grid point that falls on a macro or its halo
set keepout {}
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {[[$inst getMaster] isBlock]} {
    lappend keepout [list [expr {[$box xMin] - $spare_keepout}] [expr {[$box yMin] - $spare_keepout}] \
      [expr {[$box xMax] + $spare_keepout}] [expr {[$box yMax] + $spare_keepout}]]
  }
}
set blocked $keepout
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend blocked [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {[[$inst getMaster] isBlock]} {
    continue
  } elseif {[$inst isFixed]} {
    lappend blocked [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

proc spare_overlaps { boxes x0 y0 x1 y1 } {
  foreach box $boxes {
    lassign $box bx0 by0 bx1 by1
    if {$x0 < $bx1 && $x1 > $bx0 && $y0 < $by1 && $y1 > $by0} {
      return 1
    }
  }
  return 0
}

proc spare_inside { boxes x y } {
  foreach box $boxes {
    lassign $box bx0 by0 bx1 by1
    if {$x >= $bx0 && $x < $bx1 && $y >= $by0 && $y < $by1} {
      return 1
    }
  }
  return 0
}

# Find the free x intervals of one row that the blocked boxes leave
proc spare_free { spans boxes y height } {
  set free {}
  foreach span $spans {
    lassign $span x0 x1
    set cuts {}
    foreach box $boxes {
      lassign $box bx0 by0 bx1 by1
      if {$y < $by1 && $y + $height > $by0 && $bx0 < $x1 && $bx1 > $x0} {
        lappend cuts [list $bx0 $bx1]
      }
    }
    set start $x0
    foreach cut [lsort -integer -index 0 $cuts] {
      lassign $cut c0 c1
      if {$c0 > $start} {
        lappend free [list $start [expr {min($c0, $x1)}]]
      }
      set start [expr {max($start, $c1)}]
    }
    if {$start < $x1} {
      lappend free [list $start $x1]
    }
  }
  return $free
}

# Intersect two lists of intervals
proc spare_intersect { first second } {
  set both {}
  foreach a $first {
    foreach b $second {
      set x0 [expr {max([lindex $a 0], [lindex $b 0])}]
      set x1 [expr {min([lindex $a 1], [lindex $b 1])}]
      if {$x1 > $x0} {
        lappend both [list $x0 $x1]
      }
    }
  }
  return $both
}

# Lay the island grid over each region, evenly, at about the pitch
set targets {}
foreach {rx0 ry0 rx1 ry1} $::env(SPARE_REGIONS) {
  set rx0 [expr {round($rx0 * $dbu)}]
  set ry0 [expr {round($ry0 * $dbu)}]
  set rx1 [expr {round($rx1 * $dbu)}]
  set ry1 [expr {round($ry1 * $dbu)}]
  set columns [expr {max(1, round(double($rx1 - $rx0) / $spare_pitch))}]
  set lines [expr {max(1, round(double($ry1 - $ry0) / $spare_pitch))}]
  for {set line 0} {$line < $lines} {incr line} {
    for {set column 0} {$column < $columns} {incr column} {
      set x [expr {$rx0 + round(($column + 0.5) * ($rx1 - $rx0) / double($columns))}]
      set y [expr {$ry0 + round(($line + 0.5) * ($ry1 - $ry0) / double($lines))}]
      if {[spare_inside $keepout $x $y]} {
        continue
      }
      lappend targets [list $x $y $rx0 $ry0 $rx1 $ry1]
    }
  }
}

# Add the level's own points, where the grid drops its points on a memory and
# registers beside that memory's halo would otherwise lie near the bound
set spare_points [expr {[info exists ::env(SPARE_POINTS)] ? $::env(SPARE_POINTS) : {}}]
if {[llength $spare_points] % 2 != 0} {
  utl::error FLW 966 "SPARE_POINTS needs x y pairs, not \"$spare_points\"."
}
foreach {px py} $spare_points {
  set x [expr {round($px * $dbu)}]
  set y [expr {round($py * $dbu)}]
  set region {}
  foreach {rx0 ry0 rx1 ry1} $::env(SPARE_REGIONS) {
    set rx0 [expr {round($rx0 * $dbu)}]
    set ry0 [expr {round($ry0 * $dbu)}]
    set rx1 [expr {round($rx1 * $dbu)}]
    set ry1 [expr {round($ry1 * $dbu)}]
    if {$region eq {} && $x >= $rx0 && $x < $rx1 && $y >= $ry0 && $y < $ry1} {
      set region [list $rx0 $ry0 $rx1 $ry1]
    }
  }
  if {$region eq {}} {
    utl::error FLW 967 "Spare point ($px, $py) lies outside every spare region."
  }
  if {[spare_inside $keepout $x $y]} {
    utl::error FLW 968 "Spare point ($px, $py) falls on a memory or its keep-out."
  }
  lappend targets [concat [list $x $y] $region]
}

# Place each island on the nearest pair of rows with room for it
set islands {}
foreach target $targets {
  lassign $target tx ty rx0 ry0 rx1 ry1
  set best {}
  set best_cost -1
  foreach y $row_ys {
    set upper [expr {$y + $row_height}]
    if {![info exists row_spans($upper)] || $y < $ry0 || $upper + $row_height > $ry1} {
      continue
    }
    set dy [expr {abs($y + $row_height - $ty)}]
    if {$best_cost >= 0 && $dy >= $best_cost} {
      continue
    }
    set free [spare_intersect [spare_free $row_spans($y) $blocked $y $row_height] \
      [spare_free $row_spans($upper) $blocked $upper $row_height]]
    set site [lindex $row_spans($y) 0 3]
    set origin [lindex $row_spans($y) 0 4]
    foreach interval $free {
      lassign $interval x0 x1
      set x0 [expr {max($x0, $rx0)}]
      set x1 [expr {min($x1, $rx1)}]
      if {$x1 - $x0 < $island_width} {
        continue
      }
      set want [expr {min(max($tx - $island_width / 2, $x0), $x1 - $island_width)}]
      set x [expr {$origin + (($want - $origin + $site - 1) / $site) * $site}]
      if {$x + $island_width > $x1} {
        set x [expr {$x - $site}]
      }
      if {$x < $x0} {
        continue
      }
      set cost [expr {abs($x + $island_width / 2 - $tx) + $dy}]
      if {$best_cost < 0 || $cost < $best_cost} {
        set best_cost $cost
        set best [list $x $y]
      }
    }
  }
  if {$best eq {}} {
    utl::warn FLW 961 "No room for a spare island near ([expr {$tx / $dbu}], [expr {$ty / $dbu}])."
    continue
  }
  lassign $best x y
  lappend blocked [list $x $y [expr {$x + $island_width}] [expr {$y + 2 * $row_height}]]
  lappend islands [list $x $y]
}

# Note the registers of the level and the clock port behind each
proc spare_clock_port { net } {
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "NULL"} {
      return ""
    }
    set next NULL
    foreach iterm [[$driver getInst] getITerms] {
      if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] in {CLK A}} {
        set next [$iterm getNet]
      }
    }
    set net $next
  }
  return ""
}
set registers {}
foreach inst [$block getInsts] {
  set clock [$inst findITerm CLK]
  if {$clock eq "NULL" || [$inst findITerm Q] eq "NULL"} {
    continue
  }
  set port [spare_clock_port [$clock getNet]]
  if {$port in $::env(SPARE_CLOCKS)} {
    set box [$inst getBBox]
    lappend registers [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $port]
  }
}
if {[llength $registers] == 0} {
  utl::error FLW 962 "No register on the clocks $::env(SPARE_CLOCKS)."
}

# Build each island, its flops on the clock of the nearest register
set number 0
set placed_cells 0
foreach island $islands {
  lassign $island x0 y0
  set cx [expr {$x0 + $island_width / 2}]
  set cy [expr {$y0 + $row_height}]
  set nearest {}
  set nearest_distance -1
  foreach register $registers {
    lassign $register rx ry port
    set distance [expr {abs($rx - $cx) + abs($ry - $cy)}]
    if {$nearest_distance < 0 || $distance < $nearest_distance} {
      set nearest_distance $distance
      set nearest $port
    }
  }
  set clock_net [[$block findBTerm $nearest] getNet]
  set name [format "%s%02d" $spare_prefix $number]

  # Create the cells row by row, each row in its own orientation
  set cursor(0) $x0
  set cursor(1) $x0
  set cells {}
  foreach role [concat $spare_roles $ties] {
    lassign $role role_name master tie row
    set inst [odb::dbInst_create $block $master ${name}_$role_name]
    set y [expr {$y0 + $row * $row_height}]
    $inst setOrient [lindex $row_spans($y) 0 2]
    $inst setLocation $cursor($row) $y
    $inst setPlacementStatus LOCKED
    incr cursor($row) [$master getWidth]
    dict set cells $role_name $inst
    incr placed_cells
  }

  # Tie the inputs, at most eight to a tie cell
  set tie_nets {}
  foreach tie {lo hi} {
    set index 0
    set loads 0
    set net NULL
    foreach role $spare_roles {
      lassign $role role_name master role_tie row
      if {$role_tie ne $tie} {
        continue
      }
      set inst [dict get $cells $role_name]
      foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getName] eq "CLK"} {
          $iterm connect $clock_net
          continue
        }
        if {[$mterm getIoType] ne "INPUT" || [$mterm getSigType] ne "SIGNAL"} {
          continue
        }
        if {$net eq "NULL" || $loads == $tie_loads} {
          set net [odb::dbNet_create $block ${name}_tie$tie$index]
          [[dict get $cells $tie$index] findITerm $tie_pin($tie)] connect $net
          lappend tie_nets $net
          incr index
          set loads 0
        }
        $iterm connect $net
        incr loads
      }
    }
  }

  # Keep repair off the tie nets and every cell but the flops, which the tree
  # builder must reach
  foreach net $tie_nets {
    $net setDoNotTouch 1
  }
  dict for {role_name inst} $cells {
    if {[$inst findITerm CLK] eq "NULL"} {
      $inst setDoNotTouch 1
    }
  }
  utl::info FLW 963 "Spare island $name at ([expr {$x0 / double($dbu)}], [expr {$y0 / double($dbu)}]), flops on $nearest."
  incr number
}

# Stop where the grid gave another count than the plan's
utl::info FLW 964 "Placed $number spare islands, $placed_cells cells, [expr {$island_width / double($dbu)}] um wide."
if {$number != $::env(SPARE_ISLANDS)} {
  utl::error FLW 965 "Placed $number spare islands where $::env(SPARE_ISLANDS) were planned."
}
