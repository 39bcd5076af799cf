// Receive side as the core side reads it

module wbm_rx_side_observed
  import wbm_pkg::*;
(
  input  logic                          rx_clk,
  input  logic                          rx_rst_n,
  input  logic                          scan_en,
  input  logic                          mac_rx_valid,
  input  logic                          mac_rx_sof,
  input  logic                          mac_rx_eof,
  input  logic                          mac_rx_err,
  input  logic [31:0]                   mac_rx_data,
  output logic                          mac_credit,
  output logic [1:0]                    store_write_enable,
  output logic [9:0]                    store_write_address,
  output logic [31:0]                   store_write_data,
  output logic [2:0]                    write_gray,
  input  logic [2:0]                    free_gray,
  output logic                          rx_request,
  output logic                          rx_acknowledge,
  input  logic                          core_request,
  input  logic                          core_acknowledge,
  output logic [SLOTS-1:0][23:0]        slot_sid,
  output logic [SLOTS-1:0][15:0]        slot_oxid,
  output logic [SLOTS-1:0][XID_W-1:0]   slot_rxid,
  output logic [SLOTS-1:0]              slot_rxid_ok,
  output logic [SLOTS-1:0][23:0]        slot_ro,
  output logic [SLOTS-1:0]              slot_ro_high,
  output logic [SLOTS-1:0][11:0]        slot_len,
  output logic [SLOTS-1:0]              slot_bad_frame,
  output logic [SLOTS-1:0]              slot_oversize,
  output logic [15:0]                   no_credit_gray,
  output logic [15:0]                   closed_drop_gray
);

  logic [SLOTS-1:0][23:0]      unit_sid;
  logic [SLOTS-1:0][15:0]      unit_oxid;
  logic [SLOTS-1:0][XID_W-1:0] unit_rxid;
  logic [SLOTS-1:0]            unit_rxid_ok;
  logic [SLOTS-1:0][23:0]      unit_ro;
  logic [SLOTS-1:0]            unit_ro_high;

  wbm_rx_side u_unit (
    .rx_clk(rx_clk),
    .rx_rst_n(rx_rst_n),
    .scan_en(scan_en),
    .mac_rx_valid(mac_rx_valid),
    .mac_rx_sof(mac_rx_sof),
    .mac_rx_eof(mac_rx_eof),
    .mac_rx_err(mac_rx_err),
    .mac_rx_data(mac_rx_data),
    .mac_credit(mac_credit),
    .store_write_enable(store_write_enable),
    .store_write_address(store_write_address),
    .store_write_data(store_write_data),
    .write_gray(write_gray),
    .free_gray(free_gray),
    .rx_request(rx_request),
    .rx_acknowledge(rx_acknowledge),
    .core_request(core_request),
    .core_acknowledge(core_acknowledge),
    .slot_sid(unit_sid),
    .slot_oxid(unit_oxid),
    .slot_rxid(unit_rxid),
    .slot_rxid_ok(unit_rxid_ok),
    .slot_ro(unit_ro),
    .slot_ro_high(unit_ro_high),
    .slot_len(slot_len),
    .slot_bad_frame(slot_bad_frame),
    .slot_oversize(slot_oversize),
    .no_credit_gray(no_credit_gray),
    .closed_drop_gray(closed_drop_gray)
  );

  // Compare a slot's header fields while it holds a complete frame with a
  // good CRC and a full header. Only such a slot is read for its fields: the
  // core side reads a slot after write_gray has passed it, and drops a bad
  // frame on its first check, using the fields of a bad frame only for a page
  // map read whose data is dropped with the frame.
  logic [SLOTS-1:0] holds_good;

  for (genvar s = 0; s < SLOTS; s++) begin : g_slot
    logic this_slot;

    assign this_slot = u_unit.write_bin[1:0] == 2'(s);

    // A receive reset keeps the fields and the flag, because the core side
    // can still take a slot until it sees the reset.
    always_ff @(posedge rx_clk) begin
      if (u_unit.complete && this_slot) begin
        holds_good[s] <= !u_unit.complete_bad;
      end else if (u_unit.start_holding && this_slot) begin
        holds_good[s] <= 1'b0;
      end
    end

    assign slot_sid[s] = holds_good[s] ? unit_sid[s] : '0;
    assign slot_oxid[s] = holds_good[s] ? unit_oxid[s] : '0;
    assign slot_rxid[s] = holds_good[s] ? unit_rxid[s] : '0;
    assign slot_rxid_ok[s] = holds_good[s] && unit_rxid_ok[s];
    assign slot_ro[s] = holds_good[s] ? unit_ro[s] : '0;
    assign slot_ro_high[s] = holds_good[s] && unit_ro_high[s];
  end

endmodule
