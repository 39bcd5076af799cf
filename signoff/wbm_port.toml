# Port partition sign-off

include = "signoff/wbm_port.limits.toml"
design = "designs/wbm_port.json"

[files]
synth = "build/synth/wbm_port/synth.v"
def = "build/flow/wbm_port/final/6_final.def"
gds = "build/flow/wbm_port/final/6_final.gds"

# modes: the one constraint file reads SIGNOFF_MODE
[[mode]]
name = "func"
sdc = ["constraints/wbm_port.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/wbm_port.sdc"]

# memories
[[macro]]
name = "RM_IHPSG13_2P_1024x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x16_c2_bm_bist"

# scan
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped and chains stitched on the placed database"
