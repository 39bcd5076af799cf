# Port partition checks, shared by its layouts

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

# the top's free list, simulated in the testbench around the partition
[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

# Receive input registers sit on a short branch of the rx_clk tree beside
# their pins, about 0.6 ns ahead of the mean at the slow corner, so that the
# partition takes the hold of its MAC inputs itself and its abstract's hold
# arcs stay near zero. Their inputs are budgeted from the rx_clk pin below.
[[timing.offset]]
name = ["u_landing.u_rx_side.sample_valid*", "u_landing.u_rx_side.sample_sof*", "u_landing.u_rx_side.sample_eof*", "u_landing.u_rx_side.sample_err*", "u_landing.u_rx_side.sample_data*"]
reason = "the receive input registers hang on a short branch of the rx_clk tree beside the pins, so that the partition absorbs the hold of its MAC inputs"

# scan
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped and chains stitched on the placed database"

# Port budgets of the partition, from the partition port budget table
# The receive-clock inputs count from the edge at the rx_clk pin, because the
# top has no rx_clk registers and sends them beside the clock.
[[timing.port]]
name = ["mac_rx_*", "scan_in[4]"]
against = "pin"

[[timing.port]]
name = ["mac_rx_*"]
modes = ["func"]
input_ns = [-0.2, 4.6]

[[timing.port]]
name = ["scan_in[4]"]
modes = ["func"]
input_pct = [-2.0, 45.0]

[[timing.port]]
name = ["mac_credit"]
modes = ["func"]
output_ns = [0.0, 5.8]

[[timing.port]]
name = ["mac_xrdy_valid", "mac_xrdy_last", "mac_xrdy_data*"]
modes = ["func"]
output_ns = [0.0, 4.8]

[[timing.port]]
name = ["mac_xrdy_ready"]
modes = ["func"]
input_ns = [-0.2, 5.0]

[[timing.port]]
name = ["bw_*"]
modes = ["func"]
input_ns = [0.0, 4.4]
output_ns = [0.0, 4.4]

[[timing.port]]
name = ["bw_ready"]
modes = ["func"]
input_ns = [-0.2, 4.4]

[[timing.port]]
name = ["rsp_ready"]
modes = ["func"]
input_ns = [0.0, 5.2]

[[timing.port]]
name = ["cmd_*", "rsp_*", "alloc_*", "infl_*", "reg_*"]
modes = ["func"]
input_ns = [0.0, 6.7]
output_ns = [0.0, 6.7]

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_pct = [0.0, 45.0]
output_pct = [0.0, 45.0]

[[timing.port]]
name = ["mac_rx_*"]
modes = ["shift"]
input_ns = [-0.2, 12.0]

[[timing.port]]
name = ["scan_in[4]"]
modes = ["shift"]
input_ns = [-0.2, 14.0]

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["shift"]
input_ns = [0.0, 14.0]
output_ns = [0.0, 14.0]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 12.0]
output_ns = [0.0, 12.0]

[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"
load_ff = 20

# clock-domain crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_landing.u_rx_side.write_gray", "u_landing.u_slot_crossing.free_gray", "u_landing.u_rx_side.no_credit_gray", "u_landing.u_rx_side.closed_drop_gray", "u_landing.u_rx_side.rx_request", "u_landing.u_rx_side.rx_acknowledge", "u_landing.u_slot_crossing.core_request", "u_landing.u_slot_crossing.core_acknowledge"]
reason = "Gray-coded slot pointers and drop counts, which move one step at a time, and the flush handshake flags, each bit through two stages"

[[crossing]]
scheme = "reset"
from = ["rx_rst_n", "core_rst_n"]
to = ["u_rx_reset_sync.stage1", "u_rx_reset_sync.stage2", "u_core_reset_sync.stage1", "u_core_reset_sync.stage2"]
reason = "each reset pin is asserted asynchronously and released through its own two-stage synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_landing.u_rx_side.g_slot[*].sid", "u_landing.u_rx_side.g_slot[*].oxid", "u_landing.u_rx_side.g_slot[*].rxid", "u_landing.u_rx_side.g_slot[*].rxid_ok", "u_landing.u_rx_side.g_slot[*].ro", "u_landing.u_rx_side.g_slot[*].ro_high", "u_landing.u_rx_side.g_slot[*].len", "u_landing.u_rx_side.g_slot[*].bad_frame", "u_landing.u_rx_side.g_slot[*].frame_oversize"]
reason = "slot descriptors are written before the slot's write pointer moves, and the core side reads a slot only once the synchronized write pointer shows it complete"

# A receive reset must never withdraw a presented last beat: the testbench
# fails when the write path drops bw_valid under a held beat during a flush.
[[fault]]
patch = "tests/cases/withdraw_last_beat.patch"
fails = "bench"

# ABORT_DONE must wait for the MAC to take an aborted exchange's last
# XFER_RDY word: the abort_xrdy run fails when the builder reports idle early.
[[fault]]
patch = "tests/cases/xrdy_idle_early.patch"
fails = "bench"

# A stalled MAC or buffer port must not stop command intake: the
# intake_stall run fails when the sequencer takes a job and then waits on it.
[[fault]]
patch = "tests/cases/sequencer_waits_outside.patch"
fails = "bench"

# The burst-start run lands 1 MiB on one exchange, which takes about 40 s of
# simulation and does not fit the main run list. It catches a stuck bit of a
# burst start beyond 1 MiB; at the release bars it is not counted.
[[extra_bench]]
top = "cedar_wbm_tb"
files = [
  "rtl/cedar_wbm.sv",
  "rtl/wbm_command_dispatch.sv",
  "rtl/wbm_free_list.sv",
  "rtl/wbm_quota_arbiter.sv",
  "rtl/wbm_read_return.sv",
  "rtl/wbm_read_return_stage.sv",
  "rtl/wbm_release_queue.sv",
  "rtl/wbm_report_merge.sv",
  "rtl/wbm_ring_node.sv",
  "rtl/wbm_sram_1p_512x64.sv",
  "rtl/wbm_top_registers.sv",
  "tb/wbm_tb_pkg.sv",
  "tb/wbm_mac_driver.sv",
  "tb/cedar_wbm_tb.sv",
]
inc = ["tb"]
plusargs = ["+test=far_burst +seed=10"]
