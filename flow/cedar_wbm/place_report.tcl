# Top level after placement

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(REPORT_DB) 2_floorplan.sdc
estimate_parasitics -placement
set stage [file rootname $::env(REPORT_DB)]

# Count the top's own cells against the core less the macros
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_area [expr {[$core dx] * double([$core dy]) / $dbu / $dbu}]
set macro_area 0.0
set cell_area 0.0
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
  if {[$master getType] eq "BLOCK"} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {![$master isFiller]} {
    set cell_area [expr {$cell_area + $area}]
    incr cells
  }
}
set row_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + [$box dx] * double([$box dy]) / $dbu / $dbu}]
}
set free_area [expr {$core_area - $macro_area}]
puts [format "place report, %s: %d top cells, %.0f um2, %.1f%% of the %.0f um2 of rows and %.1f%% of the %.0f um2 of core outside the macros" \
  $stage $cells $cell_area [expr {100.0 * $cell_area / $row_area}] $row_area [expr {100.0 * $cell_area / $free_area}] $free_area]

# Report setup at the slow corner, with the SDC's derates and uncertainty
set slack [sta::worst_slack -max]
puts [format "place report, %s: worst setup slack %.3f ns, against -0.48 ns" $stage $slack]
report_tns -max -digits 3
report_checks -path_delay max -group_path_count 10 -format end -digits 3
report_checks -path_delay max -group_path_count 3 -fields {capacitance slew fanout} -digits 3

# Report setup again with the test controls held low, as in functional mode
# The flow leaves scan_en and test_mode free, so that their paths from the
# south edge to every register are timed at the core period too.
set_case_analysis 0 [get_ports {scan_en test_mode}]
set slack [sta::worst_slack -max]
puts [format "place report, %s: worst setup slack %.3f ns with scan_en and test_mode low" $stage $slack]
report_checks -path_delay max -group_path_count 5 -format end -digits 3

# Route globally to show how full the spine and channels are
# Nothing is written back, so the placed database stays as it was.
source $::env(FASTROUTE_TCL)
global_route -verbose -allow_congestion -congestion_report_file $::env(REPORTS_DIR)/${stage}_congestion.rpt
