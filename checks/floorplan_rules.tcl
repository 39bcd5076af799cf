# Floorplan and scan rules

# Print each rule's result and count the failures
set failures 0
proc rule { name ok detail } {
  if {$ok} {
    puts "PASS $name: $detail"
  } else {
    puts "FAIL $name: $detail"
    incr ::failures
  }
}

# Read the flow's settings
set settings [dict create]
set config [open $::env(RULES_CONFIG)]
foreach line [split [read $config] "\n"] {
  if {[regexp {^\s*export\s+([A-Z_0-9]+)\s*[?:]?=\s*(.*?)\s*$} $line -> name value]} {
    dict set settings $name $value
  }
}
close $config
foreach name {CORE_AREA MACRO_PLACE_HALO MIN_ROUTING_LAYER MAX_ROUTING_LAYER} {
  if {![dict exists $settings $name]} {
    puts "FAIL settings: $::env(RULES_CONFIG) does not set $name"
    puts "floorplan rules: FAIL"
    exit 1
  }
}
puts "floorplan rules: settings from $::env(RULES_CONFIG)"

# Read the placed design
foreach lef $::env(LEFS) {
  read_lef $lef
}
read_def $::env(RULES_DEF)
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
puts "floorplan rules: design [$block getName] from $::env(RULES_DEF)"

# Sort the instances
set cells {}
set memories {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "BLOCK"} {
    lappend memories $inst
  } elseif {![string match *fill* [$master getName]] && ![string match *decap* [$master getName]]} {
    lappend cells $inst
  }
}

# Check utilization: cells over the core less the memories, 52 % within 2 points
lassign [dict get $settings CORE_AREA] core_lx core_ly core_ux core_uy
set core_area [expr {($core_ux - $core_lx) * ($core_uy - $core_ly)}]
set cell_area 0.0
foreach inst $cells {
  set master [$inst getMaster]
  set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / $dbu / $dbu}]
}
set memory_area 0.0
foreach inst $memories {
  set master [$inst getMaster]
  set memory_area [expr {$memory_area + [$master getWidth] * [$master getHeight] / $dbu / $dbu}]
}
set free_area [expr {$core_area - $memory_area}]
set utilization [expr {100.0 * $cell_area / $free_area}]
rule utilization [expr {abs($utilization - 52.0) <= 2.0}] \
  [format "%.1f %% (%d cells, %.0f um2 over %.0f um2 of core outside the memories), target 52 +- 2" \
    $utilization [llength $cells] $cell_area $free_area]

# Check the keep-outs: no cell within the halo of a memory
set halo [lindex [dict get $settings MACRO_PLACE_HALO] 0]
set margin [expr {round($halo * $dbu)}]
set intruders 0
set example ""
foreach memory $memories {
  set box [$memory getBBox]
  set lx [expr {[$box xMin] - $margin}]
  set ly [expr {[$box yMin] - $margin}]
  set ux [expr {[$box xMax] + $margin}]
  set uy [expr {[$box yMax] + $margin}]
  foreach inst $cells {
    set cell [$inst getBBox]
    if {[$cell xMax] > $lx && [$cell xMin] < $ux && [$cell yMax] > $ly && [$cell yMin] < $uy} {
      incr intruders
      if {$example eq ""} {
        set example " such as [$inst getName] near [$memory getName]"
      }
    }
  }
}
rule keep-out [expr {$intruders == 0 && [llength $memories] > 0}] \
  "$intruders cells within $halo um of [llength $memories] memories$example"

# Check the strip: four memories along the south edge, west to east
set expected {RM_IHPSG13_1P_512x16_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist
              RM_IHPSG13_2P_1024x32_c2_bm_bist RM_IHPSG13_2P_1024x32_c2_bm_bist}
set strip {}
foreach inst $memories {
  lappend strip [list [[$inst getBBox] xMin] [$inst getName] [[$inst getMaster] getName] [[$inst getBBox] yMin]]
}
set strip [lsort -integer -index 0 $strip]
set order [lmap entry $strip {lindex $entry 2}]
set south 1
foreach entry $strip {
  if {abs([lindex $entry 3] / $dbu - $core_ly) > 0.01} {
    set south 0
  }
}
rule strip [expr {$order eq [lrange $expected 0 end] && $south}] \
  "west to east [lmap entry $strip {lindex $entry 1}], [expr {$south ? {on} : {not all on}}] the south core edge"

