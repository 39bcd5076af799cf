# Power grid

# Join the cells', memories' and partitions' supplies
# The memories' array supply VDDARRAY! runs from the same VDD as the logic.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# Build the top's own grid, with its TopMetal2 straps as the supply pins
# Rails and TopMetal1 stop at the partitions' edges. TopMetal2 runs over the
# whole die, across the partitions' TopMetal1 supply pins. Each TopMetal1 pair
# stands 10 um apart, so that both nets reach the 30 um west strip.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal2
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 2.2 -spacing 10.0 -pitch 75.6 -offset 4.0
# The TopMetal2 straps stand at the same heights over every partition slot,
# and the partition's TopMetal2 fill keeps lanes there (flow/fill.mk).
add_pdn_stripe -grid core -layer TopMetal2 -width $::env(TOP_STRAP_WIDTH) -pitch $::env(TOP_STRAP_PITCH) \
  -offset $::env(TOP_STRAP_OFFSET)
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# Join each partition from TopMetal2 to its TopMetal1 supply pins
define_pdn_grid -name partitions -macro -cells wbm_port -voltage_domains CORE
add_pdn_connect -grid partitions -layers {TopMetal1 TopMetal2}

# Cross the free-list memories' Metal4 straps with Metal5
# The straps of VDD!, VDDARRAY! and VSS! run upright over the whole memory,
# so horizontal Metal5 straps reach all three and climb to TopMetal1.
define_pdn_grid -name memories -macro -cells {RM_IHPSG13_1P_512x64_c2_bm_bist} -voltage_domains CORE
add_pdn_stripe -grid memories -layer Metal5 -width 2.0 -pitch 30.0 -offset 10.0
add_pdn_connect -grid memories -layers {Metal4 Metal5}
add_pdn_connect -grid memories -layers {Metal5 TopMetal1}
