# Top level sign-off

include = "signoff/cedar_wbm.limits.toml"
design = "designs/cedar_wbm.json"

# the build folder, which -D build=FOLDER moves
[vars]
build = "build"

[files]
synth = "$build/synth/cedar_wbm/synth.v"
def = "$build/flow/cedar_wbm/final/6_final.def"
gds = "$build/flow/cedar_wbm/final/6_final.gds"

# modes: the one constraint file reads SIGNOFF_MODE
[[mode]]
name = "func"
sdc = ["constraints/cedar_wbm.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/cedar_wbm.sdc"]

# memories and the hardened partition
[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_1024x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x16_c2_bm_bist"

[[macro]]
name = "wbm_port"
lef = "$build/flow/wbm_port/views/wbm_port.lef"
gds = "$build/flow/wbm_port/final/6_final.gds"
lib = { slow = "$build/flow/wbm_port/views/wbm_port_slow.lib", typical = "$build/flow/wbm_port/views/wbm_port_typ.lib", fast = "$build/flow/wbm_port/views/wbm_port_fast.lib" }

# scan
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped and chains stitched on the placed database"

# Scan ports in functional mode, a fifth of the period as in shift
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_pct = [0.0, 20.0]
output_pct = [0.0, 20.0]