# Check orientation: every memory mirrored, pins facing north
set wrong {}
foreach inst $memories {
  if {[$inst getOrient] ne "MX"} {
    lappend wrong "[$inst getName] [$inst getOrient]"
  }
}
rule orientation [expr {[llength $wrong] == 0 && [llength $memories] > 0}] \
  "[expr {[llength $memories] - [llength $wrong]}] of [llength $memories] memories in MX [join $wrong {, }]"

# Check pin sides: MAC receive, credit, transfer-ready and rx_clk west, the rest east
set die [$block getDieArea]
set misplaced {}
set off_layer {}
set signal_pins 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  incr signal_pins
  set name [$bterm getName]
  set side east
  if {[regexp {^(mac_|rx_clk$|rx_rst_n$)} $name]} {
    set side west
  }
  set bpins [$bterm getBPins]
  if {[llength $bpins] == 0} {
    lappend misplaced "$name unplaced"
    continue
  }
  foreach bpin $bpins {
    foreach box [$bpin getBoxes] {
      set layer [[$box getTechLayer] getName]
      if {$layer ni {Metal3 Metal5}} {
        lappend off_layer "$name on $layer"
      }
      if {$side eq "west" && [$box xMin] != [$die xMin]} {
        lappend misplaced "$name not west"
      }
      if {$side eq "east" && [$box xMax] != [$die xMax]} {
        lappend misplaced "$name not east"
      }
    }
  }
}
rule pin-side [expr {[llength $misplaced] == 0 && $signal_pins > 0}] \
  "[llength $misplaced] of $signal_pins pins on the wrong side [lrange $misplaced 0 4]"

# Find the clock port behind a net, through buffers, inverters and clock gates
proc clock_port { net } {
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set next NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        foreach input [[$iterm getInst] getITerms] {
          if {[$input isInputSignal] && [[$input getMTerm] getName] in {CLK A}} {
            set next [$input getNet]
          }
        }
      }
    }
    set net $next
  }
  return ""
}

# Find the loads of a net through buffers and inverters, each with its inversion
proc repeater_loads { net } {
  set found {}
  set pending [list $net 0]
  while {[llength $pending]} {
    set pending [lassign $pending net inverted]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match sg13g2_buf_* $master]} {
        set out [[$inst findITerm X] getNet]
      } elseif {[string match sg13g2_inv_* $master]} {
        set out [[$inst findITerm Y] getNet]
      } else {
        lappend found $iterm $inverted
        continue
      }
      if {$out ne "NULL"} {
        lappend pending $out [expr {$inverted ^ [string match sg13g2_inv_* $master]}]
      }
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        lappend found $bterm $inverted
      }
    }
  }
  return $found
}

