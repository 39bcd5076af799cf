# Slew repair at the memories' inputs on a routed level, at the slow corner

# The memories' input pins allow 0.5952 ns of slew at the slow corner.
# The flow's repair works on estimated wires and sign-off extracts them
# again, so a pin that the flow leaves just under the limit can read over
# it at sign-off (release 1.4's first build: 0.5945 ns here, 0.6175 ns at
# sign-off, on a 370 um wire from a buf_1). Every net that drives an input
# of a memory listed in ECO_SLEW_MASTERS, and whose slew on the extracted
# wires is over ECO_SLEW_TARGET, gets its driver sized up one step in its
# family. Cells that the edit moves are legalized, and the nets whose pins
# changed or moved are routed again.
foreach lib $::env(ECO_LIBS) {
  read_liberty $lib
}
read_db $::env(ECO_ODB_IN)
set block [ord::get_db_block]
set ::clock_tree_built 1
source $::env(ECO_SDC)
set_propagated_clock [all_clocks]
source $::env(ECO_RC_TCL)
source [file join [file dirname [info script]] eco_reroute.tcl]

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(ECO_RCX_RULES) -for_timing

# The memory inputs over the target, each with its net's driver
proc slew_misses { block } {
  set misses {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $::env(ECO_SLEW_MASTERS)} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
        continue
      }
      set name "[$inst getName]/[[$iterm getMTerm] getName]"
      set pin [get_pins -quiet $name]
      if {$pin eq ""} {
        continue
      }
      set slew [get_property $pin slew_max]
      if {$slew > $::env(ECO_SLEW_TARGET)} {
        lappend misses [list $name $slew [$iterm getNet]]
      }
    }
  }
  return $misses
}

# The next larger drive of a cell's family, or nothing
proc next_drive { master_name } {
  if {![regexp {^(.*_)(\d+)$} $master_name -> stem drive]} {
    return ""
  }
  set best ""
  set best_drive 0
  foreach master [[ord::get_db] getLibs] {
    foreach cell [$master getMasters] {
      set name [$cell getName]
      if {[regexp "^[string map {. \\.} $stem](\\d+)\$" $name -> other] && $other > $drive
          && ($best eq "" || $other < $best_drive)} {
        set best $name
        set best_drive $other
      }
    }
  }
  return $best
}

set misses [slew_misses $block]
utl::info FLW 991 "[llength $misses] memory inputs over [format %.4f $::env(ECO_SLEW_TARGET)] ns of slew."
set before [eco_net_pins $block]
remove_fillers
set_routing_layers -signal $::env(ECO_LAYERS)
global_route -start_incremental
set sized 0
foreach miss $misses {
  lassign $miss name slew net
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq ""} {
    utl::warn FLW 992 "$name ([format %.4f $slew] ns) has no cell driver; left as it is."
    continue
  }
  set old [[$driver getMaster] getName]
  set new [next_drive $old]
  if {$new eq ""} {
    utl::warn FLW 993 "$name ([format %.4f $slew] ns): [$driver getName] ($old) has no larger drive; left as it is."
    continue
  }
  $driver swapMaster [[ord::get_db] findMaster $new]
  utl::info FLW 994 "$name [format %.4f $slew] ns: [$driver getName] $old -> $new"
  incr sized
}
if {$sized > 0} {
  detailed_placement
  check_placement -verbose
}
eco_reroute $block $before

extract_parasitics -ext_model_file $::env(ECO_RCX_RULES) -for_timing
set left [slew_misses $block]
foreach miss $left {
  lassign $miss name slew net
  utl::warn FLW 995 "$name still at [format %.4f $slew] ns after the repair."
}
puts "eco-slew: $sized drivers sized up, [llength $left] memory inputs still over [format %.4f $::env(ECO_SLEW_TARGET)] ns"
report_worst_slack -max -digits 3
write_db $::env(ECO_ODB_OUT)
