// XFER_RDY frame builder

module wbm_xrdy_builder
  import wbm_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,

  // one burst at a time
  input  logic              start,
  output logic              idle,
  input  logic [23:0]       sid,
  input  logic [15:0]       oxid,
  input  logic [XID_W-1:0]  rxid,
  input  logic [23:0]       offset,
  input  logic [15:0]       length,
  input  logic [23:0]       port_id,

  // partition pins
  output logic              mac_xrdy_valid,
  output logic              mac_xrdy_last,
  output logic [31:0]       mac_xrdy_data,
  input  logic              mac_xrdy_ready
);

  logic              busy;
  logic [3:0]        word;
  logic [23:0]       frame_sid;
  logic [15:0]       frame_oxid;
  logic [XID_W-1:0]  frame_rxid;
  logic [23:0]       frame_offset;
  logic [15:0]       frame_length;
  logic [31:0]       word_data;
  logic              word_last;
  logic              word_ready;

  // Idle only once the MAC has taken the last word, so that an abort waits
  // for the whole XFER_RDY
  assign idle = !busy && !mac_xrdy_valid;

  // hold the burst and step through its nine words
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
      word <= '0;
      frame_sid <= '0;
      frame_oxid <= '0;
      frame_rxid <= '0;
      frame_offset <= '0;
      frame_length <= '0;
    end else if (!busy) begin
      if (start) begin
        busy <= 1'b1;
        word <= '0;
        frame_sid <= sid;
        frame_oxid <= oxid;
        frame_rxid <= rxid;
        frame_offset <= offset;
        frame_length <= length;
      end
    end else if (word_ready) begin
      word <= word + 4'd1;
      if (word_last) begin
        busy <= 1'b0;
      end
    end
  end

  // frame words
  always_comb begin
    case (word)
      4'd0: word_data = {8'h05, frame_sid};
      4'd1: word_data = {8'h00, port_id};
      4'd2: word_data = {8'h08, 24'h890000};
      4'd3: word_data = {2'b00, frame_rxid, 24'h000000};
      4'd4: word_data = {frame_oxid, 10'd0, frame_rxid};
      4'd6: word_data = {8'd0, frame_offset};
      4'd7: word_data = {16'd0, frame_length};
      default: word_data = 32'd0;
    endcase
  end

  assign word_last = word == 4'd8;

  wbm_skid_buffer #(
    .WIDTH(33)
  ) u_output (
    .clk(clk),
    .rst_n(rst_n),
    .in_valid(busy),
    .in_ready(word_ready),
    .in_data({word_last, word_data}),
    .out_valid(mac_xrdy_valid),
    .out_data({mac_xrdy_last, mac_xrdy_data}),
    .out_ready(mac_xrdy_ready)
  );

endmodule
