// Port registers and counters

module wbm_port_registers
  import wbm_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // register bus pins
  input  logic         reg_valid,
  input  logic         reg_write,
  input  logic [7:0]   reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic         reg_ack,
  output logic [31:0]  reg_rdata,

  // events
  input  logic         land_done,
  input  logic         drop_valid,
  input  logic [2:0]   drop_reason,
  input  logic         reject,
  input  logic         exchange_taken,
  input  logic         exchange_freed,
  input  logic [15:0]  no_credit_count,
  input  logic [15:0]  closed_drop_count,

  // configuration
  output logic [23:0]  port_id,
  output logic [3:0]   buf_base
);

  localparam int COUNTERS = 7;
  localparam int ACTIVE_W = $clog2(EXCHANGES + 1);

  logic                          access_valid;
  logic                          access_write;
  logic [7:0]                    access_addr;
  logic [31:0]                   access_wdata;
  logic [31:0]                   scratch;
  logic [ACTIVE_W-1:0]           active_count;
  logic [COUNTERS-1:0]           count_event;
  logic [COUNTERS-1:0][15:0]     count_value;
  logic [31:0]                   read_data;

  // register the bus
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      access_valid <= 1'b0;
      access_write <= 1'b0;
      access_addr <= '0;
      access_wdata <= '0;
    end else begin
      access_valid <= reg_valid;
      access_write <= reg_write;
      access_addr <= reg_addr;
      access_wdata <= reg_wdata;
    end
  end

  // writable registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      port_id <= '0;
      buf_base <= '0;
      scratch <= '0;
    end else if (access_valid && access_write) begin
      case (access_addr)
        8'h00: port_id <= access_wdata[23:0];
        8'h01: buf_base <= access_wdata[3:0];
        8'h03: scratch <= access_wdata;
        default: ;
      endcase
    end
  end

  // exchanges in use
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active_count <= '0;
    end else if (exchange_taken && !exchange_freed) begin
      active_count <= active_count + ACTIVE_W'(1);
    end else if (exchange_freed && !exchange_taken) begin
      active_count <= active_count - ACTIVE_W'(1);
    end
  end

  // event counters
  assign count_event[0] = land_done;
  assign count_event[1] = drop_valid && drop_reason == DROP_FRAME;
  assign count_event[2] = drop_valid && drop_reason == DROP_RXID;
  assign count_event[3] = drop_valid && drop_reason == DROP_ID;
  assign count_event[4] = drop_valid && drop_reason == DROP_RANGE;
  assign count_event[5] = drop_valid && drop_reason == DROP_OVERSIZE;
  assign count_event[6] = reject;

  for (genvar i = 0; i < COUNTERS; i++) begin : g_counter
    logic counter_clock;

    wbm_clock_gate u_gate (
      .clk(clk),
      .enable(count_event[i]),
      .test_enable(scan_en),
      .gated_clk(counter_clock)
    );

    always_ff @(posedge counter_clock or negedge rst_n) begin
      if (!rst_n) begin
        count_value[i] <= '0;
      end else begin
        count_value[i] <= count_value[i] + 16'd1;
      end
    end
  end

  // read multiplexer
  always_comb begin
    case (access_addr)
      8'h00: read_data = {8'd0, port_id};
      8'h01: read_data = {28'd0, buf_base};
      8'h02: read_data = 32'(active_count);
      8'h03: read_data = scratch;
      8'h10: read_data = {16'd0, count_value[0]};
      8'h11: read_data = {16'd0, count_value[1]};
      8'h12: read_data = {16'd0, count_value[2]};
      8'h13: read_data = {16'd0, count_value[3]};
      8'h14: read_data = {16'd0, count_value[4]};
      8'h15: read_data = {16'd0, count_value[5]};
      8'h16: read_data = {16'd0, no_credit_count};
      8'h17: read_data = {16'd0, closed_drop_count};
      8'h18: read_data = {16'd0, count_value[6]};
      default: read_data = 32'd0;
    endcase
  end

  // acknowledge two cycles after reg_valid
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reg_ack <= 1'b0;
      reg_rdata <= '0;
    end else begin
      reg_ack <= access_valid;
      reg_rdata <= access_valid ? read_data : 32'd0;
    end
  end

endmodule
