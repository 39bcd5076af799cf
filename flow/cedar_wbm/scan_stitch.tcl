# Scan chains of the top level

set block [ord::get_db_block]

# Follow a clock net back to its port, through buffers, inverters and gates
proc cedar_clock_port { net } {
  for {set depth 0} {$depth < 64} {incr depth} {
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
    if {$next eq "NULL"} {
      return ""
    }
    set net $next
  }
  return ""
}

# Step from a port's net to the net behind its port buffer, if it has one
proc cedar_inner_net { net } {
  set loads [$net getITerms]
  if {[llength $loads] == 1} {
    set inst [[lindex $loads 0] getInst]
    if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
      return [[$inst findITerm X] getNet]
    }
  }
  return $net
}

# Follow a net back through buffers to the port that drives it
proc cedar_port_behind { net } {
  for {set depth 0} {$depth < 16} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set next NULL
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isOutputSignal] && [string match sg13g2_buf_* [[$inst getMaster] getName]]} {
        set next [[$inst findITerm A] getNet]
      }
    }
    if {$next eq "NULL"} {
      return ""
    }
    set net $next
  }
  return ""
}

# Name a synchronizer flop by its stage, or return an empty string
# The key leaves out the stage number and the cell suffix after the $, so
# that both stages of one bit share it.
proc cedar_sync_key { name stage } {
  set pattern [string map [list N $stage] {(^|\.)stageN(?=[^0-9A-Za-z]|$)}]
  if {[regsub $pattern $name {\1stage} key]} {
    return [regsub {\$.*$} $key {}]
  }
  return ""
}

# Find the scan flops and each synchronizer's second stage
set scan_flops {}
set first_keys {}
foreach inst [$block getInsts] {
  if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} {
    lappend scan_flops $inst
    set key [cedar_sync_key [$inst getName] 1]
    if {$key ne ""} {
      lappend first_keys $key
    }
  }
}
set second_stage [dict create]
foreach inst $scan_flops {
  set key [cedar_sync_key [$inst getName] 2]
  if {$key ne "" && $key in $first_keys} {
    dict set second_stage $key $inst
  }
}
foreach key $first_keys {
  if {![dict exists $second_stage $key]} {
    utl::error FLW 853 "Synchronizer first stage $key has no second stage to follow it."
  }
}
utl::info FLW 854 "Found [llength $first_keys] synchronizer bits, each chained first stage then second."

# Sort the other flops by clock domain
# A second stage is left out here and follows its first stage in the chain,
# so no chain or segment ends on a first stage.
set domains [dict create core_clk {} ring_clk {}]
set held [dict values $second_stage]
foreach inst $scan_flops {
  if {$inst in $held} {
    continue
  }
  set port [cedar_clock_port [[$inst findITerm CLK] getNet]]
  if {![dict exists $domains $port]} {
    utl::error FLW 841 "Scan flop [$inst getName] is clocked from '$port', which has no chain at the top."
  }
  lassign [$inst getLocation] x y
  dict lappend domains $port [list $x $y $inst]
}

# Order flops in bands from south to north, each band west to east or back
proc cedar_band_order { flops band } {
  set rows [dict create]
  foreach flop $flops {
    dict lappend rows [expr {int([lindex $flop 1] / $band)}] $flop
  }
  set ordered {}
  set reverse 0
  foreach row [lsort -integer [dict keys $rows]] {
    set direction [expr {$reverse ? "-decreasing" : "-increasing"}]
    lappend ordered {*}[lsort -real $direction -index 0 [dict get $rows $row]]
    set reverse [expr {!$reverse}]
  }
  return $ordered
}

# Put each synchronizer's second stage right behind its first
proc cedar_with_second_stages { flops second_stage } {
  set insts {}
  foreach flop $flops {
    set inst [lindex $flop 2]
    lappend insts $inst
    set key [cedar_sync_key [$inst getName] 1]
    if {$key ne "" && [dict exists $second_stage $key]} {
      lappend insts [dict get $second_stage $key]
    }
  }
  return $insts
}

# Link a list of flops from a net, and return the net of the last Q
proc cedar_link { block insts net } {
  foreach inst $insts {
    set scd [$inst findITerm SCD]
    $scd disconnect
    $scd connect $net
    set q [$inst findITerm Q]
    set net [$q getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "scan_q_[$inst getName]"]
      $q connect $net
    }
  }
  return $net
}

set band [expr {60.0 * [$block getDbUnitsPerMicron]}]
set linked 0

