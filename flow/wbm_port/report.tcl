# Placement reports

# Write the placed design for the early sign-off run and the rule check, and
# its netlist for the equivalence check
write_def $::env(RESULTS_DIR)/3_place.def
write_verilog $::env(RESULTS_DIR)/3_place.v

# Report setup at the slow corner, with the SDC's derates and uncertainty
set setup_report $::env(REPORTS_DIR)/3_place_setup.rpt
report_worst_slack -max -digits 3 > $setup_report
report_tns -max -digits 3 >> $setup_report
report_checks -path_delay max -corner slow -group_path_count 5 -endpoint_path_count 1 \
  -format end -digits 3 >> $setup_report
report_checks -path_delay max -corner slow -group_path_count 3 -endpoint_path_count 1 -sort_by_slack \
  -fields {slew cap fanout} -digits 3 >> $setup_report
report_worst_slack -max -digits 3
report_tns -max -digits 3

# Report hold at the fast corner, before any tree
report_worst_slack -min -digits 3 > $::env(REPORTS_DIR)/3_place_hold.rpt
report_checks -path_delay min -corner fast -group_path_count 3 -digits 3 \
  >> $::env(REPORTS_DIR)/3_place_hold.rpt

# Stop on an endpoint that no constraint reaches
set unconstrained $::env(REPORTS_DIR)/3_place_unconstrained.rpt
check_setup -unconstrained_endpoints -verbose > $unconstrained
if {[file size $unconstrained] > 0} {
  utl::error FLW 951 "Unconstrained endpoints are listed in $unconstrained."
}
