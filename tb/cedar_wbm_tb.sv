// Cedar-WBM top-level testbench

`timescale 1ns / 1ps

// The reset-window check binds register probes into the RTL; the bench alone reaches no further
// than the design's ports.
`ifdef WINDOW_CHECK
`include "window_probes.svh"
`endif

module cedar_wbm_tb;

  import wbm_tb_pkg::*;

  // run settings from the plusargs
  string test_name;
  int seed;
  real core_period;
  real rx_period;
  real ring_period;
  real limit_us;

  // clocks and resets
  logic core_clk = 0;
  logic ring_clk = 0;
  logic core_rst_n = 1;
  logic ring_rst_n = 1;
  logic rx_clk[PORTS];
  logic rx_rst_n[PORTS];

  // MAC receive and transfer-ready
  logic mac_valid[PORTS];
  logic mac_sof[PORTS];
  logic mac_eof[PORTS];
  logic mac_err[PORTS];
  logic [31:0] mac_data[PORTS];
  logic credit[PORTS];
  logic xrdy_valid[PORTS];
  logic xrdy_last[PORTS];
  logic [31:0] xrdy_data[PORTS];
  logic xrdy_ready[PORTS];

  // buffer write
  logic bw_valid[PORTS];
  logic bw_last[PORTS];
  logic [24:0] bw_addr[PORTS];
  logic [7:0] bw_be[PORTS];
  logic [63:0] bw_data[PORTS];
  logic bw_ready[PORTS];

  // commands and reports
  logic cmd_valid = 0;
  logic cmd_ready;
  logic [1:0] cmd_op = 0;
  logic [1:0] cmd_port = 0;
  logic [15:0] cmd_oxid = 0;
  logic [23:0] cmd_sid = 0;
  logic [23:0] cmd_len = 0;
  logic [3:0] cmd_quota = 0;
  logic [5:0] cmd_rxid = 0;
  logic rsp_valid;
  logic rsp_ready = 0;
  logic [1:0] rsp_port;
  logic [2:0] rsp_kind;
  logic [15:0] rsp_oxid;
  logic [5:0] rsp_rxid;
  logic [11:0] rsp_page;
  logic [11:0] rsp_index;
  logic [12:0] rsp_bytes;

  // page release
  logic rel_valid = 0;
  logic rel_ready;
  logic [1:0] rel_port = 0;
  logic [11:0] rel_page = 0;

  // register ring
  logic ring_in_valid = 0;
  logic ring_in_sop = 0;
  logic [31:0] ring_in_data = 0;
  logic ring_out_valid;
  logic ring_out_sop;
  logic [31:0] ring_out_data;

  // read-return bus and test
  logic [127:0] rr_in_data = 0;
  logic [15:0] rr_in_ctl = 0;
  logic [127:0] rr_out_data;
  logic [15:0] rr_out_ctl;
  logic scan_en = 0;
  logic test_mode = 0;
  logic [8:0] scan_in = 0;
  logic [8:0] scan_out;

  cedar_wbm dut (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .rx0_clk(rx_clk[0]),
    .rx0_rst_n(rx_rst_n[0]),
    .mac0_rx_valid(mac_valid[0]),
    .mac0_rx_sof(mac_sof[0]),
    .mac0_rx_eof(mac_eof[0]),
    .mac0_rx_err(mac_err[0]),
    .mac0_rx_data(mac_data[0]),
    .mac0_credit(credit[0]),
    .mac0_xrdy_valid(xrdy_valid[0]),
    .mac0_xrdy_last(xrdy_last[0]),
    .mac0_xrdy_data(xrdy_data[0]),
    .mac0_xrdy_ready(xrdy_ready[0]),
    .rx1_clk(rx_clk[1]),
    .rx1_rst_n(rx_rst_n[1]),
    .mac1_rx_valid(mac_valid[1]),
    .mac1_rx_sof(mac_sof[1]),
    .mac1_rx_eof(mac_eof[1]),
    .mac1_rx_err(mac_err[1]),
    .mac1_rx_data(mac_data[1]),
    .mac1_credit(credit[1]),
    .mac1_xrdy_valid(xrdy_valid[1]),
    .mac1_xrdy_last(xrdy_last[1]),
    .mac1_xrdy_data(xrdy_data[1]),
    .mac1_xrdy_ready(xrdy_ready[1]),
    .rx2_clk(rx_clk[2]),
    .rx2_rst_n(rx_rst_n[2]),
    .mac2_rx_valid(mac_valid[2]),
    .mac2_rx_sof(mac_sof[2]),
    .mac2_rx_eof(mac_eof[2]),
    .mac2_rx_err(mac_err[2]),
    .mac2_rx_data(mac_data[2]),
    .mac2_credit(credit[2]),
    .mac2_xrdy_valid(xrdy_valid[2]),
    .mac2_xrdy_last(xrdy_last[2]),
    .mac2_xrdy_data(xrdy_data[2]),
    .mac2_xrdy_ready(xrdy_ready[2]),
    .rx3_clk(rx_clk[3]),
    .rx3_rst_n(rx_rst_n[3]),
    .mac3_rx_valid(mac_valid[3]),
    .mac3_rx_sof(mac_sof[3]),
    .mac3_rx_eof(mac_eof[3]),
    .mac3_rx_err(mac_err[3]),
    .mac3_rx_data(mac_data[3]),
    .mac3_credit(credit[3]),
    .mac3_xrdy_valid(xrdy_valid[3]),
    .mac3_xrdy_last(xrdy_last[3]),
    .mac3_xrdy_data(xrdy_data[3]),
    .mac3_xrdy_ready(xrdy_ready[3]),
    .bw0_valid(bw_valid[0]),
    .bw0_last(bw_last[0]),
    .bw0_addr(bw_addr[0]),
    .bw0_be(bw_be[0]),
    .bw0_data(bw_data[0]),
    .bw0_ready(bw_ready[0]),
    .bw1_valid(bw_valid[1]),
    .bw1_last(bw_last[1]),
    .bw1_addr(bw_addr[1]),
    .bw1_be(bw_be[1]),
    .bw1_data(bw_data[1]),
    .bw1_ready(bw_ready[1]),
    .bw2_valid(bw_valid[2]),
    .bw2_last(bw_last[2]),
    .bw2_addr(bw_addr[2]),
    .bw2_be(bw_be[2]),
    .bw2_data(bw_data[2]),
    .bw2_ready(bw_ready[2]),
    .bw3_valid(bw_valid[3]),
    .bw3_last(bw_last[3]),
    .bw3_addr(bw_addr[3]),
    .bw3_be(bw_be[3]),
    .bw3_data(bw_data[3]),
    .bw3_ready(bw_ready[3]),
    .cmd_valid(cmd_valid),
    .cmd_ready(cmd_ready),
    .cmd_op(cmd_op),
    .cmd_port(cmd_port),
    .cmd_oxid(cmd_oxid),
    .cmd_sid(cmd_sid),
    .cmd_len(cmd_len),
    .cmd_quota(cmd_quota),
    .cmd_rxid(cmd_rxid),
    .cmd_rsp_valid(rsp_valid),
    .cmd_rsp_ready(rsp_ready),
    .cmd_rsp_port(rsp_port),
    .cmd_rsp_kind(rsp_kind),
    .cmd_rsp_oxid(rsp_oxid),
    .cmd_rsp_rxid(rsp_rxid),
    .cmd_rsp_page(rsp_page),
    .cmd_rsp_index(rsp_index),
    .cmd_rsp_bytes(rsp_bytes),
    .rel_valid(rel_valid),
    .rel_ready(rel_ready),
    .rel_port(rel_port),
    .rel_page(rel_page),
    .ring_in_valid(ring_in_valid),
    .ring_in_sop(ring_in_sop),
    .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_sop(ring_out_sop),
    .ring_out_data(ring_out_data),
    .rr_in_data(rr_in_data),
    .rr_in_ctl(rr_in_ctl),
    .rr_out_data(rr_out_data),
    .rr_out_ctl(rr_out_ctl),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // MAC models, one per port
  wbm_mac_driver #(.PORT(0)) u_mac0 (.clk(rx_clk[0]), .rst_n(rx_rst_n[0]), .core_rst_n(core_rst_n),
    .valid(mac_valid[0]), .sof(mac_sof[0]), .eof(mac_eof[0]), .err(mac_err[0]),
    .data(mac_data[0]), .credit(credit[0]));
  wbm_mac_driver #(.PORT(1)) u_mac1 (.clk(rx_clk[1]), .rst_n(rx_rst_n[1]), .core_rst_n(core_rst_n),
    .valid(mac_valid[1]), .sof(mac_sof[1]), .eof(mac_eof[1]), .err(mac_err[1]),
    .data(mac_data[1]), .credit(credit[1]));
  wbm_mac_driver #(.PORT(2)) u_mac2 (.clk(rx_clk[2]), .rst_n(rx_rst_n[2]), .core_rst_n(core_rst_n),
    .valid(mac_valid[2]), .sof(mac_sof[2]), .eof(mac_eof[2]), .err(mac_err[2]),
    .data(mac_data[2]), .credit(credit[2]));
  wbm_mac_driver #(.PORT(3)) u_mac3 (.clk(rx_clk[3]), .rst_n(rx_rst_n[3]), .core_rst_n(core_rst_n),
    .valid(mac_valid[3]), .sof(mac_sof[3]), .eof(mac_eof[3]), .err(mac_err[3]),
    .data(mac_data[3]), .credit(credit[3]));

  `include "wbm_tb_checks.svh"
  `include "wbm_tb_stimulus.svh"
  `include "wbm_tb_resets.svh"
  `include "wbm_tb_directed.svh"
  `include "wbm_tb_tests.svh"
  `include "wbm_tb_stalls.svh"
  `include "wbm_tb_windows.svh"

  // ------------------------------------------------------------------
  // run control

  // rx clocks start at different phases so that their edges drift across core_clk
  initial begin
    for (int p = 0; p < PORTS; p++) begin
      rx_clk[p] = 0;
      rx_rst_n[p] = 1;
      xrdy_ready[p] = 0;
      bw_ready[p] = 0;
    end
    core_period = 9.524;
    rx_period = 9.412;
    ring_period = 40.0;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("period_ns=%f", core_period))
      core_period = 9.524;
    rng_seed(seed);
    $timeformat(-9, 1, " ns", 12);
    model = new();
    model.verbose = $test$plusargs("verbose");
    $display("BENCH test %s seed %0d core period %0.3f ns", test_name, seed, core_period);

    fork
      forever #(core_period / 2.0) core_clk = ~core_clk;
      forever #(ring_period / 2.0) ring_clk = ~ring_clk;
      begin
        #1.3;
        forever #(rx_period / 2.0) rx_clk[0] = ~rx_clk[0];
      end
      begin
        #3.7;
        forever #(rx_period / 2.0) rx_clk[1] = ~rx_clk[1];
      end
      begin
        #6.1;
        forever #(rx_period / 2.0) rx_clk[2] = ~rx_clk[2];
      end
      begin
        #8.2;
        forever #(rx_period / 2.0) rx_clk[3] = ~rx_clk[3];
      end
    join_none

    // watchdog in simulated time
    limit_us = test_limit_us(test_name);
    fork
      begin
        #(limit_us * 1000.0);
        model.fail($sformatf("watchdog: test %s still running after %0.0f us", test_name,
                             limit_us));
        finish_run();
      end
    join_none

    power_on_reset();
    run_test(test_name);
    finish_run();
  end

endmodule
