# Top level wires from a saved stage

# Read the libraries before the database
# Without them the session has no units, and the wires are written a million
# times too large.
foreach lib $::env(FLAT_LIBS) {
    read_liberty $lib
}
read_db $::env(FLAT_TOP_DB)
source $::env(FLAT_RC_TCL)
puts "flat estimate: [llength [get_cells *]] top cells from $::env(FLAT_TOP_DB)"

# Write the netlist and the estimated wires
write_verilog $::env(FLAT_OUT)/cedar_wbm.v
estimate_parasitics -placement -spef_file $::env(FLAT_OUT)/cedar_wbm.spef
puts "flat estimate: wrote cedar_wbm.v and cedar_wbm.spef in $::env(FLAT_OUT)"
