// Replay of mutant 107 beside the original landing pipeline

`timescale 1ns/1ps

module flush_miter_replay;
  import wbm_pkg::*;

  // clocks at the specification's frequencies
  logic core_clk = 1'b0;
  logic rx_clk = 1'b0;

  always #4.762 core_clk = !core_clk;
  always #4.706 rx_clk = !rx_clk;

  // resets through the partition's synchronizers
  logic core_rst_n = 1'b0;
  logic rx_rst_n = 1'b0;
  logic core_reset_n;
  logic rx_reset_n;

  wbm_reset_sync u_core_reset_sync (
    .clk(core_clk),
    .rst_n_in(core_rst_n),
    .test_mode(1'b0),
    .rst_n_out(core_reset_n)
  );

  wbm_reset_sync u_rx_reset_sync (
    .clk(rx_clk),
    .rst_n_in(rx_rst_n),
    .test_mode(1'b0),
    .rst_n_out(rx_reset_n)
  );

  // one open exchange, index 0, with page 5 in every page map entry
  logic                       mac_valid = 1'b0;
  logic                       mac_sof = 1'b0;
  logic                       mac_eof = 1'b0;
  logic [31:0]                mac_data = '0;
  logic                       bw_ready = 1'b0;
  logic [EXCHANGES-1:0]       xch_active;
  logic [EXCHANGES-1:0][23:0] xch_sid;
  logic [EXCHANGES-1:0][15:0] xch_oxid;
  logic [EXCHANGES-1:0][11:0] xch_burst_start;
  logic [EXCHANGES-1:0][23:0] xch_burst_end;

  initial begin
    xch_active = '0;
    xch_active[0] = 1'b1;
    xch_sid = '0;
    xch_sid[0] = 24'h010203;
    xch_oxid = '0;
    xch_oxid[0] = 16'h0a0b;
    xch_burst_start = '0;
    xch_burst_end = '0;
    xch_burst_end[0] = 24'h00ffff;
  end

  // buffer write port of each copy
  typedef struct packed {
    logic        valid;
    logic        last;
    logic [24:0] addr;
    logic [7:0]  be;
    logic [63:0] data;
  } write_port_t;

  write_port_t gold;
  write_port_t mutant;

  wbm_landing u_gold (
    .rx_clk(rx_clk), .rx_rst_n(rx_reset_n), .core_clk(core_clk), .core_rst_n(core_reset_n), .scan_en(1'b0),
    .mac_rx_valid(mac_valid), .mac_rx_sof(mac_sof), .mac_rx_eof(mac_eof), .mac_rx_err(1'b0),
    .mac_rx_data(mac_data), .mac_credit(),
    .bw_valid(gold.valid), .bw_last(gold.last), .bw_addr(gold.addr), .bw_be(gold.be), .bw_data(gold.data),
    .bw_ready(bw_ready),
    .xch_active(xch_active), .xch_sid(xch_sid), .xch_oxid(xch_oxid), .xch_burst_start(xch_burst_start),
    .xch_burst_end(xch_burst_end), .buf_base(4'd0), .pm_rd_en(), .pm_rd_addr(), .pm_rd_data(16'h0005),
    .land_done(), .land_rxid(), .land_ro(), .land_len(), .drop_valid(), .drop_reason(), .xlat_done(),
    .slots_waiting(), .busy_valid(), .busy_rxid(), .infl_valid(), .infl_page(),
    .no_credit_count(), .closed_drop_count()
  );

  wbm_landing_mutant u_mutant (
    .rx_clk(rx_clk), .rx_rst_n(rx_reset_n), .core_clk(core_clk), .core_rst_n(core_reset_n), .scan_en(1'b0),
    .mac_rx_valid(mac_valid), .mac_rx_sof(mac_sof), .mac_rx_eof(mac_eof), .mac_rx_err(1'b0),
    .mac_rx_data(mac_data), .mac_credit(),
    .bw_valid(mutant.valid), .bw_last(mutant.last), .bw_addr(mutant.addr), .bw_be(mutant.be),
    .bw_data(mutant.data), .bw_ready(bw_ready),
    .xch_active(xch_active), .xch_sid(xch_sid), .xch_oxid(xch_oxid), .xch_burst_start(xch_burst_start),
    .xch_burst_end(xch_burst_end), .buf_base(4'd0), .pm_rd_en(), .pm_rd_addr(), .pm_rd_data(16'h0005),
    .land_done(), .land_rxid(), .land_ro(), .land_len(), .drop_valid(), .drop_reason(), .xlat_done(),
    .slots_waiting(), .busy_valid(), .busy_rxid(), .infl_valid(), .infl_page(),
    .no_credit_count(), .closed_drop_count()
  );

  // Send a frame for exchange 0, one word on each rx_clk edge
  task automatic send(input logic [31:0] offset, input int payload_words, input logic [7:0] tag);
    logic [31:0] words[$];
    words.push_back(32'h0100_0000);
    words.push_back(32'h0001_0203);
    words.push_back(32'h0800_0000);
    words.push_back(32'h0000_0000);
    words.push_back(32'h0a0b_0000);
    words.push_back(offset);
    for (int w = 0; w < payload_words; w++) begin
      words.push_back({tag, 8'(4 * w + 1), 8'(4 * w + 2), 8'(4 * w + 3)});
    end
    for (int i = 0; i < words.size(); i++) begin
      @(posedge rx_clk);
      mac_valid <= 1'b1;
      mac_sof <= (i == 0);
      mac_eof <= (i == words.size() - 1);
      mac_data <= words[i];
    end
    @(posedge rx_clk);
    mac_valid <= 1'b0;
    mac_sof <= 1'b0;
    mac_eof <= 1'b0;
  endtask

  // compare the write ports in every cycle
  int idle_differences = 0;
  int valid_differences = 0;
  int beats = 0;

  always @(posedge core_clk) begin
    if (gold != mutant) begin
      if (gold.valid || mutant.valid) begin
        valid_differences++;
      end else begin
        idle_differences++;
      end
      $display("replay: %0t ps: bw_valid %0d/%0d bw_be %h/%h bw_data %h (original) %h (mutant)",
               $time, gold.valid, mutant.valid, gold.be, mutant.be, gold.data, mutant.data);
    end
    if (gold.valid && bw_ready) begin
      beats++;
    end
  end

  // land A, hold it while B is read behind it, flush B, then land C
  initial begin
    repeat (5) @(posedge core_clk);
    core_rst_n = 1'b1;
    rx_rst_n = 1'b1;
    repeat (80) @(posedge core_clk);

    $display("replay: frame A, one beat, held in the output register");
    send(32'h0000_0000, 2, 8'ha1);
    wait (gold.valid);
    $display("replay: frame B, offset 3, read behind A");
    send(32'h0000_0103, 6, 8'hb1);
    repeat (40) @(posedge core_clk);

    $display("replay: receive reset; A is taken during the flush and B is dropped");
    rx_rst_n = 1'b0;
    repeat (8) @(posedge core_clk);
    bw_ready = 1'b1;
    repeat (20) @(posedge rx_clk);
    rx_rst_n = 1'b1;
    repeat (100) @(posedge core_clk);

    $display("replay: frame C, offset 5");
    send(32'h0000_0205, 6, 8'hc1);
    repeat (60) @(posedge core_clk);

    $display("REPLAY %0d beats taken, %0d idle cycles differ, %0d cycles with a beat differ",
             beats, idle_differences, valid_differences);
    $finish;
  end

endmodule
