# Metal-only change on the spare cells

read_db $::env(ECO_ODB_IN)
set block [ord::get_db_block]
set prefix $::env(ECO_SPARE_PREFIX)

proc eco_refuse { message } {
  utl::error FLW 980 "Edit refused: $message"
}

# Note every cell's master, place, orientation and status, fill included
proc eco_cells { block } {
  set cells [dict create]
  foreach inst [$block getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] \
      [$inst getOrient] [$inst getPlacementStatus]]
  }
  return $cells
}

# Note each net's pins, so that the nets that the edit touches can be rerouted
proc eco_net_pins { block } {
  set pins [dict create]
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set names {}
    foreach iterm [$net getITerms] {
      lappend names "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    foreach bterm [$net getBTerms] {
      lappend names [$bterm getName]
    }
    dict set pins [$net getName] [lsort $names]
  }
  return $pins
}

# Find a cell's pin by INST/PIN, refusing a cell that the layout lacks
proc eco_pin { block text } {
  set slash [string last / $text]
  if {$slash < 1} {
    eco_refuse "'$text' is not INSTANCE/PIN"
  }
  set name [string range $text 0 [expr {$slash - 1}]]
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    eco_refuse "there is no cell $name, and the change may add none"
  }
  set iterm [$inst findITerm [string range $text [expr {$slash + 1}] end]]
  if {$iterm eq "NULL"} {
    eco_refuse "$name has no pin [string range $text [expr {$slash + 1}] end]"
  }
  if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
    eco_refuse "$text is a supply pin"
  }
  return $iterm
}

set cells_before [eco_cells $block]
set pins_before [eco_net_pins $block]

# Read the whole edit before changing anything
set used {}
set new_nets {}
set edits {}
set edit_file [open $::env(ECO_EDIT)]
set line_number 0
foreach line [split [read $edit_file] "\n"] {
  incr line_number
  set words [regexp -all -inline {\S+} [lindex [split $line #] 0]]
  if {[llength $words] == 0} {
    continue
  }
  set words [lassign $words verb]
  switch -- $verb {
    use {
      foreach name $words {
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
          eco_refuse "line $line_number: there is no cell $name, and the change may add none"
        }
        if {![string match $prefix* $name]} {
          eco_refuse "line $line_number: $name is not a spare cell"
        }
        foreach iterm [$inst getITerms] {
          if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && ![regexp {_(lo|hi)[0-9]+$} $name]} {
            eco_refuse "line $line_number: spare $name already drives [[$iterm getNet] getName]"
          }
        }
        lappend used $name
      }
    }
    net {
      foreach name $words {
        if {[$block findNet $name] ne "NULL" || $name in $new_nets} {
          eco_refuse "line $line_number: net $name exists already"
        }
        lappend new_nets $name
      }
    }
    cut {
      if {[llength $words] != 1} {
        eco_refuse "line $line_number: cut takes one INSTANCE/PIN"
      }
      lappend edits [list cut [eco_pin $block [lindex $words 0]] {} $line_number]
    }
    join {
      if {[llength $words] != 2} {
        eco_refuse "line $line_number: join takes INSTANCE/PIN and a net, or @INSTANCE/PIN for the net on that pin"
      }
      lassign $words pin target
      if {[string index $target 0] eq "@"} {
        set net [[eco_pin $block [string range $target 1 end]] getNet]
        if {$net eq "NULL"} {
          eco_refuse "line $line_number: $target has no net"
        }
        set target [$net getName]
      } elseif {[$block findNet $target] eq "NULL" && $target ni $new_nets} {
        eco_refuse "line $line_number: there is no net $target"
      } elseif {[$block findNet $target] ne "NULL" && [[$block findNet $target] getSigType] in {POWER GROUND}} {
        eco_refuse "line $line_number: $target is a supply net"
      }
      lappend edits [list join [eco_pin $block $pin] $target $line_number]
    }
    default {
      eco_refuse "line $line_number: unknown edit '$verb'"
    }
  }
}
close $edit_file
if {[llength $edits] == 0} {
  eco_refuse "the edit file holds no change"
}

# Refuse a spare that the edit touches without naming it for use
foreach edit $edits {
  lassign $edit verb iterm target line_number
  set name [[$iterm getInst] getName]
  if {[string match $prefix* $name] && $name ni $used} {
    eco_refuse "line $line_number: spare $name is not named in a use line"
  }
}
utl::info FLW 981 "Edit $::env(ECO_EDIT): [llength $used] spare cells, [llength $new_nets] new nets, [llength $edits] pin changes."

# Take the metal fill away, so that none is left where the new wires run;
# it is made again once they are routed
source $::env(FLOW_FILL_TCL)
set ::fill_partitions [expr {[info exists ::env(FILL_PARTITIONS)] ? $::env(FILL_PARTITIONS) : {}}]
if {![file exists $::env(LEVEL_FILL_RULES)]} {
  utl::error FLW 979 "No fill rules $::env(LEVEL_FILL_RULES)."
}
fill_destroy_all

# Start the incremental route before the netlist changes
set_routing_layers -signal $::env(ECO_LAYERS)
foreach {layer adjustment} $::env(ECO_LAYER_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental

# Change the pins, with the spares' and tie nets' hold from repair lifted meanwhile
foreach name $new_nets {
  odb::dbNet_create $block $name
}
set held {}
foreach edit $edits {
  lassign $edit verb iterm target line_number
  set objects [list [$iterm getInst] [$iterm getNet]]
  if {$verb eq "join"} {
    lappend objects [$block findNet $target]
  }
  foreach object $objects {
    if {$object ne "NULL" && [$object isDoNotTouch]} {
      $object setDoNotTouch 0
      lappend held $object
    }
  }
}
foreach edit $edits {
  lassign $edit verb iterm target line_number
  if {[$iterm getNet] ne "NULL"} {
    $iterm disconnect
  }
  if {$verb eq "join"} {
    $iterm connect [$block findNet $target]
  }
}
foreach object $held {
  $object setDoNotTouch 1
}

# Stop if any cell was added, removed or moved
if {[eco_cells $block] ne $cells_before} {
  utl::error FLW 982 "The edit changed the cells, which a metal-only change must not."
}

# Drop the wires of each net whose pins changed, and route them again
set pins_after [eco_net_pins $block]
set rerouted {}
dict for {name pins} $pins_after {
  if {[dict exists $pins_before $name] && [dict get $pins_before $name] eq $pins} {
    continue
  }
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  lappend rerouted $name
}
dict for {name pins} $pins_before {
  if {![dict exists $pins_after $name]} {
    lappend rerouted $name
  }
}
utl::info FLW 983 "Rerouting [llength $rerouted] nets: [lsort $rerouted]"
global_route -end_incremental
set layers [split $::env(ECO_LAYERS) -]
detailed_route -bottom_routing_layer [lindex $layers 0] -top_routing_layer [lindex $layers 1] \
  -output_drc $::env(ECO_REPORT_DIR)/metal_eco_drc.rpt -verbose 1

# Check the cells once more, after the router
if {[eco_cells $block] ne $cells_before} {
  utl::error FLW 984 "Routing changed the cells, which a metal-only change must not."
}
check_antennas -report_file $::env(ECO_REPORT_DIR)/metal_eco_antennas.log

# Fill again, by the level's own rules
fill_level $::env(LEVEL_FILL_RULES)
utl::info FLW 985 "Metal-only change done: [llength $used] spares used, [llength $rerouted] nets rerouted, no cell added, removed or moved."
write_db $::env(ECO_ODB_OUT)
