// Write quota answer of the port partition

module quota_proof
  import wbm_pkg::*;
(
  input  logic                      core_clk,
  input  logic                      core_rst_n,
  input  logic                      core_reset_n,
  input  logic                      scan_en,
  input  logic                      test_mode,

  // command pins
  input  logic                      cmd_valid,
  input  logic                      cmd_ready,
  input  logic [1:0]                cmd_op,
  input  logic [15:0]               cmd_oxid,
  input  logic [LEN_W-1:0]          cmd_len,
  input  logic [3:0]                cmd_quota,

  // report pins
  input  logic                      rsp_valid,
  input  logic                      rsp_ready,
  input  logic [2:0]                rsp_kind,
  input  logic [15:0]               rsp_oxid,
  input  logic [XID_W-1:0]          rsp_rxid,
  input  logic [PAGE_W-1:0]         rsp_page,
  input  logic [11:0]               rsp_index,
  input  logic [12:0]               rsp_bytes,

  // held command
  input  logic                      held_valid,
  input  logic                      held_write_ok,
  input  logic [15:0]               held_oxid,
  input  logic [LEN_W-1:0]          held_len,
  input  logic [3:0]                held_quota,
  input  logic                      held_taken,

  // reports into the output register
  input  logic                      report_valid,
  input  logic                      report_ready,
  input  logic [2:0]                report_kind,
  input  logic [15:0]               report_oxid,
  input  logic [XID_W-1:0]          report_rxid,
  input  logic [PAGE_W-1:0]         report_page,
  input  logic [11:0]               report_index,
  input  logic [12:0]               report_bytes,

  // exchange control
  input  logic                      reject,
  input  logic                      exchange_taken,
  input  logic                      activate,
  input  logic                      identity_write,
  input  logic                      queue_push,
  input  logic [3:0]                queue_count,
  input  logic [31:0]               control_wdata,
  input  logic [EXCHANGES-1:0]      in_use
);

  // start in reset, in functional mode
  logic started = 1'b0;

  always_ff @(posedge core_clk) begin
    started <= 1'b1;
  end

  always_comb begin
    assume (started || !core_rst_n);
    assume (!scan_en);
    assume (!test_mode);
  end

  // events
  logic write_accepted;
  logic quota_bad;
  logic report_in;
  logic report_out;
  logic answer_in;

  assign write_accepted = cmd_valid && cmd_ready && cmd_op == CMD_WRITE;
  assign quota_bad = cmd_quota == 4'd0 || cmd_quota > 4'd8;
  assign report_in = report_valid && report_ready;
  assign report_out = rsp_valid && rsp_ready;
  assign answer_in = report_in && (report_kind == RSP_ACCEPT || report_kind == RSP_REJECT);

  // first burst of a write, min(quota, ceil(length / 4096))
  function automatic logic [3:0] first_pages(logic [LEN_W-1:0] length, logic [3:0] quota);
    logic [12:0] pages;
    pages = {1'b0, length[LEN_W-1:12]} + {12'd0, length[11:0] != 12'd0};
    return (pages < {9'd0, quota}) ? pages[3:0] : quota;
  endfunction

  // Follow every write from its handshake on the pins until the intake
  // drops it. Commands are taken one at a time, so one record is enough.
  logic              following;
  logic              following_bad;
  logic              following_good;
  logic [15:0]       following_oxid;
  logic [LEN_W-1:0]  following_len;
  logic [3:0]        following_quota;
  logic              following_accepted;

  always_ff @(posedge core_clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      following <= 1'b0;
      following_bad <= 1'b0;
      following_good <= 1'b0;
      following_oxid <= '0;
      following_len <= '0;
      following_quota <= '0;
      following_accepted <= 1'b0;
    end else if (write_accepted) begin
      following <= 1'b1;
      following_bad <= quota_bad;
      following_good <= !quota_bad && cmd_len != '0;
      following_oxid <= cmd_oxid;
      following_len <= cmd_len;
      following_quota <= cmd_quota;
      following_accepted <= 1'b0;
    end else if (held_taken) begin
      following <= 1'b0;
      following_accepted <= 1'b0;
    end else if (exchange_taken) begin
      following_accepted <= 1'b1;
    end
  end

  // Leave out the checks inside the partition with QUOTA_PINS_ONLY, to see
  // that the answer at the report pins fails on its own.
`ifndef QUOTA_PINS_ONLY

  // intake holds the command and decodes its quota
  always @(posedge core_clk) begin
    if (core_reset_n && following) begin
      assert (!cmd_ready);
      assert (held_valid);
      assert (held_oxid == following_oxid);
      assert (held_len == following_len);
      assert (held_quota == following_quota);
      assert (held_write_ok == following_good);
    end
  end

  // a write with quota 0 or 9 to 15 never takes an index
  always @(posedge core_clk) begin
    if (core_reset_n && following && following_bad) begin
      assert (!exchange_taken);
      assert (!activate);
      assert (!identity_write);
      assert (!(report_in && report_kind == RSP_ACCEPT));
    end
  end

  // its answer is one REJECT with its OX_ID, given as the intake drops it
  always @(posedge core_clk) begin
    if (core_reset_n && following && following_bad && held_taken) begin
      assert (reject);
      assert (report_in);
      assert (report_kind == RSP_REJECT);
      assert (report_oxid == following_oxid);
      assert (report_rxid == '0);
      assert (report_page == '0);
      assert (report_index == '0);
      assert (report_bytes == '0);
    end
  end

  // a write with quota 1 to 8 and a length is rejected only with every index in use
  always @(posedge core_clk) begin
    if (core_reset_n && following && following_good && held_taken) begin
      assert (following_accepted || &in_use);
    end
    if (core_reset_n && following && following_good && exchange_taken) begin
      assert (!following_accepted);
      assert (report_in && report_kind == RSP_ACCEPT);
      assert (report_oxid == following_oxid);
      assert (queue_push && queue_count == first_pages(following_len, following_quota));
      assert (control_wdata == {following_quota, 4'd0, following_len});
    end
  end

  // every REJECT answers the held command, once
  always @(posedge core_clk) begin
    if (core_reset_n) begin
      assert (reject == (report_in && report_kind == RSP_REJECT));
      assert (!reject || (held_valid && held_taken));
      assert (!answer_in || held_valid);
      assert (!exchange_taken || (activate && answer_in && report_kind == RSP_ACCEPT));
    end
  end

`endif

  // entries in the report output register
  logic [1:0] queued;

  always_ff @(posedge core_clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      queued <= '0;
    end else begin
      queued <= queued + 2'(report_in) - 2'(report_out);
    end
  end

  // Follow one answer of a chosen write to the report pins. The choice is
  // left to the solver, so every answer is covered.
  (* anyseq *) logic choose;
  logic              marked;
  logic [1:0]        marked_ahead;
  logic [2:0]        marked_kind;
  logic [15:0]       marked_oxid;
  logic [XID_W-1:0]  marked_rxid;
  logic              marked_bad;

  always_ff @(posedge core_clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      marked <= 1'b0;
      marked_ahead <= '0;
      marked_kind <= '0;
      marked_oxid <= '0;
      marked_rxid <= '0;
      marked_bad <= 1'b0;
    end else if (!marked && choose && answer_in && following) begin
      marked <= 1'b1;
      marked_ahead <= queued - 2'(report_out);
      marked_kind <= report_kind;
      marked_oxid <= report_oxid;
      marked_rxid <= report_rxid;
      marked_bad <= following_bad;
    end else if (marked && report_out) begin
      marked_ahead <= marked_ahead - 2'd1;
      if (marked_ahead == 2'd0) begin
        marked <= 1'b0;
      end
    end
  end

  // the answer leaves the partition unchanged, a bad quota as REJECT
  always @(posedge core_clk) begin
    if (core_reset_n) begin
      assert (queued <= 2'd2);
      assert (queued != 2'd0 || !rsp_valid);
    end
    if (core_reset_n && marked && marked_ahead == 2'd0) begin
      assert (rsp_valid);
      assert (rsp_kind == marked_kind);
      assert (rsp_oxid == marked_oxid);
      assert (rsp_rxid == marked_rxid);
      assert (rsp_page == '0);
      assert (rsp_index == '0);
      assert (rsp_bytes == '0);
      assert (!marked_bad || rsp_kind == RSP_REJECT);
    end
  end

  // reach each answer at the pins
  always @(posedge core_clk) begin
    if (core_reset_n && marked && marked_ahead == 2'd0 && report_out) begin
      cover (marked_bad);
      cover (!marked_bad && marked_kind == RSP_ACCEPT);
    end
    if (core_reset_n && following && following_bad && held_taken) begin
      cover (following_quota == 4'd0);
      cover (following_quota == 4'd9);
      cover (following_quota == 4'd15);
    end
  end

endmodule

bind wbm_port quota_proof u_quota_proof (
  .core_clk(core_clk),
  .core_rst_n(core_rst_n),
  .core_reset_n(core_reset_n),
  .scan_en(scan_en),
  .test_mode(test_mode),
  .cmd_valid(cmd_valid),
  .cmd_ready(cmd_ready),
  .cmd_op(cmd_op),
  .cmd_oxid(cmd_oxid),
  .cmd_len(cmd_len),
  .cmd_quota(cmd_quota),
  .rsp_valid(rsp_valid),
  .rsp_ready(rsp_ready),
  .rsp_kind(rsp_kind),
  .rsp_oxid(rsp_oxid),
  .rsp_rxid(rsp_rxid),
  .rsp_page(rsp_page),
  .rsp_index(rsp_index),
  .rsp_bytes(rsp_bytes),
  .held_valid(held_valid),
  .held_write_ok(held_write_ok),
  .held_oxid(held_oxid),
  .held_len(held_len),
  .held_quota(held_quota),
  .held_taken(held_taken),
  .report_valid(report_valid),
  .report_ready(report_ready),
  .report_kind(report_kind),
  .report_oxid(report_oxid),
  .report_rxid(report_rxid),
  .report_page(report_page),
  .report_index(report_index),
  .report_bytes(report_bytes),
  .reject(reject),
  .exchange_taken(exchange_taken),
  .activate(activate),
  .identity_write(identity_write),
  .queue_push(queue_push),
  .queue_count(queue_count),
  .control_wdata(control_wdata),
  .in_use(in_use)
);