# Deal the core flops into four segments, one behind each core chain
# Chain k then runs scan_in[k] on the south edge, chain k of u_port3 up to
# u_port0, and segment k back to scan_out[k] on the south edge. The segments
# sit behind the last partition so that every partition input keeps the net
# that the RTL gives it. Flops are dealt in turn from a north-to-south order,
# so that each segment runs from u_port0 down to the test pins.
proc cedar_port_ahead { net } {
  for {set depth 0} {$depth < 16} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        return [$bterm getName]
      }
    }
    set next NULL
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [string match sg13g2_buf_* [[$inst getMaster] getName]]} {
        set next [[$inst findITerm X] getNet]
      }
    }
    if {$next eq "NULL"} {
      return ""
    }
    set net $next
  }
  return ""
}

set exit_port NULL
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "wbm_port" && [regexp {u_port0$} [$inst getName]]} {
    set exit_port $inst
  }
}
if {$exit_port eq "NULL"} {
  utl::error FLW 842 "Partition u_port0 was not found."
}
set core_flops [lreverse [cedar_band_order [dict get $domains core_clk] $band]]
set segments {{} {} {} {}}
set index 0
foreach flop $core_flops {
  lset segments [expr {$index % 4}] end+1 $flop
  incr index
}
for {set chain 0} {$chain < 4} {incr chain} {
  set insts [cedar_with_second_stages [lindex $segments $chain] $second_stage]
  set exit [$exit_port findITerm "scan_out\[$chain\]"]
  set exit_net [$exit getNet]
  if {$exit_net eq "NULL"} {
    utl::error FLW 843 "u_port0/scan_out\[$chain\] is not connected."
  }
  if {[cedar_port_ahead $exit_net] ne "scan_out\[$chain\]"} {
    utl::error FLW 844 "u_port0/scan_out\[$chain\] does not drive the port scan_out\[$chain\]."
  }

  # Feed the segment from the partition pin, then hand its old loads to the last flop
  $exit disconnect
  set start [odb::dbNet_create $block "scan_u_port0_out_$chain"]
  $exit connect $start
  set last [cedar_link $block $insts $start]
  foreach iterm [$exit_net getITerms] {
    $iterm disconnect
    $iterm connect $last
  }
  foreach bterm [$exit_net getBTerms] {
    $bterm disconnect
    $bterm connect $last
  }
  odb::dbNet_destroy $exit_net
  incr linked [llength $insts]
  utl::info FLW 845 "Chain $chain on core_clk: [llength $insts] top flops behind u_port0, the last [[lindex $insts end] getName]."
}

# Stitch the ring chain from scan_in[8] to scan_out[8]
set in_port [$block findBTerm "scan_in\[8\]"]
set out_port [$block findBTerm "scan_out\[8\]"]
if {$in_port eq "NULL" || $out_port eq "NULL"} {
  utl::error FLW 846 "The ring chain has no scan_in\[8\] or scan_out\[8\] port."
}
set net [$in_port getNet]
if {$net eq "NULL"} {
  set net [odb::dbNet_create $block "scan_in_8"]
  $in_port connect $net
}
set insts [cedar_with_second_stages [cedar_band_order [dict get $domains ring_clk] $band] $second_stage]
if {[llength $insts] == 0} {
  utl::error FLW 847 "The ring chain has no flops."
}
set last [cedar_link $block $insts [cedar_inner_net $net]]
incr linked [llength $insts]

# Drive scan_out[8] from the last ring flop in place of its tie
set port_net [$out_port getNet]
set driver NULL
foreach iterm [$port_net getITerms] {
  if {[$iterm isOutputSignal]} {
    set driver $iterm
  }
}
if {$driver eq "NULL"} {
  utl::error FLW 848 "scan_out\[8\] has no driver to replace."
}
set driver_inst [$driver getInst]
if {[string match sg13g2_buf_* [[$driver_inst getMaster] getName]]} {
  set input [$driver_inst findITerm A]
  set tie_net [$input getNet]
  $input disconnect
  $input connect $last
} elseif {[string match sg13g2_tie* [[$driver_inst getMaster] getName]]} {
  set tie_net $port_net
  $out_port disconnect
  $out_port connect $last
} else {
  utl::error FLW 849 "scan_out\[8\] is driven by [$driver_inst getName], not by a tie."
}

# Remove the tie once it drives nothing
set loads 0
set ties {}
foreach iterm [$tie_net getITerms] {
  if {[$iterm isOutputSignal]} {
    lappend ties [$iterm getInst]
  } else {
    incr loads
  }
}
if {$loads == 0 && [llength [$tie_net getBTerms]] == 0} {
  foreach tie $ties {
    odb::dbInst_destroy $tie
  }
  odb::dbNet_destroy $tie_net
}
utl::info FLW 850 "Chain 8 on ring_clk: [llength $insts] flops, the last [[lindex $insts end] getName]."

# Check that every scan flop is in a chain
if {$linked != [llength $scan_flops]} {
  utl::error FLW 851 "Stitched $linked of [llength $scan_flops] scan flops."
}
utl::info FLW 852 "Stitched $linked top flops into chains 0 to 3 and 8."
