// Page free list

module wbm_free_list
  import wbm_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,

  // push from the release queue
  input  logic              push_valid,
  input  logic [PAGE_W-1:0] push_page,

  // pop to the quota arbiter
  input  logic              pop,
  output logic              pop_ready,
  output logic [PAGE_W-1:0] pop_page,

  // status
  output logic              loaded,
  output logic [PAGE_W:0]   free_count
);

  localparam int ROW_W = 9;
  localparam int WORD_W = PAGE_W - 2;
  localparam logic [PAGE_W:0] FULL = (PAGE_W+1)'(PAGES);

  // Entry pointers carry a lap bit above the page index, so a full list
  // (tail one lap ahead) and an empty one (same lap) differ.
  logic [PAGE_W:0]   head;
  logic [PAGE_W:0]   tail;
  logic [WORD_W:0]   head_word;
  logic [WORD_W:0]   tail_word;
  logic [WORD_W:0]   fetch;
  logic [1:0]        ahead;
  logic              loading;
  logic [ROW_W-1:0]  load_row;
  logic [PAGE_W:0]   count;

  logic [2:0][PAGE_W-1:0] combine;
  logic [3:0][PAGE_W-1:0] capture_even;
  logic [3:0][PAGE_W-1:0] capture_odd;
  logic [1:0]        capture_ready;
  logic [1:0]        read_done;
  logic [1:0]        capture_clk;

  logic              tail_complete;
  logic              fetch_allowed;
  logic              read_issue;
  logic              in_combine;
  logic              head_ready;
  logic              pop_fire;
  logic              head_leaves_word;

  logic [1:0]        bank_enable;
  logic [1:0]        bank_write;
  logic [1:0]        bank_read;
  logic [1:0][ROW_W-1:0] bank_addr;
  logic [1:0][63:0]  bank_wdata;
  logic [1:0][63:0]  bank_rdata;
  logic [63:0]       tail_wdata;

  assign head_word = head[PAGE_W:2];
  assign tail_word = tail[PAGE_W:2];

  // write the tail word when its fourth entry arrives
  assign tail_complete = push_valid && (tail[1:0] == 2'd3);
  assign tail_wdata = {4'b0, push_page, 4'b0, combine[2], 4'b0, combine[1], 4'b0, combine[0]};

  // Prefetch only words that the tail has written, and at most the head
  // word and the next one. A tail write to the same bank goes first.
  assign fetch_allowed = !loading && (fetch != tail_word) && (ahead != 2'd2);
  assign read_issue = fetch_allowed && !(tail_complete && (tail[2] == fetch[0]));

  // drive the bank ports
  always_comb begin
    for (int b = 0; b < 2; b++) begin
      bank_write[b] = loading || (tail_complete && (tail[2] == 1'(b)));
      bank_read[b] = read_issue && (fetch[0] == 1'(b));
      bank_enable[b] = bank_write[b] || bank_read[b];
      if (loading) begin
        bank_addr[b] = load_row;
      end else if (bank_write[b]) begin
        bank_addr[b] = tail[PAGE_W-1:3];
      end else begin
        bank_addr[b] = fetch[WORD_W-1:1];
      end
      if (loading) begin
        for (int k = 0; k < 4; k++) begin
          bank_wdata[b][16*k +: 16] = {4'b0, load_row, 1'(b), 2'(k)};
        end
      end else begin
        bank_wdata[b] = tail_wdata;
      end
    end
  end

  // even words in bank 0, odd words in bank 1
  wbm_sram_1p_512x64 u_bank0 (
    .clk(clk),
    .enable(bank_enable[0]),
    .write(bank_write[0]),
    .addr(bank_addr[0]),
    .wdata(bank_wdata[0]),
    .rdata(bank_rdata[0])
  );

  wbm_sram_1p_512x64 u_bank1 (
    .clk(clk),
    .enable(bank_enable[1]),
    .write(bank_write[1]),
    .addr(bank_addr[1]),
    .wdata(bank_wdata[1]),
    .rdata(bank_rdata[1])
  );

  // Capture each bank's read data straight from the macro, one cycle
  // after the read, on a gated clock.
  wbm_clock_gate u_capture_gate0 (
    .clk(clk),
    .enable(read_done[0]),
    .test_enable(scan_en),
    .gated_clk(capture_clk[0])
  );

  wbm_clock_gate u_capture_gate1 (
    .clk(clk),
    .enable(read_done[1]),
    .test_enable(scan_en),
    .gated_clk(capture_clk[1])
  );

  always_ff @(posedge capture_clk[0]) begin
    for (int k = 0; k < 4; k++) begin
      capture_even[k] <= bank_rdata[0][16*k +: PAGE_W];
    end
  end

  always_ff @(posedge capture_clk[1]) begin
    for (int k = 0; k < 4; k++) begin
      capture_odd[k] <= bank_rdata[1][16*k +: PAGE_W];
    end
  end

  // Pop from the combining register only when head and tail are on the
  // same word in the same lap. A tail a lap ahead on the same word leaves
  // the head's entries in memory.
  assign in_combine = (head_word == tail_word);
  assign head_ready = (ahead != 2'd0) && capture_ready[head_word[0]];

  always_comb begin
    if (loading) begin
      pop_ready = 1'b0;
    end else if (in_combine) begin
      pop_ready = (head[1:0] != tail[1:0]);
    end else begin
      pop_ready = head_ready;
    end
  end

  always_comb begin
    if (!in_combine && !head_word[0]) begin
      pop_page = capture_even[head[1:0]];
    end else if (!in_combine) begin
      pop_page = capture_odd[head[1:0]];
    end else if (head[1:0] == 2'd0) begin
      pop_page = combine[0];
    end else if (head[1:0] == 2'd1) begin
      pop_page = combine[1];
    end else begin
      pop_page = combine[2];
    end
  end

  assign pop_fire = pop && pop_ready;
  assign head_leaves_word = pop_fire && (head[1:0] == 2'd3);

  // reload page i at entry i after reset
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      loading <= 1'b1;
      load_row <= '0;
    end else if (loading) begin
      load_row <= load_row + 1'b1;
      if (load_row == '1) begin
        loading <= 1'b0;
      end
    end
  end

  // move the head, tail and prefetch pointers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head <= '0;
      tail <= {1'b1, {PAGE_W{1'b0}}};
      fetch <= '0;
      ahead <= '0;
      count <= FULL;
    end else begin
      if (pop_fire) begin
        head <= head + 1'b1;
      end
      if (push_valid) begin
        tail <= tail + 1'b1;
      end
      if (read_issue) begin
        fetch <= fetch + 1'b1;
      end
      ahead <= ahead + 2'(read_issue) - 2'(head_leaves_word);
      count <= count + (PAGE_W+1)'(push_valid) - (PAGE_W+1)'(pop_fire);
    end
  end

  // collect the tail entries
  always_ff @(posedge clk) begin
    for (int k = 0; k < 3; k++) begin
      if (push_valid && (tail[1:0] == 2'(k))) begin
        combine[k] <= push_page;
      end
    end
  end

  // track each bank's captured word
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_done <= '0;
      capture_ready <= '0;
    end else begin
      read_done <= bank_read;
      for (int b = 0; b < 2; b++) begin
        if (bank_read[b]) begin
          capture_ready[b] <= 1'b0;
        end else if (read_done[b]) begin
          capture_ready[b] <= 1'b1;
        end
      end
    end
  end

  assign loaded = !loading;
  assign free_count = count;

endmodule
