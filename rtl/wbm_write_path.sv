// Write path of one port

module wbm_write_path
  import wbm_pkg::*;
(
  input  logic                              core_clk,
  input  logic                              core_rst_n,
  input  logic                              flush,

  // accepted frames
  input  logic                              accept,
  input  logic [1:0]                        accept_slot,
  input  logic [XID_W-1:0]                  accept_rxid,
  input  logic [23:0]                       accept_ro,
  input  logic [11:0]                       accept_len,
  input  logic [8:0]                        accept_last_word,
  input  logic [8:0]                        accept_last_beat,
  input  logic                              accept_cross,
  output logic                              context_free,

  // page map data and buffer base
  input  logic [PAGE_W-1:0]                 pm_rd_data,
  input  logic [3:0]                        buf_base,

  // frame store read
  output logic                              store_read_enable,
  output logic [9:0]                        store_read_address,
  input  logic [63:0]                       store_read_data,
  output logic [3:0]                        slot_release,
  output logic                              idle,

  // buffer write
  output logic                              bw_valid,
  output logic                              bw_last,
  output logic [24:0]                       bw_addr,
  output logic [7:0]                        bw_be,
  output logic [63:0]                       bw_data,
  input  logic                              bw_ready,

  // landed frames
  output logic                              land_done,
  output logic [XID_W-1:0]                  land_rxid,
  output logic [23:0]                       land_ro,
  output logic [11:0]                       land_len,
  output logic [1:0]                        busy_valid,
  output logic [1:0][XID_W-1:0]             busy_rxid,

  // in-flight pages
  output logic [INFL-1:0]                   infl_valid,
  output logic [INFL*PAGE_W-1:0]            infl_page
);

  // two frame contexts: the one landing and the next one
  logic [1:0]             context_valid;
  logic [1:0][1:0]        context_slot;
  logic [1:0][XID_W-1:0]  context_rxid;
  logic [1:0][23:0]       context_ro;
  logic [1:0][11:0]       context_len;
  logic [1:0][8:0]        context_last_word;
  logic [1:0][8:0]        context_last_beat;
  logic [1:0][2:0]        context_end_lane;
  logic [1:0]             context_read_done;
  logic [1:0]             context_started;
  logic [1:0]             context_last_presented;
  logic [1:0]             context_terminate;
  logic [1:0]             second_valid;
  logic [INFL-1:0][PAGE_W-1:0] page;

  logic alloc_pointer;
  logic read_context;
  logic land_pointer;

  assign context_free = !context_valid[alloc_pointer];

  // output register and skid buffer
  logic              out_valid;
  logic              out_first;
  logic              out_last;
  logic              out_terminate;
  logic              out_context;
  logic [24:0]       out_addr;
  logic [7:0]        out_be;
  logic [63:0]       out_data;
  logic              skid_valid;
  logic              skid_last;
  logic              skid_first;
  logic              skid_context;
  logic [24:0]       skid_addr;
  logic [7:0]        skid_be;
  logic [63:0]       skid_data;

  logic out_load;
  assign out_load = !out_valid || bw_ready;

  // last beats accepted, registered so that bw_ready reaches only the output stage
  logic done_valid;
  logic done_terminate;
  logic done_context;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      done_valid <= 1'b0;
      done_terminate <= 1'b0;
      done_context <= 1'b0;
    end else begin
      done_valid <= out_valid && bw_ready && out_last;
      done_terminate <= out_terminate;
      done_context <= out_context;
    end
  end

  // a context has started once its first beat is in the output register
  logic [1:0] started;
  logic [1:0] last_presented;
  logic [1:0] kept;
  logic [1:0] context_set;
  logic [1:0] context_clear;
  logic       restart_pointer;

  for (genvar i = 0; i < 2; i++) begin : g_context_end
    assign started[i] = context_started[i] || (out_valid && out_first && (out_context == 1'(i)));
    assign last_presented[i] = context_last_presented[i] || (out_valid && out_last && (out_context == 1'(i)));
    assign kept[i] = context_valid[i] && started[i];
    assign context_set[i] = accept && (alloc_pointer == 1'(i));
    assign context_clear[i] = (done_valid && (done_context == 1'(i))) || (flush && context_valid[i] && !started[i]);
  end

  // after a flush the next frame goes behind the landings that have started
  assign restart_pointer = (kept[land_pointer] && !kept[!land_pointer]) ? !land_pointer : land_pointer;

  // frame store reader, one token per beat
  logic       token_valid;
  logic       token_context;
  logic       token_first;
  logic       token_last;
  logic       capture_valid;
  logic       capture_context;
  logic       capture_first;
  logic       capture_last;
  logic [63:0] capture_data;
  logic [8:0] read_beat;

  logic upstream_ready;
  logic upstream_valid;
  logic upstream_move;
  logic token_room;
  logic token_issue;
  logic token_to_capture;
  logic read_word;
  logic issue_last;

  assign upstream_ready = !skid_valid;
  assign upstream_valid = capture_valid && !flush;
  assign upstream_move = upstream_valid && upstream_ready;
  assign token_room = !token_valid || !capture_valid || upstream_ready;
  assign token_issue = !flush && context_valid[read_context] && !context_read_done[read_context] && token_room;
  assign read_word = read_beat <= context_last_word[read_context];
  assign issue_last = read_beat == context_last_beat[read_context];
  assign token_to_capture = token_valid && (!capture_valid || upstream_move);

  assign store_read_enable = token_issue && read_word;
  assign store_read_address = {context_slot[read_context], read_beat[7:0]};

  // free the slot once its last word is read
  assign slot_release = (store_read_enable && (read_beat == context_last_word[read_context]))
                        ? (4'd1 << context_slot[read_context]) : 4'd0;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      read_beat <= 9'd0;
      token_valid <= 1'b0;
      capture_valid <= 1'b0;
    end else begin
      if (flush) begin
        read_beat <= 9'd0;
      end else if (token_issue) begin
        read_beat <= issue_last ? 9'd0 : (read_beat + 9'd1);
      end
      if (flush) begin
        token_valid <= 1'b0;
      end else if (token_issue) begin
        token_valid <= 1'b1;
      end else if (token_to_capture) begin
        token_valid <= 1'b0;
      end
      if (flush) begin
        capture_valid <= 1'b0;
      end else if (token_to_capture) begin
        capture_valid <= 1'b1;
      end else if (upstream_move) begin
        capture_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (token_issue) begin
      token_context <= read_context;
      token_first <= read_beat == 9'd0;
      token_last <= issue_last;
    end
  end

  // frame store data straight into the capture register
  always_ff @(posedge core_clk) begin
    if (token_to_capture) begin
      capture_data <= store_read_data;
      capture_context <= token_context;
      capture_first <= token_first;
      capture_last <= token_last;
    end
  end

  // byte alignment and beat address
  logic [63:0] previous_data;
  logic [8:0]  beat_word;
  logic        beat_second;
  logic [8:0]  next_word;
  logic        next_second;
  logic [63:0] aligned_data;
  logic [7:0]  aligned_be;
  logic [24:0] aligned_addr;
  logic [PAGE_W-1:0] beat_page;

  wbm_byte_aligner u_aligner (
    .current(capture_data),
    .previous(previous_data),
    .offset(context_ro[capture_context][2:0]),
    .first(capture_first),
    .last(capture_last),
    .end_lane(context_end_lane[capture_context]),
    .data(aligned_data),
    .byte_enable(aligned_be)
  );

  assign next_word = capture_first ? context_ro[capture_context][11:3] : (beat_word + 9'd1);
  assign next_second = !capture_first && (beat_second || (beat_word == 9'd511));
  assign beat_page = page[{capture_context, next_second}];
  assign aligned_addr = {buf_base, beat_page, next_word};

  always_ff @(posedge core_clk) begin
    if (upstream_move) begin
      previous_data <= capture_data;
      beat_word <= next_word;
      beat_second <= next_second;
    end
  end

  // terminating beat of a flushed landing
  logic terminate_load;
  logic terminate_context;
  logic skid_load;

  assign terminate_context = context_terminate[1];
  assign terminate_load = (|(context_valid & context_terminate)) && !(out_valid && out_terminate);
  assign skid_load = skid_valid && !flush;

  // bw_ready holds the output register and the skid buffer directly
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      out_valid <= 1'b0;
      out_first <= 1'b0;
      out_last <= 1'b0;
      out_terminate <= 1'b0;
      out_context <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      if (out_load) begin
        if (terminate_load) begin
          out_valid <= 1'b1;
          out_first <= 1'b0;
          out_last <= 1'b1;
          out_terminate <= 1'b1;
          out_context <= terminate_context;
        end else if (skid_load) begin
          out_valid <= 1'b1;
          out_first <= skid_first;
          out_last <= skid_last;
          out_terminate <= 1'b0;
          out_context <= skid_context;
        end else if (upstream_move) begin
          out_valid <= 1'b1;
          out_first <= capture_first;
          out_last <= capture_last;
          out_terminate <= 1'b0;
          out_context <= capture_context;
        end else begin
          out_valid <= 1'b0;
        end
      end
      if (flush) begin
        skid_valid <= 1'b0;
      end else if (out_load && !terminate_load && skid_valid) begin
        skid_valid <= 1'b0;
      end else if (upstream_move && (!out_load || terminate_load)) begin
        skid_valid <= 1'b1;
      end
    end
  end

  // Load zero byte enables while idle, so that they are known from reset
  // on, although the aligner's inputs are not reset. The address changes only
  // with a beat, so that a flush beat carries the address of the beat before.
  always_ff @(posedge core_clk) begin
    if (out_load) begin
      if (terminate_load) begin
        out_be <= 8'd0;
        out_data <= 64'd0;
      end else if (skid_load) begin
        out_addr <= skid_addr;
        out_be <= skid_be;
        out_data <= skid_data;
      end else begin
        if (upstream_move) begin
          out_addr <= aligned_addr;
        end
        out_be <= upstream_move ? aligned_be : 8'd0;
        out_data <= aligned_data;
      end
    end
    if (upstream_move && (!out_load || terminate_load)) begin
      skid_last <= capture_last;
      skid_first <= capture_first;
      skid_context <= capture_context;
      skid_addr <= aligned_addr;
      skid_be <= aligned_be;
      skid_data <= aligned_data;
    end
  end

  assign bw_valid = out_valid;
  assign bw_last = out_last;
  assign bw_addr = out_addr;
  assign bw_be = out_be;
  assign bw_data = out_data;

  // context state
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      context_valid <= 2'b00;
      context_read_done <= 2'b00;
      context_started <= 2'b00;
      context_last_presented <= 2'b00;
      context_terminate <= 2'b00;
      context_rxid <= '0;
      alloc_pointer <= 1'b0;
      read_context <= 1'b0;
      land_pointer <= 1'b0;
    end else begin
      for (int i = 0; i < 2; i++) begin
        if (context_set[i]) begin
          context_valid[i] <= 1'b1;
          context_rxid[i] <= accept_rxid;
          context_read_done[i] <= 1'b0;
          context_started[i] <= 1'b0;
          context_last_presented[i] <= 1'b0;
          context_terminate[i] <= 1'b0;
        end else if (context_clear[i]) begin
          context_valid[i] <= 1'b0;
          context_terminate[i] <= 1'b0;
        end else begin
          context_started[i] <= started[i];
          context_last_presented[i] <= last_presented[i];
          if (token_issue && issue_last && (read_context == 1'(i))) begin
            context_read_done[i] <= 1'b1;
          end
          if (flush && started[i]) begin
            context_read_done[i] <= 1'b1;
          end
          if (out_valid && out_terminate && (out_context == 1'(i))) begin
            context_terminate[i] <= 1'b0;
          end else if (flush && started[i] && !last_presented[i]) begin
            context_terminate[i] <= 1'b1;
          end
        end
      end

      if (done_valid) begin
        land_pointer <= !land_pointer;
      end

      if (flush) begin
        alloc_pointer <= restart_pointer;
        read_context <= restart_pointer;
      end else begin
        if (accept) begin
          alloc_pointer <= !alloc_pointer;
        end
        if (token_issue && issue_last) begin
          read_context <= !read_context;
        end
      end
    end
  end

  always_ff @(posedge core_clk) begin
    for (int i = 0; i < 2; i++) begin
      if (context_set[i]) begin
        context_slot[i] <= accept_slot;
        context_ro[i] <= accept_ro;
        context_len[i] <= accept_len;
        context_last_word[i] <= accept_last_word;
        context_last_beat[i] <= accept_last_beat;
        context_end_lane[i] <= accept_ro[2:0] + accept_len[2:0];
      end
    end
  end

  // in-flight pages, loaded straight from the page map output
  logic second_load;
  logic second_context;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      second_load <= 1'b0;
      second_context <= 1'b0;
      second_valid <= 2'b00;
    end else begin
      second_load <= accept && accept_cross;
      second_context <= alloc_pointer;
      for (int i = 0; i < 2; i++) begin
        if (context_clear[i]) begin
          second_valid[i] <= 1'b0;
        end else if (second_load && (second_context == 1'(i))) begin
          second_valid[i] <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge core_clk) begin
    for (int i = 0; i < 2; i++) begin
      if (context_set[i]) begin
        page[2 * i] <= pm_rd_data;
      end
      if (second_load && (second_context == 1'(i))) begin
        page[2 * i + 1] <= pm_rd_data;
      end
    end
  end

  for (genvar i = 0; i < 2; i++) begin : g_infl
    assign infl_valid[2 * i] = context_valid[i];
    assign infl_valid[2 * i + 1] = second_valid[i];
  end

  assign infl_page = page;

  // landed frame report
  assign land_done = done_valid && !done_terminate;
  assign land_rxid = context_rxid[done_context];
  assign land_ro = context_ro[done_context];
  assign land_len = context_len[done_context];

  assign busy_valid = context_valid;
  assign busy_rxid = context_rxid;
  assign idle = !token_valid && !capture_valid && !skid_valid;

endmodule
