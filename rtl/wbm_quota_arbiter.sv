// Quota arbiter and page grants

module wbm_quota_arbiter
  import wbm_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          scan_en,

  // page requests (partition flops)
  input  logic [PORTS-1:0]              alloc_req,
  input  logic [PORTS-1:0][3:0]         alloc_count,

  // page grants
  output logic [PORTS-1:0]              alloc_gnt_valid,
  output logic [PORTS-1:0][PAGE_W-1:0]  alloc_gnt_page,
  output logic [PORTS-1:0]              alloc_gnt_last,

  // free list
  input  logic [PAGE_W:0]               free_count,
  input  logic                          pop_ready,
  input  logic [PAGE_W-1:0]             pop_page,
  output logic                          pop,

  // limits and held counts
  input  logic [PORTS-1:0][PAGE_W:0]    page_limit,
  input  logic [PORTS-1:0]              held_take,
  output logic [PORTS-1:0][PAGE_W:0]    held
);

  localparam int GRANT_MAX = 8;

  typedef enum logic [2:0] {
    IDLE,
    SIZE,
    CLAMP,
    FILL,
    GRANT
  } state_t;

  state_t state;

  logic [PORTS-1:0]          request;
  logic [PORTS-1:0][3:0]     request_count;
  logic [PORTS-1:0]          wait_drop;
  logic [PORTS-1:0]          room_ok;
  logic                      free_ok;
  logic [PORTS-1:0]          eligible;
  logic [1:0]                last_port;
  logic [1:0]                port;
  logic                      found;
  logic [1:0]                next_port;

  logic [3:0]                need;
  logic [PAGE_W:0]           room;
  logic [PAGE_W:0]           free_pages;
  logic [3:0]                size;
  logic [3:0]                size_next;
  logic [3:0]                filled;
  logic [3:0]                remaining;

  logic [GRANT_MAX-1:0][PAGE_W-1:0] buffer;
  logic                      buffer_clk;
  logic                      pop_fire;
  logic                      deliver;
  logic [PAGE_W-1:0]         deliver_page;

  // register the requests
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request <= '0;
      request_count <= '0;
      room_ok <= '0;
      free_ok <= 1'b0;
    end else begin
      request <= alloc_req;
      request_count <= alloc_count;
      free_ok <= (free_count != '0);
      for (int p = 0; p < PORTS; p++) begin
        room_ok[p] <= (held[p] < page_limit[p]);
      end
    end
  end

  // pick the next port after the one last served
  assign eligible = request & ~wait_drop & room_ok & {PORTS{free_ok}};

  always_comb begin
    found = 1'b0;
    next_port = last_port;
    for (int offset = 1; offset <= PORTS; offset++) begin
      if (!found && eligible[2'(last_port + 2'(offset))]) begin
        found = 1'b1;
        next_port = 2'(last_port + 2'(offset));
      end
    end
  end

  // clamp the grant to the free pages and the limit
  always_comb begin
    size_next = need;
    if (room < (PAGE_W+1)'(size_next)) begin
      size_next = room[3:0];
    end
    if (free_pages < (PAGE_W+1)'(size_next)) begin
      size_next = free_pages[3:0];
    end
  end

  assign pop_fire = (state == FILL) && (filled != size) && pop_ready;
  assign pop = pop_fire;
  assign deliver = (state == GRANT);

  // size, fill and send one grant at a time
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      last_port <= 2'(PORTS - 1);
      port <= '0;
      need <= '0;
      room <= '0;
      free_pages <= '0;
      size <= '0;
      filled <= '0;
      remaining <= '0;
      wait_drop <= '0;
    end else begin
      // wait for a served port to drop its request
      for (int p = 0; p < PORTS; p++) begin
        if (!request[p]) begin
          wait_drop[p] <= 1'b0;
        end
      end
      case (state)
        IDLE: begin
          if (found) begin
            port <= next_port;
            state <= SIZE;
          end
        end
        SIZE: begin
          need <= request_count[port];
          free_pages <= free_count;
          if (held[port] < page_limit[port]) begin
            room <= page_limit[port] - held[port];
          end else begin
            room <= '0;
          end
          state <= CLAMP;
        end
        CLAMP: begin
          size <= size_next;
          filled <= '0;
          if (size_next == '0) begin
            state <= IDLE;
          end else begin
            state <= FILL;
          end
        end
        FILL: begin
          if (pop_fire) begin
            filled <= filled + 1'b1;
          end
          if (filled == size) begin
            remaining <= size;
            state <= GRANT;
          end
        end
        GRANT: begin
          remaining <= remaining - 1'b1;
          if (remaining == 4'd1) begin
            last_port <= port;
            wait_drop[port] <= 1'b1;
            state <= IDLE;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // Collect the whole grant before it is sent, so that the pages go out on
  // consecutive cycles even when the free list pauses between words.
  wbm_clock_gate u_buffer_gate (
    .clk(clk),
    .enable(pop_fire),
    .test_enable(scan_en),
    .gated_clk(buffer_clk)
  );

  always_ff @(posedge buffer_clk) begin
    buffer[0] <= pop_page;
    for (int i = 1; i < GRANT_MAX; i++) begin
      buffer[i] <= buffer[i-1];
    end
  end

  // send the oldest page first
  assign deliver_page = buffer[3'(remaining - 1'b1)];

  // drive the grant outputs
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      alloc_gnt_valid <= '0;
      alloc_gnt_last <= '0;
    end else begin
      for (int p = 0; p < PORTS; p++) begin
        alloc_gnt_valid[p] <= deliver && (port == 2'(p));
        alloc_gnt_last[p] <= deliver && (port == 2'(p)) && (remaining == 4'd1);
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < PORTS; p++) begin
      if (deliver && (port == 2'(p))) begin
        alloc_gnt_page[p] <= deliver_page;
      end
    end
  end

  // count held pages per port
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      held <= '0;
    end else begin
      for (int p = 0; p < PORTS; p++) begin
        held[p] <= held[p] + (PAGE_W+1)'(pop_fire && (port == 2'(p))) - (PAGE_W+1)'(held_take[p]);
      end
    end
  end

endmodule
