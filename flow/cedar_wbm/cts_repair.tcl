# Timing repair behind the top's clock trees

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# Buffer each receive clock at its port
# The top has no rx_clk registers, so the tree builder leaves the port wired
# straight to the partition pin, and every port needs a buffer of its own.
set port_buffer [[ord::get_db] findMaster sg13g2_buf_8]
foreach port {0 1 2 3} {
  set bterm [$block findBTerm rx${port}_clk]
  set net [$bterm getNet]
  set loads [$net getITerms]
  if {[llength $loads] != 1 || [[[[lindex $loads 0] getInst] getMaster] getName] ne "wbm_port"} {
    continue
  }
  set box [$bterm getBBox]
  set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax] - [$port_buffer getWidth])}]
  set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax] - [$port_buffer getHeight])}]
  set buffer [odb::dbInst_create $block $port_buffer rx${port}_clock_port]
  set pin_net [odb::dbNet_create $block rx${port}_clock_pin]
  $pin_net setSigType CLOCK
  set pin [lindex $loads 0]
  $pin disconnect
  $pin connect $pin_net
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $pin_net
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  utl::info FLW 871 "Buffered rx${port}_clk at its port."
}
global_connect
detailed_placement
estimate_parasitics -placement

# Read the constraints again, so that port delays count from the built tree
# The flow left the delays on ideal clocks, which would move every port
# budget by the tree's insertion delay.
set ::clock_tree_built 1
source $::env(TOP_FLOW_SDC)
estimate_parasitics -placement

# Keep data edges sharp on the long wires of the spine
# The libraries allow 2.5 ns. Weak drivers on long nets then meet setup in the
# flow's timing and miss it in sign-off's.
set_max_transition 0.6 [current_design]

# Report where the top's registers stand against the partitions' registers
# A partition's registers clock later than its pin by the insertion delay
# that its timing view publishes, so that delay is added to the pin's arrival.
proc cedar_clock_arrival { pin corner } {
  with_output_to_variable text [list report_arrival -scene $corner -digits 6 $pin]
  if {[regexp {\(core_clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    return [expr {($early + $late) / 2.0}]
  }
  utl::error FLW 872 "No core_clk arrival at $pin in the $corner corner."
}
proc cedar_insertion_delay { lib } {
  set file [open $lib]
  set text [read $file]
  close $file
  set start [string first {pin("core_clk")} $text]
  set after [string range $text $start end]
  set max_at [string first max_clock_tree_path $after]
  if {$start < 0 || $max_at < 0 || ![regexp {values\("([-0-9.]+)} [string range $after $max_at end] -> delay]} {
    utl::error FLW 873 "No core_clk insertion delay in $lib."
  }
  return $delay
}
foreach corner {slow fast} {
  set insertion [cedar_insertion_delay $::env(WBM_PORT_ABSTRACT)/wbm_port_$corner.lib]
  set mean [mean_clock_arrival core_clk $corner]
  foreach port {0 1 2 3} {
    set arrival [expr {[cedar_clock_arrival u_port$port/core_clk $corner] + $insertion}]
    utl::info FLW 874 [format "core_clk at %s: u_port%d registers at %.3f ns (pin and %.3f ns inside), top registers at %.3f ns, %+.3f ns apart." \
      $corner $port $arrival $insertion $mean [expr {$mean - $arrival}]]
  }
  foreach clock {ring_clk} {
    utl::info FLW 875 [format "Mean %s arrival at %s: %.3f ns." $clock $corner [mean_clock_arrival $clock $corner]]
  }
}

# Delay each partition's core_clk pin toward the top's registers
# The tree builder balances the top's registers to the latest partition
# register that the timing view publishes, which leaves them later than the
# partitions' mean. A buffer in front of a partition's pin moves its registers
# later, and buffers are added one at a time while that brings the two means
# closer at the slow corner.
proc cedar_mean_insertion { file clock } {
  set handle [open $file]
  set text [read $handle]
  close $handle
  foreach line [split $text \n] {
    if {[lindex $line 0] eq $clock} {
      return [lindex $line 1]
    }
  }
  utl::error FLW 876 "No $clock insertion in $file."
}
proc cedar_partition_offset { port inside } {
  set partition [expr {[cedar_clock_arrival u_port$port/core_clk slow] + $inside}]
  return [expr {[mean_clock_arrival core_clk slow] - $partition}]
}
set inside [cedar_mean_insertion $::env(WBM_PORT_ABSTRACT)/wbm_port_slow_insertion.txt core_clk]
set delay_master [[ord::get_db] findMaster sg13g2_buf_4]
foreach port {0 1 2 3} {
  set partition [$block findInst u_port$port]
  set pin [$partition findITerm core_clk]
  set offset [cedar_partition_offset $port $inside]
  set added 0
  while {$added < 4} {
    set net [$pin getNet]
    set box [$pin getBBox]
    set buffer [odb::dbInst_create $block $delay_master u_port${port}_clock_delay_$added]
    set delayed [odb::dbNet_create $block u_port${port}_core_clk_delayed_$added]
    $delayed setSigType CLOCK
    $pin disconnect
    $pin connect $delayed
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $delayed
    $buffer setLocation [expr {[$box xMax] + 2 * [$delay_master getWidth]}] [$box yMin]
    $buffer setPlacementStatus PLACED
    estimate_parasitics -placement
    set next [cedar_partition_offset $port $inside]
    if {abs($next) >= abs($offset)} {
      $pin disconnect
      $pin connect $net
      odb::dbInst_destroy $buffer
      odb::dbNet_destroy $delayed
      estimate_parasitics -placement
      break
    }
    set offset $next
    incr added
  }
  utl::info FLW 877 [format "u_port%d core_clk: %d buffers ahead of the pin, top registers %+.3f ns after the partition's mean at slow." \
    $port $added $offset]
}
global_connect
detailed_placement

# Repair slew, setup and hold, then legalize
repair_design_helper
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# Report timing after repair
report_worst_slack -max -digits 3
report_tns -max -digits 3
report_worst_slack -min -digits 3
report_tns -min -digits 3
set cts_report $::env(REPORTS_DIR)/4_cts_timing.rpt
report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 -format end -digits 3 > $cts_report
report_checks -path_delay min -group_path_count 5 -endpoint_path_count 1 -format end -digits 3 >> $cts_report
report_checks -path_delay max -digits 3 -fields {slew cap fanout} >> $cts_report
report_checks -path_delay min -digits 3 >> $cts_report
