// Core side of the slot pointers and flush handshake

module wbm_slot_crossing (
  input  logic        core_clk,
  input  logic        core_rst_n,

  // receive side, unsynchronized
  input  logic [2:0]  write_gray,
  input  logic        rx_request,
  input  logic        rx_acknowledge,

  // to the receive side
  output logic [2:0]  free_gray,
  output logic        core_request,
  output logic        core_acknowledge,

  // slot state for translation and the write path
  input  logic        translate_done,
  input  logic [3:0]  slot_release,
  input  logic        pipeline_idle,
  output logic        flush,
  output logic        discard,
  output logic        slot_ready,
  output logic [1:0]  read_slot,
  output logic [2:0]  slots_waiting,
  output logic        rx_flush
);

  // synchronize the receive side's pointer and flags
  logic [2:0] write_gray_sync;
  logic       rx_request_sync;
  logic       rx_acknowledge_sync;

  wbm_sync #(.WIDTH(3)) u_write_sync (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .d(write_gray),
    .q(write_gray_sync)
  );

  wbm_sync #(.WIDTH(2)) u_flag_sync (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .d({rx_request, rx_acknowledge}),
    .q({rx_request_sync, rx_acknowledge_sync})
  );

  // the synchronized pointer is valid two cycles after a core reset
  logic [1:0] sync_filled;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      sync_filled <= 2'b00;
    end else begin
      sync_filled <= {sync_filled[0], 1'b1};
    end
  end

  logic [2:0] write_bin;
  assign write_bin = {write_gray_sync[2],
                      write_gray_sync[2] ^ write_gray_sync[1],
                      write_gray_sync[2] ^ write_gray_sync[1] ^ write_gray_sync[0]};

  // Read and free pointers keep their value through a core reset, so that
  // the free pointer only steps. Each is one register, moved only by step and
  // clear requests held in flops without a reset, so that a reset's assertion
  // never changes a kept pointer's input inside its window.
  logic [2:0] read_pointer;
  logic [2:0] read_position;
  logic [2:0] free_held;
  logic [2:0] free_pointer;
  logic [2:0] free_next;
  logic [3:0] slot_done;
  logic       clear_pointers;
  logic       aligned;
  logic       read_step;
  logic       free_step;
  logic       read_advance;
  logic       free_advance;
  logic       pointer_clear;

  // pointers as they stand, with a step or clear still on its way
  assign free_held = {free_gray[2], free_gray[2] ^ free_gray[1], free_gray[2] ^ free_gray[1] ^ free_gray[0]};
  assign read_position = pointer_clear ? 3'd0 : read_pointer + {2'd0, read_advance};
  assign free_pointer = pointer_clear ? 3'd0 : free_held + {2'd0, free_advance};

  assign flush = core_request | core_acknowledge | rx_request_sync;
  assign rx_flush = rx_request_sync;
  assign clear_pointers = core_request && rx_request_sync;
  assign aligned = sync_filled[1] && (read_position == write_bin) && (free_pointer == read_position);
  assign read_step = flush ? (sync_filled[1] && !clear_pointers && (read_position != write_bin)) : translate_done;

  // slots given up after a core reset need no report, because the exchanges went with it
  assign discard = flush && !core_request && read_step;
  // Translation takes a slot only once a step has reached the pointer, so
  // that the slot select comes straight from the register
  assign slot_ready = !flush && !read_advance && (read_pointer != write_bin);
  assign read_slot = read_pointer[1:0];
  assign free_step = flush ? (free_pointer != read_position) : slot_done[free_pointer[1:0]];

  // hold the requests for one cycle
  always_ff @(posedge core_clk) begin
    read_advance <= read_step;
    free_advance <= free_step;
    pointer_clear <= clear_pointers;
  end

  always_ff @(posedge core_clk) begin
    if (pointer_clear) begin
      read_pointer <= 3'd0;
    end else if (read_advance) begin
      read_pointer <= read_pointer + 3'd1;
    end
  end

  assign free_next = free_held + 3'd1;

  always_ff @(posedge core_clk) begin
    if (pointer_clear) begin
      free_gray <= 3'd0;
    end else if (free_advance) begin
      free_gray <= free_next ^ (free_next >> 1);
    end
  end

  // slots whose last word has been read or whose frame was dropped
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      slot_done <= 4'd0;
    end else if (flush) begin
      slot_done <= 4'd0;
    end else begin
      slot_done <= (slot_done | slot_release) & ~(4'(free_step) << free_pointer[1:0]);
    end
  end

  // flush handshake flags
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      core_request <= 1'b1;
      core_acknowledge <= 1'b0;
    end else begin
      if (rx_acknowledge_sync && aligned && pipeline_idle) begin
        core_request <= 1'b0;
      end
      if (!rx_request_sync) begin
        core_acknowledge <= 1'b0;
      end else if (!core_request && aligned && pipeline_idle) begin
        core_acknowledge <= 1'b1;
      end
    end
  end

  // complete slots not yet taken by translation
  assign slots_waiting = core_request ? 3'd0 : (write_bin - read_position);

endmodule
