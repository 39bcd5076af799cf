// Page release queue

module wbm_release_queue
  import wbm_pkg::*;
(
  input  logic                               clk,
  input  logic                               rst_n,

  // release port
  input  logic                               rel_valid,
  output logic                               rel_ready,
  input  logic [1:0]                         rel_port,
  input  logic [PAGE_W-1:0]                  rel_page,

  // in-flight placements (partition flops)
  input  logic [PORTS-1:0][INFL-1:0]         infl_valid,
  input  logic [PORTS-1:0][INFL*PAGE_W-1:0]  infl_page,

  // held counts
  input  logic [PORTS-1:0][PAGE_W:0]         held,
  output logic [PORTS-1:0]                   held_take,

  // free list
  input  logic                               free_loaded,
  output logic                               push_valid,
  output logic [PAGE_W-1:0]                  push_page,

  // counter events
  output logic                               dropped,
  output logic                               parked
);

  localparam int DEPTH = 4;

  logic [DEPTH-1:0][1:0]        queue_port;
  logic [DEPTH-1:0][PAGE_W-1:0] queue_page;
  logic [2:0]                   write_pointer;
  logic [2:0]                   read_pointer;
  logic [2:0]                   queue_count;
  logic [2:0]                   queue_count_next;
  logic                         queue_push;
  logic                         queue_pop;

  logic                         check_valid;
  logic [1:0]                   check_port;
  logic [PAGE_W-1:0]            check_page;
  logic                         check_hit;

  logic                         decide_valid;
  logic [1:0]                   decide_port;
  logic [PAGE_W-1:0]            decide_page;
  logic                         decide_hit;
  logic                         held_zero;
  logic                         decide_drop;
  logic                         decide_park;
  logic                         decide_take;

  logic [PORTS-1:0]             park_valid;
  logic [PORTS-1:0][PAGE_W-1:0] park_page;
  logic [PORTS-1:0]             park_present;
  logic [PORTS-1:0]             park_gone;
  logic [PORTS-1:0]             park_ready;
  logic                         park_pending;
  logic                         park_push;
  logic [1:0]                   park_select;

  // queue the releases
  assign queue_push = rel_valid && rel_ready;
  assign queue_pop = (queue_count != '0) && !park_pending;
  assign queue_count_next = queue_count + 3'(queue_push) - 3'(queue_pop);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      queue_count <= '0;
      rel_ready <= 1'b0;
    end else begin
      if (queue_push) begin
        write_pointer <= write_pointer + 1'b1;
      end
      if (queue_pop) begin
        read_pointer <= read_pointer + 1'b1;
      end
      queue_count <= queue_count_next;
      rel_ready <= free_loaded && (queue_count_next < 3'(DEPTH));
    end
  end

  always_ff @(posedge clk) begin
    if (queue_push) begin
      queue_port[write_pointer[1:0]] <= rel_port;
      queue_page[write_pointer[1:0]] <= rel_page;
    end
  end

  // Stop taking releases from the FIFO while a parked page waits, so that
  // a free cycle reaches the free list's one push port.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      check_valid <= 1'b0;
    end else begin
      check_valid <= queue_pop;
    end
  end

  always_ff @(posedge clk) begin
    if (queue_pop) begin
      check_port <= queue_port[read_pointer[1:0]];
      check_page <= queue_page[read_pointer[1:0]];
    end
  end

  // check the port's in-flight pages in one cycle
  always_comb begin
    check_hit = 1'b0;
    for (int i = 0; i < INFL; i++) begin
      if (infl_valid[check_port][i] && (infl_page[check_port][PAGE_W*i +: PAGE_W] == check_page)) begin
        check_hit = 1'b1;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      decide_valid <= 1'b0;
      decide_hit <= 1'b0;
    end else begin
      decide_valid <= check_valid;
      decide_hit <= check_valid && check_hit;
    end
  end

  always_ff @(posedge clk) begin
    if (check_valid) begin
      decide_port <= check_port;
      decide_page <= check_page;
    end
  end

  // drop, park or free the page
  assign held_zero = (held[decide_port] == '0);
  assign decide_drop = decide_valid && (held_zero || (decide_hit && park_valid[decide_port]));
  assign decide_park = decide_valid && !held_zero && decide_hit && !park_valid[decide_port];
  assign decide_take = decide_valid && !held_zero && !decide_hit;

  always_comb begin
    for (int p = 0; p < PORTS; p++) begin
      held_take[p] = (decide_park || decide_take) && (decide_port == 2'(p));
    end
  end

  // pick a parked page to push
  always_comb begin
    park_ready = park_valid & park_gone;
    park_pending = |park_ready;
    park_select = '0;
    for (int p = PORTS - 1; p >= 0; p--) begin
      if (park_ready[p]) begin
        park_select = 2'(p);
      end
    end
  end

  assign park_push = park_pending && !decide_take;

  always_comb begin
    for (int p = 0; p < PORTS; p++) begin
      park_present[p] = 1'b0;
      for (int i = 0; i < INFL; i++) begin
        if (infl_valid[p][i] && (infl_page[p][PAGE_W*i +: PAGE_W] == park_page[p])) begin
          park_present[p] = 1'b1;
        end
      end
    end
  end

  // push a parked page once it has left infl_*
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      park_valid <= '0;
      park_gone <= '0;
    end else begin
      for (int p = 0; p < PORTS; p++) begin
        park_gone[p] <= park_valid[p] && !park_present[p];
        if (decide_park && (decide_port == 2'(p))) begin
          park_valid[p] <= 1'b1;
        end else if (park_push && (park_select == 2'(p))) begin
          park_valid[p] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < PORTS; p++) begin
      if (decide_park && (decide_port == 2'(p))) begin
        park_page[p] <= decide_page;
      end
    end
  end

  // drive the free list and the counters
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      push_valid <= 1'b0;
      dropped <= 1'b0;
      parked <= 1'b0;
    end else begin
      push_valid <= decide_take || park_push;
      dropped <= decide_drop;
      parked <= decide_park;
    end
  end

  always_ff @(posedge clk) begin
    if (decide_take) begin
      push_page <= decide_page;
    end else if (park_push) begin
      push_page <= park_page[park_select];
    end
  end

endmodule
