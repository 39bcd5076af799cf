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

# The kit's density rules, on the filled layout: metal fill in the database,
# Activ fill (and the partition's TopMetal2 fill) in the GDS alone
[decks]
density = true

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

# clock-domain crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_ring_node.request", "u_ring_node.ack", "u_ring_node.core_busy"]
reason = "request and acknowledge levels of the ring access and the core in-reset flag, each through two stages"

[[crossing]]
scheme = "reset"
from = ["ring_rst_n", "core_rst_n"]
to = ["u_ring_reset_sync.stage1", "u_ring_reset_sync.stage2", "u_core_reset_sync.stage1", "u_core_reset_sync.stage2"]
reason = "each reset pin is asserted asynchronously and released through its own two-stage synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.request_addr", "u_ring_node.request_write", "u_ring_node.request_wdata", "u_ring_node.ack_rdata"]
reason = "the access's address, direction and data are held while the request or acknowledge level is raised and read only once the synchronized level is seen"

[[crossing]]
scheme = "other"
from = ["rx*_rst_n", "core_rst_n"]
to = ["u_port*.rx_rst_n", "u_port*.core_rst_n"]
reason = "raw resets into the partitions, each released through the partition's own synchronizer, whose structure the partition's sign-off checks"

# A receive reset must never withdraw a presented last beat: the testbench
# fails when the write path drops bw_valid under a held beat during a flush.
[[fault]]
patch = "tests/cases/withdraw_last_beat.patch"
fails = "bench"

# Release 1.2's answer to a write quota over 8, a reject, must fail the
# testbench's quota run.
[[fault]]
patch = "tests/cases/quota_reject_over_8.patch"
fails = "bench"

# The burst-start run lands 1 MiB on one exchange, which takes about 40 s of
# simulation and does not fit the main run list. It catches a stuck bit of a
# burst start beyond 1 MiB; at the release bars it is not counted.
[[extra_bench]]
top = "cedar_wbm_tb"
files = [
  "tb/wbm_tb_pkg.sv",
  "tb/wbm_mac_driver.sv",
  "tb/cedar_wbm_tb.sv",
]
inc = ["tb"]
plusargs = ["+test=far_burst +seed=10"]
