// Flush properties of the landing pipeline

module flush_miter_landing
  import wbm_pkg::*;
(
  input  logic                       core_clk,
  input  logic                       rx_clk,
  input  logic                       core_rst_n,
  input  logic                       rx_rst_n,
  input  logic                       scan_en,
  input  logic                       mac_rx_valid,
  input  logic                       mac_rx_sof,
  input  logic                       mac_rx_eof,
  input  logic                       mac_rx_err,
  input  logic [31:0]                mac_rx_data,
  input  logic                       bw_ready,
  input  logic [EXCHANGES-1:0]       xch_active,
  input  logic [EXCHANGES*24-1:0]    xch_sid,
  input  logic [EXCHANGES*16-1:0]    xch_oxid,
  input  logic [EXCHANGES*12-1:0]    xch_burst_start,
  input  logic [EXCHANGES*24-1:0]    xch_burst_end,
  input  logic [3:0]                 buf_base,
  input  logic [15:0]                pm_rd_data,
  input  logic [63:0]                store_read_data
);

  // reset synchronizers of the partition, in functional mode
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

  // landing pipeline with the frame store cut out and three nets brought out
  logic accept;
  logic flush;
  logic context_free;

  flush_landing u_landing (
    .rx_clk(rx_clk), .rx_rst_n(rx_reset_n), .core_clk(core_clk), .core_rst_n(core_reset_n), .scan_en(scan_en),
    .mac_rx_valid(mac_rx_valid), .mac_rx_sof(mac_rx_sof), .mac_rx_eof(mac_rx_eof), .mac_rx_err(mac_rx_err),
    .mac_rx_data(mac_rx_data), .mac_credit(),
    .bw_valid(), .bw_last(), .bw_addr(), .bw_be(), .bw_data(), .bw_ready(bw_ready),
    .xch_active(xch_active), .xch_sid(xch_sid), .xch_oxid(xch_oxid), .xch_burst_start(xch_burst_start),
    .xch_burst_end(xch_burst_end), .buf_base(buf_base),
    .pm_rd_en(), .pm_rd_addr(), .pm_rd_data(pm_rd_data),
    .land_done(), .land_rxid(), .land_ro(), .land_len(),
    .drop_valid(), .drop_reason(), .xlat_done(), .slots_waiting(), .busy_valid(), .busy_rxid(),
    .infl_valid(), .infl_page(), .no_credit_count(), .closed_drop_count(),
    .frame_read_data(store_read_data),
    .accept(accept), .flush(flush), .context_free(context_free)
  );

  // flush and reset history in core_clk cycles
  logic flush_1;
  logic flush_2;
  logic reset_1;
  logic reset_2;
  logic accepted;

  always_ff @(posedge core_clk) begin
    flush_1 <= flush;
    flush_2 <= flush_1;
    reset_1 <= !core_reset_n;
    reset_2 <= reset_1;
    accepted <= accepted || accept;
  end

  // what the write path may rely on
  always_comb begin
    assert (!(accept && flush));
    assert (!(accept && !context_free));
    assert (!(!flush_2 && flush_1 && !flush));
    assert (!((!core_reset_n || reset_1 || reset_2) && !flush));
  end

  // show that frames are accepted and that a flush can start after one
  always_comb begin
    cover (accept);
    cover (accepted && !flush_1 && flush);
  end

  // clock relation
  flush_miter_clocks u_clocks (
    .core_clk(core_clk),
    .rx_clk(rx_clk)
  );

endmodule
