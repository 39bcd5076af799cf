// Four-state reset check

`timescale 1ns / 1ps

module xcheck_tb;

  localparam real CORE_HALF = 4.762;
  localparam real RX_HALF = 4.706;
  localparam real RING_HALF = 20.0;
  localparam int SETTLE_CYCLES = 4;
  localparam int HOLD_CYCLES = 10;
  localparam int WINDOW_CYCLES = 700;
  localparam int OUTPUTS = 30;

  // Domains: core, rx0 to rx3, ring
  localparam int DOMAINS = 6;
  localparam int CORE = 0;
  localparam int RING = 5;

  // Clocks and resets
  logic core_clk = 1'b0;
  logic rx0_clk = 1'b0;
  logic rx1_clk = 1'b0;
  logic rx2_clk = 1'b0;
  logic rx3_clk = 1'b0;
  logic ring_clk = 1'b0;
  logic core_rst_n = 1'b1;
  logic rx0_rst_n = 1'b1;
  logic rx1_rst_n = 1'b1;
  logic rx2_rst_n = 1'b1;
  logic rx3_rst_n = 1'b1;
  logic ring_rst_n = 1'b1;

  // MAC ports
  logic mac0_rx_valid = 1'b0;
  logic mac0_rx_sof = 1'b0;
  logic mac0_rx_eof = 1'b0;
  logic mac0_rx_err = 1'b0;
  logic [31:0] mac0_rx_data = '0;
  logic mac0_credit;
  logic mac0_xrdy_valid;
  logic mac0_xrdy_last;
  logic [31:0] mac0_xrdy_data;
  logic mac0_xrdy_ready = 1'b0;
  logic mac1_rx_valid = 1'b0;
  logic mac1_rx_sof = 1'b0;
  logic mac1_rx_eof = 1'b0;
  logic mac1_rx_err = 1'b0;
  logic [31:0] mac1_rx_data = '0;
  logic mac1_credit;
  logic mac1_xrdy_valid;
  logic mac1_xrdy_last;
  logic [31:0] mac1_xrdy_data;
  logic mac1_xrdy_ready = 1'b0;
  logic mac2_rx_valid = 1'b0;
  logic mac2_rx_sof = 1'b0;
  logic mac2_rx_eof = 1'b0;
  logic mac2_rx_err = 1'b0;
  logic [31:0] mac2_rx_data = '0;
  logic mac2_credit;
  logic mac2_xrdy_valid;
  logic mac2_xrdy_last;
  logic [31:0] mac2_xrdy_data;
  logic mac2_xrdy_ready = 1'b0;
  logic mac3_rx_valid = 1'b0;
  logic mac3_rx_sof = 1'b0;
  logic mac3_rx_eof = 1'b0;
  logic mac3_rx_err = 1'b0;
  logic [31:0] mac3_rx_data = '0;
  logic mac3_credit;
  logic mac3_xrdy_valid;
  logic mac3_xrdy_last;
  logic [31:0] mac3_xrdy_data;
  logic mac3_xrdy_ready = 1'b0;

  // Buffer write ports
  logic bw0_valid;
  logic bw0_last;
  logic [24:0] bw0_addr;
  logic [7:0] bw0_be;
  logic [63:0] bw0_data;
  logic bw0_ready = 1'b0;
  logic bw1_valid;
  logic bw1_last;
  logic [24:0] bw1_addr;
  logic [7:0] bw1_be;
  logic [63:0] bw1_data;
  logic bw1_ready = 1'b0;
  logic bw2_valid;
  logic bw2_last;
  logic [24:0] bw2_addr;
  logic [7:0] bw2_be;
  logic [63:0] bw2_data;
  logic bw2_ready = 1'b0;
  logic bw3_valid;
  logic bw3_last;
  logic [24:0] bw3_addr;
  logic [7:0] bw3_be;
  logic [63:0] bw3_data;
  logic bw3_ready = 1'b0;

  // Commands, reports and releases
  logic cmd_valid = 1'b0;
  logic cmd_ready;
  logic [1:0] cmd_op = '0;
  logic [1:0] cmd_port = '0;
  logic [15:0] cmd_oxid = '0;
  logic [23:0] cmd_sid = '0;
  logic [23:0] cmd_len = '0;
  logic [3:0] cmd_quota = '0;
  logic [5:0] cmd_rxid = '0;
  logic cmd_rsp_valid;
  logic cmd_rsp_ready = 1'b0;
  logic [1:0] cmd_rsp_port;
  logic [2:0] cmd_rsp_kind;
  logic [15:0] cmd_rsp_oxid;
  logic [5:0] cmd_rsp_rxid;
  logic [11:0] cmd_rsp_page;
  logic [11:0] cmd_rsp_index;
  logic [12:0] cmd_rsp_bytes;
  logic rel_valid = 1'b0;
  logic rel_ready;
  logic [1:0] rel_port = '0;
  logic [11:0] rel_page = '0;

  // Ring, read-return bus and test
  logic ring_in_valid = 1'b0;
  logic ring_in_sop = 1'b0;
  logic [31:0] ring_in_data = '0;
  logic ring_out_valid;
  logic ring_out_sop;
  logic [31:0] ring_out_data;
  logic [127:0] rr_in_data = '0;
  logic [15:0] rr_in_ctl = '0;
  logic [127:0] rr_out_data;
  logic [15:0] rr_out_ctl;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [8:0] scan_in = '0;
  logic [8:0] scan_out;

  cedar_wbm dut (.*);

  // Run the clocks
  always #CORE_HALF core_clk = !core_clk;
  always #RX_HALF rx0_clk = !rx0_clk;
  always #RX_HALF rx1_clk = !rx1_clk;
  always #RX_HALF rx2_clk = !rx2_clk;
  always #RX_HALF rx3_clk = !rx3_clk;
  always #RING_HALF ring_clk = !ring_clk;

  // Outputs sampled in each phase, and the first time each was unknown
  string phase = "";
  bit checking [DOMAINS];
  int samples [string];
  realtime first_unknown [string];

  function automatic void note(string name, logic [15:0] value, int width = 1);
    string text = "";
    if (!samples.exists(name)) begin
      samples[name] = 0;
    end
    samples[name]++;
    if ($isunknown(value) && !first_unknown.exists(name)) begin
      first_unknown[name] = $realtime;
      for (int bit_index = width - 1; bit_index >= 0; bit_index--) begin
        text = {text, $sformatf("%b", value[bit_index])};
      end
      $display("xcheck: %s is %s at %0.3f ns (%s)", name, text, $realtime, phase);
    end
  endfunction

  // Sample the core outputs
  logic [3:0] xrdy_valid;
  logic [3:0] xrdy_last;
  logic [3:0] write_valid;
  logic [3:0] write_last;
  logic [7:0] write_be [4];
  assign xrdy_valid = {mac3_xrdy_valid, mac2_xrdy_valid, mac1_xrdy_valid, mac0_xrdy_valid};
  assign xrdy_last = {mac3_xrdy_last, mac2_xrdy_last, mac1_xrdy_last, mac0_xrdy_last};
  assign write_valid = {bw3_valid, bw2_valid, bw1_valid, bw0_valid};
  assign write_last = {bw3_last, bw2_last, bw1_last, bw0_last};
  assign write_be = '{bw0_be, bw1_be, bw2_be, bw3_be};

  always @(negedge core_clk) begin
    if (checking[CORE]) begin
      note("cmd_ready", cmd_ready);
      note("cmd_rsp_valid", cmd_rsp_valid);
      note("rel_ready", rel_ready);
      note("rr_out_ctl", rr_out_ctl, 16);
      for (int port = 0; port < 4; port++) begin
        note($sformatf("mac%0d_xrdy_valid", port), xrdy_valid[port]);
        note($sformatf("mac%0d_xrdy_last", port), xrdy_last[port]);
        note($sformatf("bw%0d_valid", port), write_valid[port]);
        note($sformatf("bw%0d_last", port), write_last[port]);
        note($sformatf("bw%0d_be", port), write_be[port], 8);
      end
    end
  end

  // Sample the credits, each on its own clock
  logic [3:0] rx_clocks;
  logic [3:0] credits;
  assign rx_clocks = {rx3_clk, rx2_clk, rx1_clk, rx0_clk};
  assign credits = {mac3_credit, mac2_credit, mac1_credit, mac0_credit};

  for (genvar port = 0; port < 4; port++) begin : g_credit
    always @(negedge rx_clocks[port]) begin
      if (checking[1 + port]) begin
        note($sformatf("mac%0d_credit", port), credits[port]);
      end
    end
  end

  // Sample the ring outputs
  always @(negedge ring_clk) begin
    if (checking[RING]) begin
      note("ring_out_valid", ring_out_valid);
      note("ring_out_sop", ring_out_sop);
    end
  end

  // Drive one domain's reset
  function automatic void drive_reset(int domain, logic level);
    case (domain)
      0: core_rst_n = level;
      1: rx0_rst_n = level;
      2: rx1_rst_n = level;
      3: rx2_rst_n = level;
      4: rx3_rst_n = level;
      default: ring_rst_n = level;
    endcase
  endfunction

  function automatic realtime period(int domain);
    if (domain == CORE) begin
      return 2 * CORE_HALF;
    end
    if (domain == RING) begin
      return 2 * RING_HALF;
    end
    return 2 * RX_HALF;
  endfunction

  int passed = 0;
  int failed = 0;

  // Count the phase's results: every output sampled and never unknown
  task automatic close_phase();
    int known = 0;
    if (samples.num() != OUTPUTS) begin
      $display("FAIL %s: %0d of %0d control outputs were sampled", phase, samples.num(), OUTPUTS);
      failed += OUTPUTS - samples.num();
    end
    foreach (samples[name]) begin
      if (first_unknown.exists(name)) begin
        $display("FAIL %s: %s unknown from %0.3f ns", phase, name, first_unknown[name]);
        failed++;
      end else begin
        known++;
        passed++;
      end
    end
    if (known == OUTPUTS) begin
      $display("PASS %s: %0d control outputs known", phase, known);
    end
    samples.delete();
    first_unknown.delete();
  endtask

  // Start the check of each domain a few of its cycles after its reset ends
  task automatic start_checks(int domain);
    fork
      begin
        #(SETTLE_CYCLES * period(domain));
        checking[domain] = 1'b1;
      end
    join_none
  endtask

  initial begin
    // Assert every reset from an unknown start
    phase = "every reset";
    #1;
    $display("xcheck: asserting every reset");
    for (int domain = 0; domain < DOMAINS; domain++) begin
      drive_reset(domain, 1'b0);
    end
    #(HOLD_CYCLES * period(RING));
    for (int domain = 0; domain < DOMAINS; domain++) begin
      drive_reset(domain, 1'b1);
      start_checks(domain);
    end
    $display("xcheck: released every reset at %0.3f ns", $realtime);
    #(WINDOW_CYCLES * period(CORE));
    close_phase();

    // Reset each domain alone, with the others running and checked throughout
    for (int domain = 0; domain < DOMAINS; domain++) begin
      phase = domain == CORE ? "core_rst_n alone" : domain == RING ? "ring_rst_n alone" :
              $sformatf("rx%0d_rst_n alone", domain - 1);
      $display("xcheck: %s", phase);
      drive_reset(domain, 1'b0);
      #(HOLD_CYCLES * period(domain));
      drive_reset(domain, 1'b1);
      #(WINDOW_CYCLES * period(CORE));
      close_phase();
    end

    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
