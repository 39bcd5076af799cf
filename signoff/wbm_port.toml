# Port partition sign-off

include = ["signoff/wbm_port.limits.toml", "signoff/wbm_port.checks.toml"]
design = "designs/wbm_port.json"

# the build folder, which -D build=FOLDER moves
[vars]
build = "build"

[files]
synth = "$build/synth/wbm_port/synth.v"
def = "$build/flow/wbm_port/final/6_final.def"
gds = "$build/flow/wbm_port/final/6_final.gds"

# The kit's density rules, on the filled layout: metal fill in the database,
# Activ fill (and the partition's TopMetal2 fill) in the GDS alone
[decks]
density = true
