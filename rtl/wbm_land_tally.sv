// Landed bytes of each burst

module wbm_land_tally
  import wbm_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,

  // landed frames
  input  logic                    land_done,
  input  logic [XID_W-1:0]        land_rxid,
  input  logic [11:0]             land_len,

  // exchanges whose burst is landing and not aborted
  input  logic [EXCHANGES-1:0]    counting,

  // context memory, first priority
  output logic                    memory_enable,
  output logic                    memory_write,
  output logic [7:0]              memory_addr,
  output logic [31:0]             memory_wdata,
  input  logic [31:0]             memory_rdata,

  // burst fully landed
  output logic                    complete,
  output logic [XID_W-1:0]        complete_rxid,
  output logic [11:0]             complete_next_start,

  output logic                    idle
);

  localparam int IDX_W = $clog2(EXCHANGES);

  typedef enum logic [1:0] {
    TALLY_IDLE,
    TALLY_CAPTURE,
    TALLY_WRITE
  } tally_state_t;

  tally_state_t             state;
  logic [7:0][XID_W-1:0]    fifo_rxid;
  logic [7:0][11:0]         fifo_len;
  logic [3:0]               write_pointer;
  logic [3:0]               read_pointer;
  logic                     fifo_empty;
  logic                     pop;
  logic [XID_W-1:0]         head_rxid;
  logic [11:0]              head_len;
  logic                     head_counting;

  logic [11:0]              burst_start;
  logic [3:0]               burst_pages;
  logic [15:0]              to_land;
  logic                     last_bytes;

  // Queue the events, which are never refused. Each frame gives at most one,
  // at most six frames are held in slots and write contexts, and a new frame
  // takes at least seven rx_clk cycles to arrive. At three cycles an event,
  // eight entries do not overflow.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fifo_rxid <= '0;
      fifo_len <= '0;
      write_pointer <= '0;
    end else if (land_done) begin
      fifo_rxid[write_pointer[2:0]] <= land_rxid;
      fifo_len[write_pointer[2:0]] <= land_len;
      write_pointer <= write_pointer + 4'd1;
    end
  end

  assign fifo_empty = write_pointer == read_pointer;
  assign head_rxid = fifo_rxid[read_pointer[2:0]];
  assign head_len = fifo_len[read_pointer[2:0]];
  assign head_counting = counting[head_rxid[IDX_W-1:0]];

  // read, capture and write back word 1 of the context
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= TALLY_IDLE;
      read_pointer <= '0;
      burst_start <= '0;
      burst_pages <= '0;
      to_land <= '0;
    end else begin
      case (state)
        TALLY_IDLE: begin
          if (!fifo_empty && head_counting) begin
            state <= TALLY_CAPTURE;
          end
        end
        TALLY_CAPTURE: begin
          burst_start <= memory_rdata[31:20];
          burst_pages <= memory_rdata[19:16];
          to_land <= memory_rdata[15:0];
          state <= TALLY_WRITE;
        end
        TALLY_WRITE: begin
          state <= TALLY_IDLE;
        end
        default: begin
          state <= TALLY_IDLE;
        end
      endcase
      if (pop) begin
        read_pointer <= read_pointer + 4'd1;
      end
    end
  end

  // drop events of exchanges that are not landing a burst
  assign pop = (state == TALLY_IDLE && !fifo_empty && !head_counting) || state == TALLY_WRITE;

  assign last_bytes = {4'd0, head_len} >= to_land;

  // memory access
  assign memory_enable = (state == TALLY_IDLE && !fifo_empty && head_counting) || state == TALLY_WRITE;
  assign memory_write = state == TALLY_WRITE;
  assign memory_addr = {head_rxid, 2'd1};
  assign memory_wdata = {burst_start, burst_pages, last_bytes ? 16'd0 : to_land - {4'd0, head_len}};

  // completion, and the burst range closed at its end
  assign complete = state == TALLY_WRITE && last_bytes;
  assign complete_rxid = head_rxid;
  assign complete_next_start = burst_start + {8'd0, burst_pages};

  assign idle = state == TALLY_IDLE && fifo_empty;

endmodule