# Check the chains: four on core_clk and one on rx_clk, from scan_in to scan_out
# Spare flops stay off the chains, with their scan inputs tied.
set spare_prefix [expr {[info exists ::env(RULES_SPARE_PREFIX)] ? $::env(RULES_SPARE_PREFIX) : ""}]
set scan_flops 0
set plain_flops 0
set spare_flops 0
foreach inst $cells {
  set name [[$inst getMaster] getName]
  if {$spare_prefix ne "" && [string match sg13g2_sdf* $name] && [string match $spare_prefix* [$inst getName]]} {
    incr spare_flops
  } elseif {[string match sg13g2_sdf* $name]} {
    incr scan_flops
  } elseif {[string match sg13g2_df* $name]} {
    incr plain_flops
  }
}
set chain_domains {core_clk core_clk core_clk core_clk rx_clk}
set chained 0
set problems {}
set lengths {}
for {set index 0} {$index < 5} {incr index} {
  set in_port [$block findBTerm "scan_in\[$index\]"]
  set out_port [$block findBTerm "scan_out\[$index\]"]
  if {$in_port eq "NULL" || $out_port eq "NULL" || [$in_port getNet] eq "NULL"} {
    lappend problems "chain $index has no scan ports"
    lappend lengths 0
    continue
  }
  set net [$in_port getNet]
  set length 0
  set last ""
  set ended 0
  while {$length <= $scan_flops} {
    set next ""
    foreach {load inverted} [repeater_loads $net] {
      if {[string match *dbBTerm* $load]} {
        if {[$load getName] eq "scan_out\[$index\]"} {
          set ended 1
        } else {
          continue
        }
      } elseif {[[$load getMTerm] getName] eq "SCD"} {
        if {$next ne ""} {
          lappend problems "chain $index forks after [expr {$last eq {} ? {scan_in} : $last}]"
        }
        set next [$load getInst]
      } else {
        continue
      }
      if {$inverted} {
        lappend problems "chain $index is inverted after [expr {$last eq {} ? {scan_in} : $last}]"
      }
    }
    if {$ended || $next eq ""} {
      break
    }
    if {$spare_prefix ne "" && [string match $spare_prefix* [$next getName]]} {
      lappend problems "chain $index reaches spare flop [$next getName]"
    }
    set domain [clock_port [[$next findITerm CLK] getNet]]
    if {$domain ne [lindex $chain_domains $index]} {
      lappend problems "chain $index reaches [$next getName] on '$domain'"
    }
    set last [$next getName]
    incr length
    set net [[$next findITerm Q] getNet]
    if {$net eq "NULL"} {
      break
    }
  }
  if {!$ended} {
    lappend problems "chain $index does not reach scan_out\[$index\]"
  }
  if {[regexp {(^|\.)stage1(?=[^0-9A-Za-z]|$)} $last]} {
    lappend problems "chain $index ends on synchronizer stage $last"
  }
  lappend lengths $length
  incr chained $length
}
if {$plain_flops > 0} {
  lappend problems "$plain_flops flops without scan"
}
if {$chained != $scan_flops} {
  lappend problems "$chained of $scan_flops scan flops on chains"
}

# Check that scan_en reaches every scan flop through buffers and inverter pairs
set scan_en [$block findBTerm scan_en]
set enables 0
set widest 0
if {$scan_en ne "NULL" && [$scan_en getNet] ne "NULL"} {
  foreach {load inverted} [repeater_loads [$scan_en getNet]] {
    if {!$inverted && ![string match *dbBTerm* $load] && [[$load getMTerm] getName] eq "SCE"} {
      incr enables
    }
  }
  set pending [list [$scan_en getNet]]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set fanout 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        incr fanout
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match sg13g2_buf_* $master]} {
          lappend pending [[$inst findITerm X] getNet]
        } elseif {[string match sg13g2_inv_* $master]} {
          lappend pending [[$inst findITerm Y] getNet]
        }
      }
    }
    set widest [expr {max($widest, $fanout)}]
  }
}
if {$enables < $scan_flops} {
  lappend problems "scan_en reaches $enables of $scan_flops scan enables"
}
if {$widest > 16} {
  lappend problems "scan_en drives $widest pins from one net"
}
rule chains [expr {[llength $problems] == 0 && $scan_flops > 0}] \
  "lengths $lengths over $scan_flops scan flops, $spare_flops spare flops off the chains, scan_en net fanout at most $widest [lrange $problems 0 5]"

# Check layers: signals on Metal1 to Metal5, supply pins above
set high {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    foreach shape [$wire getShapes] {
      if {[[$shape getTechLayer] getName] in {TopMetal1 TopMetal2}} {
        lappend high [$net getName]
        break
      }
    }
  }
}
set supply_pins {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend supply_pins "[$bterm getName] [[$box getTechLayer] getName]"
      }
    }
  }
}
set supply_layers [lsort -unique [lmap pin $supply_pins {lindex $pin 1}]]
set min_layer [dict get $settings MIN_ROUTING_LAYER]
set max_layer [dict get $settings MAX_ROUTING_LAYER]
rule layers [expr {$min_layer in {Metal1 Metal2} && $max_layer eq "Metal5" && [llength $high] == 0
                   && [llength $off_layer] == 0 && $supply_layers eq {TopMetal1}}] \
  "signals routed on $min_layer to $max_layer, [llength $off_layer] signal pins off Metal3 and Metal5,\
 [llength $high] signal nets above Metal5, [llength $supply_pins] supply pins on '$supply_layers' [lrange [concat $off_layer $high] 0 4]"

# Give the verdict
if {$failures} {
  puts "floorplan rules: FAIL ($failures rules)"
  exit 1
}
puts "floorplan rules: PASS"
