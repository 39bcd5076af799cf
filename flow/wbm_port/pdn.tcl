# Power grid

# Join the cells' and memories' supplies
# The memories' array supply VDDARRAY! runs from the same VDD as the logic.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# Build the core grid, with its TopMetal1 straps as the supply pins
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 2.2 -pitch 75.6 -offset 13.6
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# Cross the memories' Metal4 straps with Metal5
# The straps of VDD!, VDDARRAY! and VSS! run upright over the whole memory,
# so horizontal Metal5 straps reach all three and climb to TopMetal1.
define_pdn_grid -name memories -macro -cells {RM_IHPSG13_.*} -voltage_domains CORE
add_pdn_stripe -grid memories -layer Metal5 -width 2.0 -pitch 30.0 -offset 10.0
add_pdn_connect -grid memories -layers {Metal4 Metal5}
add_pdn_connect -grid memories -layers {Metal5 TopMetal1}
