// Receive side of one port

module wbm_rx_side
  import wbm_pkg::*;
(
  input  logic                          rx_clk,
  input  logic                          rx_rst_n,
  input  logic                          scan_en,

  // MAC receive
  input  logic                          mac_rx_valid,
  input  logic                          mac_rx_sof,
  input  logic                          mac_rx_eof,
  input  logic                          mac_rx_err,
  input  logic [31:0]                   mac_rx_data,
  output logic                          mac_credit,

  // frame store write port, one bank per cycle
  output logic [1:0]                    store_write_enable,
  output logic [9:0]                    store_write_address,
  output logic [31:0]                   store_write_data,

  // slot pointers and flush flags
  output logic [2:0]                    write_gray,
  input  logic [2:0]                    free_gray,
  output logic                          rx_request,
  output logic                          rx_acknowledge,
  input  logic                          core_request,
  input  logic                          core_acknowledge,

  // slot descriptors, held while the slot is full
  output logic [SLOTS-1:0][23:0]        slot_sid,
  output logic [SLOTS-1:0][15:0]        slot_oxid,
  output logic [SLOTS-1:0][XID_W-1:0]   slot_rxid,
  output logic [SLOTS-1:0]              slot_rxid_ok,
  output logic [SLOTS-1:0][23:0]        slot_ro,
  output logic [SLOTS-1:0]              slot_ro_high,
  output logic [SLOTS-1:0][11:0]        slot_len,
  output logic [SLOTS-1:0]              slot_bad_frame,
  output logic [SLOTS-1:0]              slot_oversize,

  // drop counters as Gray codes
  output logic [15:0]                   no_credit_gray,
  output logic [15:0]                   closed_drop_gray
);

  // input registers
  logic        in_valid;
  logic        in_sof;
  logic        in_eof;
  logic        in_err;
  logic [31:0] in_data;

  logic        sample_valid;
  logic        sample_sof;
  logic        sample_eof;
  logic        sample_err;
  logic [31:0] sample_data;

  // The MAC may start a frame on the first edge after rx_rst_n rises, but
  // the synchronized reset holds the parser until the second. Two input
  // stages without a reset carry that first word past the release.
  always_ff @(posedge rx_clk) begin
    sample_valid <= mac_rx_valid;
    sample_sof <= mac_rx_sof;
    sample_eof <= mac_rx_eof;
    sample_err <= mac_rx_err;
    sample_data <= mac_rx_data;
    in_valid <= sample_valid;
    in_sof <= sample_sof;
    in_eof <= sample_eof;
    in_err <= sample_err;
    in_data <= sample_data;
  end

  // synchronize the core side's pointer and flags
  logic [2:0] free_gray_sync;
  logic       core_request_sync;
  logic       core_acknowledge_sync;

  wbm_sync #(.WIDTH(3)) u_free_sync (
    .clk(rx_clk),
    .rst_n(rx_rst_n),
    .d(free_gray),
    .q(free_gray_sync)
  );

  wbm_sync #(.WIDTH(2)) u_flag_sync (
    .clk(rx_clk),
    .rst_n(rx_rst_n),
    .d({core_request, core_acknowledge}),
    .q({core_request_sync, core_acknowledge_sync})
  );

  logic [2:0] free_bin;
  assign free_bin = {free_gray_sync[2],
                     free_gray_sync[2] ^ free_gray_sync[1],
                     free_gray_sync[2] ^ free_gray_sync[1] ^ free_gray_sync[0]};

  // flush handshake
  logic open;
  logic handshake_busy;
  logic [2:0] write_bin;
  logic counts_loaded;

  assign handshake_busy = rx_request | rx_acknowledge | core_request_sync | core_acknowledge_sync;

  always_ff @(posedge rx_clk or negedge rx_rst_n) begin
    if (!rx_rst_n) begin
      rx_request <= 1'b1;
      rx_acknowledge <= 1'b0;
      open <= 1'b0;
    end else begin
      if (core_acknowledge_sync && counts_loaded) begin
        rx_request <= 1'b0;
      end
      rx_acknowledge <= core_request_sync;
      if (open) begin
        open <= !handshake_busy;
      end else begin
        open <= !handshake_busy && (free_bin == write_bin);
      end
    end
  end

  // frame parser state
  logic       in_frame;
  logic       holding;
  logic [2:0] header_count;
  logic [9:0] payload_count;
  logic       oversize;
  logic [1:0] fill;

  logic       word_start;
  logic       word_next;
  logic       is_payload;
  logic       payload_fits;
  logic       frame_end;
  logic       abandon;
  logic       abandon_counted;

  assign word_start = in_valid && in_sof;
  assign word_next = in_valid && !in_sof && in_frame;
  assign is_payload = word_next && (header_count == 3'd6);
  assign payload_fits = payload_count != 10'd512;
  assign frame_end = word_next && in_eof;

  // drop the frame being stored if the core side goes away under it
  assign abandon = in_frame && holding && !open;

  // a start word replaces an unfinished frame, which gets no count of its own and whose credit is owed
  assign abandon_counted = abandon && !word_start;

  // slot occupancy and credits still owed to the MAC
  logic [2:0] mac_credits;
  logic [3:0] occupied;
  logic [3:0] occupied_at_start;
  logic [3:0] credit_sum;
  logic       credit_now;
  logic       start_holding;
  logic       start_counted;

  assign occupied = {1'b0, write_bin - free_bin} + {3'd0, in_frame && holding};
  assign occupied_at_start = {1'b0, write_bin - free_bin};
  assign credit_sum = {1'b0, mac_credits} + occupied;
  assign credit_now = open && (credit_sum < 4'd4);
  assign start_holding = word_start && open && (occupied_at_start < 4'd4);
  assign start_counted = word_start && (mac_credits != 3'd0);

  always_ff @(posedge rx_clk or negedge rx_rst_n) begin
    if (!rx_rst_n) begin
      mac_credits <= 3'd4;
      mac_credit <= 1'b0;
    end else begin
      mac_credit <= credit_now;
      mac_credits <= mac_credits + {2'd0, credit_now} - {2'd0, start_counted};
    end
  end

  // frame completion into a slot
  logic complete;
  logic complete_bad;
  logic [9:0] total_words;
  logic [11:0] total_bytes;
  logic complete_oversize;

  assign complete = (frame_end && holding && open) || (word_start && in_eof && start_holding);
  assign complete_bad = word_start || in_err || (header_count < 3'd5);
  assign total_words = payload_count + {9'd0, is_payload && payload_fits};
  assign total_bytes = (total_words == 10'd0) ? 12'd0 : ({total_words, 2'b00} - {10'd0, fill});
  assign complete_oversize = oversize || (is_payload && !payload_fits);

  always_ff @(posedge rx_clk or negedge rx_rst_n) begin
    if (!rx_rst_n) begin
      in_frame <= 1'b0;
      holding <= 1'b0;
      header_count <= 3'd0;
      payload_count <= 10'd0;
      oversize <= 1'b0;
      fill <= 2'd0;
    end else begin
      if (word_start) begin
        in_frame <= !in_eof;
        holding <= start_holding && !in_eof;
        header_count <= 3'd1;
        payload_count <= 10'd0;
        oversize <= 1'b0;
      end else if (word_next) begin
        if (in_eof) begin
          in_frame <= 1'b0;
          holding <= 1'b0;
        end else if (abandon) begin
          holding <= 1'b0;
        end
        if (header_count != 3'd6) begin
          header_count <= header_count + 3'd1;
        end
        if (header_count == 3'd2) begin
          fill <= in_data[1:0];
        end
        if (is_payload && payload_fits) begin
          payload_count <= payload_count + 10'd1;
        end
        if (is_payload && !payload_fits) begin
          oversize <= 1'b1;
        end
      end else if (abandon) begin
        holding <= 1'b0;
      end
    end
  end

  // The write pointer keeps its value through a receive reset, so that its
  // Gray code never jumps, and is cleared only while both sides restart. It
  // is one register, moved only by step and clear requests held in flops
  // without a reset, so that a reset's assertion never changes its input
  // inside its window.
  logic       write_advance;
  logic       write_clear;
  logic [2:0] write_held;
  logic [2:0] write_next;

  always_ff @(posedge rx_clk) begin
    write_advance <= complete;
    write_clear <= rx_request && core_request_sync;
  end

  assign write_held = {write_gray[2], write_gray[2] ^ write_gray[1], write_gray[2] ^ write_gray[1] ^ write_gray[0]};
  assign write_bin = write_clear ? 3'd0 : write_held + {2'd0, write_advance};
  assign write_next = write_held + 3'd1;

  always_ff @(posedge rx_clk) begin
    if (write_clear) begin
      write_gray <= 3'd0;
    end else if (write_advance) begin
      write_gray <= write_next ^ (write_next >> 1);
    end
  end

  // payload word into the frame store through the repeater stage
  logic store_word;
  assign store_word = is_payload && payload_fits && holding && open;

  always_ff @(posedge rx_clk or negedge rx_rst_n) begin
    if (!rx_rst_n) begin
      store_write_enable <= 2'b00;
    end else begin
      store_write_enable <= {store_word && payload_count[0], store_word && !payload_count[0]};
    end
  end

  always_ff @(posedge rx_clk) begin
    store_write_address <= {write_bin[1:0], payload_count[8:1]};
    store_write_data <= in_data;
  end

  // slot descriptors, one clock gate per field group
  logic write_sid;
  logic write_ids;
  logic write_ro;
  logic store_header;

  assign store_header = word_next && holding && open;
  assign write_sid = store_header && (header_count == 3'd1);
  assign write_ids = store_header && (header_count == 3'd4);
  assign write_ro = store_header && (header_count == 3'd5);

  for (genvar s = 0; s < SLOTS; s++) begin : g_slot
    logic this_slot;
    logic sid_clk;
    logic ids_clk;
    logic ro_clk;
    logic end_clk;

    assign this_slot = write_bin[1:0] == 2'(s);

    wbm_clock_gate u_sid_gate (
      .clk(rx_clk),
      .enable(write_sid && this_slot),
      .test_enable(scan_en),
      .gated_clk(sid_clk)
    );

    wbm_clock_gate u_ids_gate (
      .clk(rx_clk),
      .enable(write_ids && this_slot),
      .test_enable(scan_en),
      .gated_clk(ids_clk)
    );

    wbm_clock_gate u_ro_gate (
      .clk(rx_clk),
      .enable(write_ro && this_slot),
      .test_enable(scan_en),
      .gated_clk(ro_clk)
    );

    wbm_clock_gate u_end_gate (
      .clk(rx_clk),
      .enable(complete && this_slot),
      .test_enable(scan_en),
      .gated_clk(end_clk)
    );

    logic [23:0]      sid;
    logic [15:0]      oxid;
    logic [XID_W-1:0] rxid;
    logic             rxid_ok;
    logic [23:0]      ro;
    logic             ro_high;
    logic [11:0]      len;
    logic             bad_frame;
    logic             frame_oversize;

    always_ff @(posedge sid_clk) begin
      sid <= in_data[23:0];
    end

    always_ff @(posedge ids_clk) begin
      oxid <= in_data[31:16];
      rxid <= in_data[XID_W-1:0];
      rxid_ok <= in_data[15:0] < 16'(EXCHANGES);
    end

    always_ff @(posedge ro_clk) begin
      ro <= in_data[23:0];
      ro_high <= |in_data[31:24];
    end

    always_ff @(posedge end_clk) begin
      len <= total_bytes;
      bad_frame <= complete_bad;
      frame_oversize <= complete_oversize;
    end

    assign slot_sid[s] = sid;
    assign slot_oxid[s] = oxid;
    assign slot_rxid[s] = rxid;
    assign slot_rxid_ok[s] = rxid_ok;
    assign slot_ro[s] = ro;
    assign slot_ro_high[s] = ro_high;
    assign slot_len[s] = len;
    assign slot_bad_frame[s] = bad_frame;
    assign slot_oversize[s] = frame_oversize;
  end

  // frames dropped without a slot
  logic count_no_credit;
  logic count_closed;
  logic [15:0] no_credit_count;
  logic [15:0] closed_drop_count;

  assign count_no_credit = word_start && open && !start_holding;
  assign count_closed = (word_start && !open) || abandon_counted;

  always_ff @(posedge rx_clk or negedge rx_rst_n) begin
    if (!rx_rst_n) begin
      no_credit_count <= 16'd0;
      closed_drop_count <= 16'd0;
    end else begin
      if (count_no_credit) begin
        no_credit_count <= no_credit_count + 16'd1;
      end
      if (count_closed) begin
        closed_drop_count <= closed_drop_count + 16'd1;
      end
    end
  end

  // The Gray counts that the core side reads keep their value through a
  // receive reset, because clearing every set bit at once could be read as a
  // count the port never held. They step with the counts, and take the counts
  // since the reset while the core side holds its reading during the flush.
  // They stand still from a receive reset to the load. Steps and loads come
  // from flops without a reset, so that a reset's assertion never changes
  // their inputs inside their window.
  logic        no_credit_step;
  logic        closed_drop_step;
  logic        counts_load;
  logic        counts_live;
  logic [15:0] no_credit_load;
  logic [15:0] closed_drop_load;
  logic [15:0] no_credit_held;
  logic [15:0] closed_drop_held;
  logic [15:0] no_credit_next;
  logic [15:0] closed_drop_next;
  logic [15:0] no_credit_reload;
  logic [15:0] closed_drop_reload;

  always_ff @(posedge rx_clk) begin
    no_credit_step <= count_no_credit;
    closed_drop_step <= count_closed;
    no_credit_load <= no_credit_count;
    closed_drop_load <= closed_drop_count;
    counts_live <= !rx_request;
    counts_load <= rx_request && core_acknowledge_sync;
    counts_loaded <= counts_load;
  end

  always_comb begin
    for (int bit_index = 0; bit_index < 16; bit_index++) begin
      no_credit_held[bit_index] = ^(no_credit_gray >> bit_index);
      closed_drop_held[bit_index] = ^(closed_drop_gray >> bit_index);
    end
  end

  assign no_credit_next = no_credit_held + 16'd1;
  assign closed_drop_next = closed_drop_held + 16'd1;

  // a load takes the count one cycle late, with the step of that cycle
  assign no_credit_reload = no_credit_load + {15'd0, no_credit_step};
  assign closed_drop_reload = closed_drop_load + {15'd0, closed_drop_step};

  always_ff @(posedge rx_clk) begin
    if (counts_load) begin
      no_credit_gray <= no_credit_reload ^ (no_credit_reload >> 1);
      closed_drop_gray <= closed_drop_reload ^ (closed_drop_reload >> 1);
    end else if (counts_live) begin
      if (no_credit_step) begin
        no_credit_gray <= no_credit_next ^ (no_credit_next >> 1);
      end
      if (closed_drop_step) begin
        closed_drop_gray <= closed_drop_next ^ (closed_drop_next >> 1);
      end
    end
  end

endmodule
