# Scan chains by location

set block [ord::get_db_block]

# Follow a net back to the clock port that drives it
# Buffers, inverters and clock gates are passed through by their clock input.
proc wbm_clock_port { net } {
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
    set inst [$driver getInst]
    set next NULL
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] in {CLK A}} {
        set next [$iterm getNet]
      }
    }
    set net $next
  }
  return ""
}

# Find the net that a scan port reaches inside its port buffer, if any
proc wbm_inner_net { net } {
  set loads [$net getITerms]
  if {[llength $loads] == 1} {
    set inst [[lindex $loads 0] getInst]
    if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
      return [[$inst findITerm X] getNet]
    }
  }
  return $net
}

# Name a synchronizer flop by its stage, or return an empty string
proc wbm_sync_key { name stage } {
  set pattern [string map [list N $stage] {(^|\.)stageN(?=[^0-9A-Za-z]|$)}]
  if {[regsub $pattern $name {\1stage} key]} {
    return $key
  }
  return ""
}

# Hold back each synchronizer's second stage, to follow its first
# The scan path out of a first stage then goes only where its data already
# goes, and no chain can end on a first stage.
set first_keys {}
set scan_flops {}
foreach inst [$block getInsts] {
  if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} {
    lappend scan_flops $inst
    set key [wbm_sync_key [$inst getName] 1]
    if {$key ne ""} {
      lappend first_keys $key
    }
  }
}
set second_stage [dict create]
foreach inst $scan_flops {
  set key [wbm_sync_key [$inst getName] 2]
  if {$key ne "" && $key in $first_keys} {
    dict set second_stage $key $inst
  }
}

# Sort the other scan flops by clock domain
set domains [dict create core_clk {} rx_clk {}]
foreach inst $scan_flops {
  if {[wbm_sync_key [$inst getName] 2] in [dict keys $second_stage]} {
    continue
  }
  set port [wbm_clock_port [[$inst findITerm CLK] getNet]]
  if {![dict exists $domains $port]} {
    utl::error FLW 931 "Scan flop [$inst getName] is clocked from '$port', which has no chain."
  }
  lassign [$inst getLocation] x y
  dict lappend domains $port [list $x $y $inst]
}

# Give core_clk four chains and rx_clk one, as scan_in[4:0] and scan_out[4:0]
set chain_domains {core_clk core_clk core_clk core_clk rx_clk}

# Split each domain into chains of equal length by height
set chains {}
foreach domain {core_clk rx_clk} {
  set count [llength [lsearch -all -exact $chain_domains $domain]]
  set flops [lsort -real -index 1 [dict get $domains $domain]]
  set size [expr {([llength $flops] + $count - 1) / $count}]
  for {set i 0} {$i < $count} {incr i} {
    lappend chains [lrange $flops [expr {$i * $size}] [expr {($i + 1) * $size - 1}]]
  }
}

# Order each chain in four passes along its band, west, east, west and east
# Both ends then lie near the scan pins on the east edge, and short passes
# keep the hops between flops short.
set passes 4
set ordered {}
set paired 0
foreach chain $chains {
  set size [expr {([llength $chain] + $passes - 1) / $passes}]
  set insts {}
  for {set pass 0} {$pass < $passes} {incr pass} {
    set part [lrange $chain [expr {$pass * $size}] [expr {($pass + 1) * $size - 1}]]
    set direction [expr {$pass % 2 ? "-increasing" : "-decreasing"}]
    foreach flop [lsort -real $direction -index 0 $part] {
      set inst [lindex $flop 2]
      lappend insts $inst
      set key [wbm_sync_key [$inst getName] 1]
      if {$key ne "" && [dict exists $second_stage $key]} {
        lappend insts [dict get $second_stage $key]
        incr paired
      }
    }
  }
  lappend ordered $insts
}
if {$paired != [dict size $second_stage]} {
  utl::error FLW 932 "Placed $paired of [dict size $second_stage] synchronizer second stages."
}

# Stitch each chain from scan_in to scan_out
set index 0
foreach insts $ordered {
  set in_port [$block findBTerm "scan_in\[$index\]"]
  set out_port [$block findBTerm "scan_out\[$index\]"]
  if {$in_port eq "NULL" || $out_port eq "NULL"} {
    utl::error FLW 933 "Chain $index has no scan_in or scan_out port."
  }
  set net [$in_port getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in_$index"]
    $in_port connect $net
  }
  set net [wbm_inner_net $net]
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

  # Drive scan_out from the last flop in place of its tie
  set port_net [$out_port getNet]
  set driver NULL
  if {$port_net eq "NULL"} {
    set port_net [odb::dbNet_create $block "scan_out_$index"]
    $out_port connect $port_net
  }
  foreach iterm [$port_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  set tie_net NULL
  if {$driver eq "NULL"} {
    if {[llength [$port_net getITerms]] > 0} {
      utl::error FLW 934 "scan_out\[$index\] has loads but no driver."
    }
    $out_port connect $net
    odb::dbNet_destroy $port_net
  } elseif {[string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
    set driver_inst [$driver getInst]
    set input [$driver_inst findITerm A]
    set tie_net [$input getNet]
    set source ""
    foreach iterm [$tie_net getITerms] {
      if {[$iterm isOutputSignal]} {
        set source [[[$iterm getInst] getMaster] getName]
      }
    }
    if {![string match sg13g2_tie* $source]} {
      utl::error FLW 935 "scan_out\[$index\] is driven through [$driver_inst getName] by '$source', not by a tie."
    }
    $input disconnect
    $input connect $net
  } elseif {[string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]} {
    set tie_net $port_net
    $out_port connect $net
  } else {
    utl::error FLW 938 "scan_out\[$index\] is driven by [[$driver getInst] getName], not by a tie."
  }

  # Remove a tie cell that drives nothing now
  if {$tie_net ne "NULL"} {
    set loads 0
    set tie_insts {}
    foreach iterm [$tie_net getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend tie_insts [$iterm getInst]
      } else {
        incr loads
      }
    }
    if {$loads == 0 && [llength [$tie_net getBTerms]] == 0} {
      foreach tie $tie_insts {
        odb::dbInst_destroy $tie
      }
      odb::dbNet_destroy $tie_net
    }
  }

  set domain [lindex $chain_domains $index]
  set last [lindex $insts end]
  utl::info FLW 936 "Chain $index on $domain: [llength $insts] flops, ends at [$last getName]."
  incr index
}
utl::info FLW 937 "Stitched $index chains, with $paired synchronizers kept in stage order."
