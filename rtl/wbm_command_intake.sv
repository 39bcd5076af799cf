// Command intake register

module wbm_command_intake
  import wbm_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,

  // partition pins
  input  logic                    cmd_valid,
  output logic                    cmd_ready,
  input  logic [1:0]              cmd_op,
  input  logic [15:0]             cmd_oxid,
  input  logic [23:0]             cmd_sid,
  input  logic [LEN_W-1:0]        cmd_len,
  input  logic [3:0]              cmd_quota,
  input  logic [XID_W-1:0]        cmd_rxid,

  // held command
  output logic                    held_valid,
  output logic                    held_write_ok,
  output logic                    held_abort,
  output logic [15:0]             held_oxid,
  output logic [23:0]             held_sid,
  output logic [LEN_W-1:0]        held_len,
  output logic [3:0]              held_quota,
  output logic [XID_W-1:0]        held_rxid,
  output logic [3:0]              held_first_count,
  output logic [12:0]             held_tail,
  input  logic                    held_taken
);

  logic        accept;
  logic [1:0]  held_op;
  logic [12:0] length_pages;

  assign accept = cmd_valid && cmd_ready;

  // handshake state
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      held_valid <= 1'b0;
      cmd_ready <= 1'b0;
    end else begin
      held_valid <= accept || (held_valid && !held_taken);
      cmd_ready <= !accept && !(held_valid && !held_taken);
    end
  end

  // Load the fields whenever cmd_ready is high, so that cmd_valid does not
  // fan out to every field enable. The register is empty in those cycles.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      held_op <= '0;
      held_oxid <= '0;
      held_sid <= '0;
      held_len <= '0;
      held_quota <= '0;
      held_rxid <= '0;
    end else if (cmd_ready) begin
      held_op <= cmd_op;
      held_oxid <= cmd_oxid;
      held_sid <= cmd_sid;
      held_len <= cmd_len;
      held_quota <= cmd_quota;
      held_rxid <= cmd_rxid;
    end
  end

  // decode and check
  assign held_abort = held_op == CMD_ABORT;
  assign held_write_ok = held_op == CMD_WRITE && held_len != '0 && held_quota != 4'd0 && held_quota <= 4'd8;

  // first burst size and the bytes of the last page
  assign length_pages = {1'b0, held_len[LEN_W-1:12]} + {12'd0, held_len[11:0] != 12'd0};
  assign held_first_count = (length_pages < {9'd0, held_quota}) ? length_pages[3:0] : held_quota;
  assign held_tail = (held_len[11:0] == 12'd0) ? 13'd4096 : {1'b0, held_len[11:0]};

endmodule
