# After the final stage's fill step: metal fill by the rules of this level
# The stock step has copied the routed database; the filled one replaces it.
source $::env(FLOW_FILL_TCL)
set ::fill_partitions [expr {[info exists ::env(FILL_PARTITIONS)] ? $::env(FILL_PARTITIONS) : {}}]
if {![file exists $::env(LEVEL_FILL_RULES)]} {
  error "fill: no fill rules $::env(LEVEL_FILL_RULES)"
}
fill_level $::env(LEVEL_FILL_RULES)
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
