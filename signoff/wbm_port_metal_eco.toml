# Port partition after the metal-only rehearsal

include = ["signoff/wbm_port.limits.toml", "signoff/wbm_port.checks.toml"]
design = "designs/wbm_port.json"

# the build folder, which -D build=FOLDER moves
[vars]
build = "build"

[files]
synth = "$build/synth/wbm_port/synth.v"
def = "$build/flow/wbm_port/metal_eco/6_final.def"
gds = "$build/flow/wbm_port/metal_eco/6_final.gds"

# The kit's density rules, on the filled layout: metal fill in the database,
# Activ fill (and the partition's TopMetal2 fill) in the GDS alone
[decks]
density = true

# The change may use only the spare cells' metal: the cells, their places,
# the netlist's logic, the ports, pins and outline of the routed partition
# must stay as they are.
[frozen]
start = "$build/flow/wbm_port/final/6_final.def"
keep = ["base_layers", "logic", "ports", "pins", "pin_order", "outline"]
reason = "a metal-only change on the spare cells of the routed partition, which must leave every base layer and the partition's function as they are"
