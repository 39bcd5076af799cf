// Per-exchange state registers

module wbm_exchange_table
  import wbm_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst_n,
  input  logic                              scan_en,

  // identity, written at command intake
  input  logic                              identity_write,
  input  logic [XID_W-1:0]                  identity_rxid,
  input  logic [23:0]                       identity_sid,
  input  logic [15:0]                       identity_oxid,

  // burst range from the exchange control
  input  logic                              range_write,
  input  logic [XID_W-1:0]                  range_rxid,
  input  logic [11:0]                       range_start,
  input  logic [23:0]                       range_end,

  // burst range closed by the tally when the burst has landed
  input  logic                              complete,
  input  logic [XID_W-1:0]                  complete_rxid,
  input  logic [11:0]                       complete_next_start,

  // exchange state changes from the exchange control
  input  logic [XID_W-1:0]                  state_rxid,
  input  logic                              to_pending,
  input  logic                              to_burst,
  input  logic                              to_empty,
  input  logic                              to_free,

  // request taken from the pending queue
  input  logic                              request_taken,
  input  logic [XID_W-1:0]                  request_rxid,

  // activity flags
  input  logic                              activate,
  input  logic                              abort,
  input  logic                              release_index,
  input  logic [XID_W-1:0]                  flag_rxid,

  // abort wait on slots that were complete at the abort
  input  logic [2:0]                        slots_waiting,
  input  logic                              xlat_done,

  // exchange registers for the landing pipeline
  output logic [EXCHANGES-1:0]              xch_active,
  output logic [EXCHANGES-1:0][23:0]        xch_sid,
  output logic [EXCHANGES-1:0][15:0]        xch_oxid,
  output logic [EXCHANGES-1:0][11:0]        xch_burst_start,
  output logic [EXCHANGES-1:0][23:0]        xch_burst_end,

  // state for the control units
  output logic [EXCHANGES-1:0]              in_use,
  output logic [EXCHANGES-1:0]              pending,
  output logic [EXCHANGES-1:0]              holds_pages,
  output logic [EXCHANGES-1:0]              aborting,
  output logic [EXCHANGES-1:0]              counting,
  output logic [EXCHANGES-1:0]              complete_ready,
  output logic [EXCHANGES-1:0]              abort_ready
);

  // exchange states
  localparam logic [2:0] XCH_FREE = 3'd0;
  localparam logic [2:0] XCH_PENDING = 3'd1;
  localparam logic [2:0] XCH_REQUEST = 3'd2;
  localparam logic [2:0] XCH_BURST = 3'd3;
  localparam logic [2:0] XCH_COMPLETE = 3'd4;
  localparam logic [2:0] XCH_EMPTY = 3'd5;

  logic [EXCHANGES-1:0][2:0] state;
  logic [EXCHANGES-1:0][2:0] abort_wait;
  logic [2:0]                state_value;
  logic                      state_write;
  logic [11:0]               burst_start_data;
  logic [23:0]               burst_end_data;
  logic [XID_W-1:0]          burst_rxid;
  logic                      burst_write;

  // encode the state change
  assign state_write = to_pending || to_burst || to_empty || to_free;

  always_comb begin
    if (to_pending) begin
      state_value = XCH_PENDING;
    end else if (to_burst) begin
      state_value = XCH_BURST;
    end else if (to_empty) begin
      state_value = XCH_EMPTY;
    end else begin
      state_value = XCH_FREE;
    end
  end

  // The tally and the exchange control take turns on the context memory and
  // write the range only in their own memory cycles, so they never collide.
  // A burst that has landed gets the empty range [end, end).
  assign burst_write = complete || range_write;
  assign burst_rxid = complete ? complete_rxid : range_rxid;
  assign burst_start_data = complete ? complete_next_start : range_start;
  assign burst_end_data = complete ? {complete_next_start, 12'd0} : range_end;

  for (genvar i = 0; i < EXCHANGES; i++) begin : g_exchange
    logic identity_clock;
    logic range_clock;
    logic identity_enable;
    logic range_enable;

    assign identity_enable = identity_write && identity_rxid == XID_W'(i);
    assign range_enable = burst_write && burst_rxid == XID_W'(i);

    // gate the wide groups, written only a few times per burst
    wbm_clock_gate u_identity_gate (
      .clk(clk),
      .enable(identity_enable),
      .test_enable(scan_en),
      .gated_clk(identity_clock)
    );

    wbm_clock_gate u_range_gate (
      .clk(clk),
      .enable(range_enable),
      .test_enable(scan_en),
      .gated_clk(range_clock)
    );

    always_ff @(posedge identity_clock or negedge rst_n) begin
      if (!rst_n) begin
        xch_sid[i] <= '0;
        xch_oxid[i] <= '0;
      end else begin
        xch_sid[i] <= identity_sid;
        xch_oxid[i] <= identity_oxid;
      end
    end

    always_ff @(posedge range_clock or negedge rst_n) begin
      if (!rst_n) begin
        xch_burst_start[i] <= '0;
        xch_burst_end[i] <= '0;
      end else begin
        xch_burst_start[i] <= burst_start_data;
        xch_burst_end[i] <= burst_end_data;
      end
    end

    // exchange state
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        state[i] <= XCH_FREE;
      end else if (state_write && state_rxid == XID_W'(i)) begin
        state[i] <= state_value;
      end else if (complete && complete_rxid == XID_W'(i)) begin
        state[i] <= XCH_COMPLETE;
      end else if (request_taken && request_rxid == XID_W'(i)) begin
        state[i] <= XCH_REQUEST;
      end
    end

    // active and aborting flags
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        xch_active[i] <= 1'b0;
        aborting[i] <= 1'b0;
      end else if (flag_rxid == XID_W'(i)) begin
        if (activate) begin
          xch_active[i] <= 1'b1;
          aborting[i] <= 1'b0;
        end else if (abort) begin
          xch_active[i] <= 1'b0;
          aborting[i] <= 1'b1;
        end else if (release_index) begin
          xch_active[i] <= 1'b0;
          aborting[i] <= 1'b0;
        end
      end
    end

    // Count down the slots that were complete at the abort. The wait also
    // ends when no slot is waiting, because slots are translated in order.
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        abort_wait[i] <= '0;
      end else if (abort && flag_rxid == XID_W'(i)) begin
        abort_wait[i] <= slots_waiting;
      end else if (slots_waiting == 3'd0) begin
        abort_wait[i] <= '0;
      end else if (xlat_done && abort_wait[i] != 3'd0) begin
        abort_wait[i] <= abort_wait[i] - 3'd1;
      end
    end

    // decoded state for the control units
    assign in_use[i] = state[i] != XCH_FREE;
    assign pending[i] = state[i] == XCH_PENDING;
    assign holds_pages[i] = state[i] == XCH_BURST || state[i] == XCH_COMPLETE;
    assign counting[i] = state[i] == XCH_BURST && !aborting[i];
    assign complete_ready[i] = state[i] == XCH_COMPLETE && !aborting[i];
    assign abort_ready[i] = aborting[i] && abort_wait[i] == 3'd0 &&
                            (state[i] == XCH_EMPTY || state[i] == XCH_BURST || state[i] == XCH_COMPLETE);
  end

endmodule
