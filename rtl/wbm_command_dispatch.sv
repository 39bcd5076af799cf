// Command dispatch to the partitions

module wbm_command_dispatch
  import wbm_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,

  // command port
  input  logic                   cmd_valid,
  output logic                   cmd_ready,
  input  logic [1:0]             cmd_op,
  input  logic [1:0]             cmd_port,
  input  logic [15:0]            cmd_oxid,
  input  logic [23:0]            cmd_sid,
  input  logic [LEN_W-1:0]       cmd_len,
  input  logic [3:0]             cmd_quota,
  input  logic [XID_W-1:0]       cmd_rxid,

  // shared command bus to the partitions
  output logic [PORTS-1:0]       port_valid,
  input  logic [PORTS-1:0]       port_ready,
  output logic [1:0]             port_op,
  output logic [15:0]            port_oxid,
  output logic [23:0]            port_sid,
  output logic [LEN_W-1:0]       port_len,
  output logic [3:0]             port_quota,
  output logic [XID_W-1:0]       port_rxid
);

  logic                  accept;
  logic                  forward;
  logic [PORTS-1:0]      valid_next;

  // One command is held at a time. It leaves for its partition on a cycle
  // in which that partition's registered cmd_ready is high.
  assign accept = cmd_valid && cmd_ready;
  assign forward = |(port_valid & port_ready);

  always_comb begin
    valid_next = port_valid;
    if (forward) begin
      valid_next = '0;
    end
    if (accept) begin
      for (int p = 0; p < PORTS; p++) begin
        valid_next[p] = (cmd_port == 2'(p));
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      port_valid <= '0;
      cmd_ready <= 1'b0;
    end else begin
      port_valid <= valid_next;
      cmd_ready <= (valid_next == '0);
    end
  end

  // A write quota over 8 is served as 8, the most pages that an
  // exchange's page map holds; 0 passes on and is rejected by the partition.
  logic [3:0] quota_served;
  assign quota_served = cmd_quota[3] ? 4'd8 : cmd_quota;

  // Load the fields whenever cmd_ready is high, so that cmd_valid does
  // not reach the enable of the whole bus.
  always_ff @(posedge clk) begin
    if (cmd_ready) begin
      port_op <= cmd_op;
      port_oxid <= cmd_oxid;
      port_sid <= cmd_sid;
      port_len <= cmd_len;
      port_quota <= quota_served;
      port_rxid <= cmd_rxid;
    end
  end

endmodule
