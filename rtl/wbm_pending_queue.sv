// Pending burst requests in arrival order

module wbm_pending_queue
  import wbm_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,

  // new request at the tail
  input  logic              push,
  input  logic [XID_W-1:0]  push_rxid,
  input  logic [3:0]        push_count,

  // head taken by the page requester, unless the exchange control holds it
  input  logic              pop_request,
  input  logic              pop_hold,
  output logic              pop_grant,

  // request withdrawn by an abort
  input  logic              cancel,
  input  logic [XID_W-1:0]  cancel_rxid,

  output logic              head_valid,
  output logic [XID_W-1:0]  head_rxid,
  output logic [3:0]        head_count
);

  localparam int DEPTH = EXCHANGES;

  logic [DEPTH-1:0]            entry_valid;
  logic [DEPTH-1:0][XID_W-1:0] entry_rxid;
  logic [DEPTH-1:0][3:0]       entry_count;

  logic [DEPTH-1:0]            hit;
  logic [DEPTH-1:0]            cancel_hit;
  logic                        cancel_stage;
  logic                        removing;
  logic [DEPTH-1:0]            shift;
  logic [DEPTH-1:0]            last_valid;
  logic [DEPTH-1:0]            first_free;
  logic [DEPTH-1:0]            push_here;

  assign pop_grant = pop_request && head_valid && !pop_hold && !cancel_stage;

  assign head_valid = entry_valid[0];
  assign head_rxid = entry_rxid[0];
  assign head_count = entry_count[0];

  // Find the cancelled entry, and remove it in the next cycle. Pops wait
  // meanwhile, and a push only appends, so the position stays right.
  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      hit[i] = cancel && entry_valid[i] && entry_rxid[i] == cancel_rxid;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cancel_hit <= '0;
      cancel_stage <= 1'b0;
    end else begin
      cancel_hit <= hit;
      cancel_stage <= |hit;
    end
  end

  assign removing = pop_grant || cancel_stage;

  // entries at and above the removed one move down, a pop removes entry 0
  for (genvar i = 0; i < DEPTH; i++) begin : g_shift
    assign shift[i] = pop_grant || (|cancel_hit[i:0]);
  end

  // The tail is found from the valid bits alone, so the push does not wait
  // for the removal. With a removal the last entry moves down and its place
  // takes the new request.
  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      if (i == DEPTH - 1) begin
        last_valid[i] = entry_valid[i];
      end else begin
        last_valid[i] = entry_valid[i] && !entry_valid[i+1];
      end
      if (i == 0) begin
        first_free[i] = !entry_valid[i];
      end else begin
        first_free[i] = !entry_valid[i] && entry_valid[i-1];
      end
      push_here[i] = push && (removing ? last_valid[i] : first_free[i]);
    end
  end

  // compact, then append
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      entry_valid <= '0;
      entry_rxid <= '0;
      entry_count <= '0;
    end else begin
      for (int i = 0; i < DEPTH; i++) begin
        if (push_here[i]) begin
          entry_valid[i] <= 1'b1;
          entry_rxid[i] <= push_rxid;
          entry_count[i] <= push_count;
        end else if (shift[i]) begin
          if (i == DEPTH - 1) begin
            entry_valid[i] <= 1'b0;
          end else begin
            entry_valid[i] <= entry_valid[i+1];
            entry_rxid[i] <= entry_rxid[i+1];
            entry_count[i] <= entry_count[i+1];
          end
        end
      end
    end
  end

endmodule
