// Register-ring node

module wbm_ring_node
  import wbm_pkg::*;
(
  // ring side
  input  logic                 ring_clk,
  input  logic                 ring_rst_n,
  input  logic                 ring_in_valid,
  input  logic                 ring_in_sop,
  input  logic [31:0]          ring_in_data,
  output logic                 ring_out_valid,
  output logic                 ring_out_sop,
  output logic [31:0]          ring_out_data,

  // core side: register bus, ports 0 to 3 and then the top block
  input  logic                 core_clk,
  input  logic                 core_rst_n,
  output logic [PORTS:0]       reg_valid,
  output logic                 reg_write,
  output logic [7:0]           reg_addr,
  output logic [31:0]          reg_wdata,
  input  logic [PORTS:0]       reg_ack,
  input  logic [PORTS:0][31:0] reg_rdata
);

  localparam logic [3:0] OP_READ = 4'd1;
  localparam logic [3:0] OP_WRITE = 4'd2;
  localparam logic [3:0] OP_RESPONSE = 4'd8;
  localparam logic [3:0] STATUS_OK = 4'd0;
  localparam logic [3:0] STATUS_ERROR = 4'd1;
  localparam logic [3:0] STATUS_BUSY = 4'd2;
  localparam int SETTLE_W = 5;

  // ring domain
  logic        in_valid;
  logic        in_sop;
  logic [31:0] in_data;
  logic [3:0]  in_op;
  logic [7:0]  in_node;
  logic [15:0] in_addr;
  logic        request_here;
  logic        mapped;
  logic        ring_idle;
  logic        absorb;
  logic        answer;
  logic        take_data;
  logic        zero_data;
  logic        data_taken;

  logic        forward_valid;
  logic        forward_sop;
  logic [31:0] forward_data;

  logic        request;
  logic        request_write;
  logic [15:0] request_addr;
  logic [31:0] request_wdata;
  logic        ack_sync;
  logic        core_busy_sync;

  logic        response_pending;
  logic        response_error;
  logic [31:0] response_header;
  logic [31:0] response_data;
  logic        insert_data;

  logic        hold_valid;
  logic        hold_sop;
  logic [31:0] hold_data;

  // core domain
  typedef enum logic [1:0] {
    CORE_IDLE,
    CORE_ACCESS,
    CORE_DONE
  } core_state_t;

  core_state_t         core_state;
  logic                request_sync;
  logic [SETTLE_W-1:0] settle;
  logic                core_busy;
  logic                ack;
  logic [PORTS:0]      target;
  logic                target_ack;
  logic [31:0]         target_rdata;
  logic [31:0]         ack_rdata;

  logic        sample_valid;
  logic        sample_sop;
  logic [31:0] sample_data;

  // A packet may start on the first edge after ring_rst_n rises, but the
  // synchronized reset holds the node until the second. Two input stages
  // without a reset carry that first word past the release.
  always_ff @(posedge ring_clk) begin
    sample_valid <= ring_in_valid;
    sample_sop <= ring_in_sop;
    sample_data <= ring_in_data;
    in_valid <= sample_valid;
    in_sop <= sample_sop;
    in_data <= sample_data;
  end

  // decode a request for this node
  assign in_op = in_data[31:28];
  assign in_node = in_data[23:16];
  assign in_addr = in_data[15:0];
  assign request_here = in_valid && in_sop && (in_node == RING_NODE_ID) && ((in_op == OP_READ) || (in_op == OP_WRITE));
  assign mapped = (in_addr[15:11] == '0) && (in_addr[10:8] <= 3'(PORTS));

  // Both sides of the crossing must be idle, and the core out of reset,
  // before a new access starts. Anything else is answered in place.
  assign ring_idle = !take_data && !request && !ack_sync && !core_busy_sync && !response_pending;
  assign absorb = request_here && mapped && ring_idle;
  assign answer = request_here && !absorb;
  assign data_taken = take_data && in_valid && !in_sop;

  // forward path, with in-place answers for busy and unmapped requests
  always_comb begin
    forward_valid = in_valid && !absorb && !data_taken;
    forward_sop = in_sop;
    forward_data = in_data;
    if (answer) begin
      forward_data[31:28] = in_op | OP_RESPONSE;
      forward_data[27:24] = mapped ? STATUS_BUSY : STATUS_ERROR;
    end else if (zero_data && !in_sop) begin
      forward_data = '0;
    end
  end

  // run the access on the ring side
  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      take_data <= 1'b0;
      zero_data <= 1'b0;
      request <= 1'b0;
      response_pending <= 1'b0;
    end else begin
      take_data <= absorb;
      zero_data <= answer;
      if (data_taken) begin
        request <= 1'b1;
      end else if (request && (ack_sync || core_busy_sync)) begin
        request <= 1'b0;
      end
      if (request && (ack_sync || core_busy_sync)) begin
        response_pending <= 1'b1;
      end else if (response_pending && !forward_valid && !hold_valid && !insert_data) begin
        response_pending <= 1'b0;
      end
    end
  end

  // Request fields stay stable while the request is raised, and the core
  // side samples them only after it sees the synchronized request.
  always_ff @(posedge ring_clk) begin
    if (absorb) begin
      request_write <= (in_op == OP_WRITE);
      request_addr <= in_addr;
    end
    if (data_taken) begin
      request_wdata <= in_data;
    end
    if (request && ack_sync) begin
      response_error <= 1'b0;
      response_data <= request_write ? '0 : ack_rdata;
    end else if (request && core_busy_sync) begin
      response_error <= 1'b1;
      response_data <= '0;
    end
  end

  // build the response header from the held request
  assign response_header = {(request_write ? OP_WRITE : OP_READ) | OP_RESPONSE,
                            response_error ? STATUS_ERROR : STATUS_OK, RING_NODE_ID, request_addr};

  // Insert a response only when no word is forwarded in this cycle. A
  // word that arrives behind the inserted header waits one cycle in the
  // hold register, which empties at the next idle input cycle.
  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      ring_out_valid <= 1'b0;
      ring_out_sop <= 1'b0;
      ring_out_data <= '0;
      hold_valid <= 1'b0;
      hold_sop <= 1'b0;
      hold_data <= '0;
      insert_data <= 1'b0;
    end else begin
      insert_data <= 1'b0;
      if (insert_data) begin
        ring_out_valid <= 1'b1;
        ring_out_sop <= 1'b0;
        ring_out_data <= response_data;
        hold_valid <= forward_valid;
        hold_sop <= forward_sop;
        hold_data <= forward_data;
      end else if (hold_valid) begin
        ring_out_valid <= 1'b1;
        ring_out_sop <= hold_sop;
        ring_out_data <= hold_data;
        hold_valid <= forward_valid;
        hold_sop <= forward_sop;
        hold_data <= forward_data;
      end else if (forward_valid) begin
        ring_out_valid <= 1'b1;
        ring_out_sop <= forward_sop;
        ring_out_data <= forward_data;
      end else if (response_pending) begin
        ring_out_valid <= 1'b1;
        ring_out_sop <= 1'b1;
        ring_out_data <= response_header;
        insert_data <= 1'b1;
      end else begin
        ring_out_valid <= 1'b0;
        ring_out_sop <= 1'b0;
        ring_out_data <= '0;
      end
    end
  end

  // synchronize the acknowledge and core-busy flags
  wbm_sync u_ack_sync (
    .clk(ring_clk),
    .rst_n(ring_rst_n),
    .d(ack),
    .q(ack_sync)
  );

  wbm_sync u_core_busy_sync (
    .clk(ring_clk),
    .rst_n(ring_rst_n),
    .d(core_busy),
    .q(core_busy_sync)
  );

  // synchronize the request flag
  wbm_sync u_request_sync (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .d(request),
    .q(request_sync)
  );

  // Hold the busy flag for 31 core cycles after a core reset, about eight
  // ring cycles, so that the ring side sees even a short reset and has
  // dropped its request before the core side looks at it again.
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      settle <= '0;
      core_busy <= 1'b1;
    end else begin
      if (settle != '1) begin
        settle <= settle + 1'b1;
      end
      core_busy <= (settle != '1);
    end
  end

  // select the addressed block's answer
  always_comb begin
    target_ack = 1'b0;
    target_rdata = '0;
    for (int b = 0; b <= PORTS; b++) begin
      if (target[b]) begin
        target_ack = target_ack | reg_ack[b];
        target_rdata = target_rdata | reg_rdata[b];
      end
    end
  end

  // drive the register bus
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      core_state <= CORE_IDLE;
      reg_valid <= '0;
      ack <= 1'b0;
      target <= '0;
    end else begin
      reg_valid <= '0;
      case (core_state)
        CORE_IDLE: begin
          if (request_sync && !core_busy) begin
            for (int b = 0; b <= PORTS; b++) begin
              target[b] <= (request_addr[10:8] == 3'(b));
              reg_valid[b] <= (request_addr[10:8] == 3'(b));
            end
            core_state <= CORE_ACCESS;
          end
        end
        CORE_ACCESS: begin
          if (target_ack) begin
            ack <= 1'b1;
            core_state <= CORE_DONE;
          end
        end
        CORE_DONE: begin
          if (!request_sync) begin
            ack <= 1'b0;
            core_state <= CORE_IDLE;
          end
        end
        default: begin
          core_state <= CORE_IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge core_clk) begin
    if ((core_state == CORE_IDLE) && request_sync && !core_busy) begin
      reg_write <= request_write;
      reg_addr <= request_addr[7:0];
      reg_wdata <= request_wdata;
    end
    if ((core_state == CORE_ACCESS) && target_ack) begin
      ack_rdata <= target_rdata;
    end
  end

endmodule
