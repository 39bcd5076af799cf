# Timing repair behind the clock tree

# Move the receive input registers onto their own short branch
source [file join [file dirname [info script]] rx_branch.tcl]

# Buffer each output that a register or gate drives directly
# Scan stitching joins the last flop of each chain straight to its scan_out
# pin, and every port needs a buffer of its own.
set block [ord::get_db_block]
set core [$block getCoreArea]
set port_buffer [[ord::get_db] findMaster sg13g2_buf_4]
set buffered 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "OUTPUT" || $net eq "NULL"} {
    continue
  }
  set driver NULL
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq "NULL" || ([string match sg13g2_buf_* [[$driver getMaster] getName]] && [llength [$net getITerms]] == 1)} {
    continue
  }
  # Move the driver and its loads to a new net, so that the port keeps its net
  # A net left with the port's name but without the port reads, in a netlist
  # written from the DEF, as a second driver of the port.
  set buffer [odb::dbInst_create $block $port_buffer "output_buffer_$buffered"]
  set inner_net [odb::dbNet_create $block "output_net_$buffered"]
  foreach iterm [$net getITerms] {
    $iterm disconnect
    $iterm connect $inner_net
  }
  [$buffer findITerm A] connect $inner_net
  [$buffer findITerm X] connect $net
  set box [$bterm getBBox]
  set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax] - [$port_buffer getWidth])}]
  set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax] - [$port_buffer getHeight])}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  incr buffered
}
utl::info FLW 966 "Buffered $buffered outputs."
global_connect
detailed_placement
estimate_parasitics -placement

# Read the constraints again, so that port delays count from the built tree
# The flow left the delays on ideal clocks, which would move every port
# budget by the tree's insertion delay.
set ::clock_tree_built 1
source $::env(PORT_FLOW_SDC)
estimate_parasitics -placement

# Keep data edges sharp on long wires
# The libraries allow 2.5 ns. Weak drivers on long nets then met setup by
# 0.6 ns in the flow's timing and missed it by 0.05 ns in sign-off's.
set_max_transition 0.6 [current_design]

# Report the clock arrivals that the port budgets count from
foreach clock {core_clk rx_clk} {
  foreach corner {slow fast} {
    utl::info FLW 964 [format "Mean %s arrival at %s: %.3f ns." $clock $corner [mean_clock_arrival $clock $corner]]
  }
}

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
