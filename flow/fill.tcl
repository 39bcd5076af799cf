# Metal fill of one level, in its database

# The flow's density fill places the shapes that the run-time rules file asks
# for (flow/fill_rules.py), first over the core, then over the four margins
# between the core and the outline. Fill is then taken away where it would
# stand over a macro:
# - over a memory, on Metal1 to Metal4, the layers that the memory's own
#   layout uses: its abstract's obstructions are not a full copy of its metal.
#   The memory's box grows by 0.5 um, since its layout reaches 0.225 um past
#   the abstract's edge;
# - over a hardened partition listed in ::fill_partitions, on every layer,
#   its box grown by 5 um: the partition brings its own fill, up to 1 um
#   inside its outline, and a top fill shape must keep 3 um from it on the
#   top metals.

set ::fill_memory_layers {Metal1 Metal2 Metal3 Metal4}
set ::fill_memory_margin 0.5
set ::fill_partition_margin 5.0

proc fill_level {rules} {
  set block [ord::get_db_block]
  set dbu [[$block getTech] getDbUnitsPerMicron]
  set die [$block getDieArea]
  set core [$block getCoreArea]
  set x0 [expr {[$die xMin] / double($dbu)}]
  set y0 [expr {[$die yMin] / double($dbu)}]
  set x1 [expr {[$die xMax] / double($dbu)}]
  set y1 [expr {[$die yMax] / double($dbu)}]
  set cx0 [expr {[$core xMin] / double($dbu)}]
  set cy0 [expr {[$core yMin] / double($dbu)}]
  set cx1 [expr {[$core xMax] / double($dbu)}]
  set cy1 [expr {[$core yMax] / double($dbu)}]
  density_fill -rules $rules
  set core_fills [llength [$block getFills]]
  foreach area [list [list $x0 $y0 $x1 $cy0] [list $x0 $cy1 $x1 $y1] \
                    [list $x0 $cy0 $cx0 $cy1] [list $cx1 $cy0 $x1 $cy1]] {
    lassign $area ax0 ay0 ax1 ay1
    if {$ax1 - $ax0 > 2.0 && $ay1 - $ay0 > 2.0} {
      density_fill -rules $rules -area $area
    }
  }
  set all_fills [llength [$block getFills]]
  set removed [fill_clear_macros $block]
  set left [llength [$block getFills]]
  puts "fill: $core_fills shapes in the core, [expr {$all_fills - $core_fills}] in the margins,\
    $removed removed over macros, $left left"
  if {$left == 0} {
    error "fill: no fill shape was placed"
  }
  fill_report $block
}

# Boxes, in database units, that fill may not touch, one list a layer name
proc fill_keepouts {block} {
  set dbu [[$block getTech] getDbUnitsPerMicron]
  set keep [dict create]
  set partitions [expr {[info exists ::fill_partitions] ? $::fill_partitions : {}}]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
      continue
    }
    set box [$inst getBBox]
    if {[lsearch -exact $partitions [$master getName]] >= 0} {
      set margin [expr {round($::fill_partition_margin * $dbu)}]
      set layers *
    } else {
      set margin [expr {round($::fill_memory_margin * $dbu)}]
      set layers $::fill_memory_layers
    }
    set rect [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
                   [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
    foreach layer $layers {
      dict lappend keep $layer $rect
    }
  }
  return $keep
}

proc fill_clear_macros {block} {
  set keep [fill_keepouts $block]
  set removed 0
  foreach fill [$block getFills] {
    set layer [[$fill getTechLayer] getName]
    set boxes {}
    if {[dict exists $keep $layer]} {
      lappend boxes {*}[dict get $keep $layer]
    }
    if {[dict exists $keep *]} {
      lappend boxes {*}[dict get $keep *]
    }
    if {$boxes eq {}} {
      continue
    }
    set rect [$fill getRect]
    set fx0 [$rect xMin]
    set fy0 [$rect yMin]
    set fx1 [$rect xMax]
    set fy1 [$rect yMax]
    foreach box $boxes {
      lassign $box bx0 by0 bx1 by1
      if {$fx0 < $bx1 && $fx1 > $bx0 && $fy0 < $by1 && $fy1 > $by0} {
        odb::dbFill_destroy $fill
        incr removed
        break
      }
    }
  }
  return $removed
}

# Take every fill shape away, before an edit routes new wires
proc fill_destroy_all {} {
  set block [ord::get_db_block]
  set count 0
  foreach fill [$block getFills] {
    odb::dbFill_destroy $fill
    incr count
  }
  puts "fill: removed $count fill shapes"
  return $count
}

# Fill shapes and their area on each layer
proc fill_report {block} {
  set dbu [[$block getTech] getDbUnitsPerMicron]
  set count [dict create]
  set area [dict create]
  foreach fill [$block getFills] {
    set layer [[$fill getTechLayer] getName]
    set rect [$fill getRect]
    dict incr count $layer
    set a [expr {double([$rect dx]) * [$rect dy] / ($dbu * $dbu)}]
    if {[dict exists $area $layer]} {
      dict set area $layer [expr {[dict get $area $layer] + $a}]
    } else {
      dict set area $layer $a
    }
  }
  foreach layer [dict keys $count] {
    puts [format "fill: %-10s %7d shapes %12.0f um2" $layer [dict get $count $layer] [dict get $area $layer]]
  }
}
