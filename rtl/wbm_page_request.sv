// Page requests and grant buffer

module wbm_page_request
  import wbm_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,

  // head of the pending queue
  input  logic                          head_valid,
  input  logic [XID_W-1:0]              head_rxid,
  input  logic [3:0]                    head_count,
  output logic                          pop_request,
  input  logic                          pop_grant,

  // page slot where each exchange's next burst starts
  input  logic [EXCHANGES-1:0][2:0]     start_slot,

  // partition pins
  output logic                          alloc_req,
  output logic [3:0]                    alloc_count,
  input  logic                          alloc_gnt_valid,
  input  logic [PAGE_W-1:0]             alloc_gnt_page,
  input  logic                          alloc_gnt_last,

  // page map writes
  output logic                          map_write,
  output logic [8:0]                    map_write_addr,
  output logic [15:0]                   map_write_data,
  input  logic                          map_write_accept,

  // finished grant, handed to the exchange control
  output logic                          start_valid,
  output logic [XID_W-1:0]              start_rxid,
  output logic [3:0]                    start_pages,
  input  logic                          start_taken
);

  localparam int IDX_W = $clog2(EXCHANGES);

  typedef enum logic [1:0] {
    REQ_IDLE,
    REQ_GRANT,
    REQ_DRAIN,
    REQ_START
  } request_state_t;

  request_state_t       state;
  logic                 grant_valid;
  logic [PAGE_W-1:0]    grant_page;
  logic                 grant_last;
  logic [2:0]           slot_base;
  logic [3:0]           granted;

  logic [7:0][PAGE_W-1:0] fifo_page;
  logic [7:0][2:0]        fifo_slot;
  logic [3:0]             write_pointer;
  logic [3:0]             read_pointer;
  logic                   fifo_empty;
  logic                   fifo_push;

  // register the grant pins
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      grant_valid <= 1'b0;
      grant_page <= '0;
      grant_last <= 1'b0;
    end else begin
      grant_valid <= alloc_gnt_valid;
      grant_page <= alloc_gnt_page;
      grant_last <= alloc_gnt_last;
    end
  end

  assign pop_request = state == REQ_IDLE && head_valid;
  assign fifo_push = state == REQ_GRANT && grant_valid;

  // alloc_req drops in the cycle after the last grant, so the last grant pin
  // reaches this flop through one gate instead of the input register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      alloc_req <= 1'b0;
      alloc_count <= '0;
    end else if (pop_grant) begin
      alloc_req <= 1'b1;
      alloc_count <= head_count;
    end else if (alloc_gnt_valid && alloc_gnt_last) begin
      alloc_req <= 1'b0;
    end
  end

  // request sequence
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= REQ_IDLE;
      start_rxid <= '0;
      slot_base <= '0;
      granted <= '0;
    end else begin
      case (state)
        REQ_IDLE: begin
          if (pop_grant) begin
            state <= REQ_GRANT;
            start_rxid <= head_rxid;
            slot_base <= start_slot[head_rxid[IDX_W-1:0]];
            granted <= '0;
          end
        end
        REQ_GRANT: begin
          if (grant_valid) begin
            granted <= granted + 4'd1;
            if (grant_last) begin
              state <= REQ_DRAIN;
            end
          end
        end
        REQ_DRAIN: begin
          if (fifo_empty) begin
            state <= REQ_START;
          end
        end
        REQ_START: begin
          if (start_taken) begin
            state <= REQ_IDLE;
          end
        end
        default: begin
          state <= REQ_IDLE;
        end
      endcase
    end
  end

  assign start_valid = state == REQ_START;
  assign start_pages = granted;

  // grant buffer, so that no page is lost while translation holds the map
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fifo_page <= '0;
      fifo_slot <= '0;
      write_pointer <= '0;
      read_pointer <= '0;
    end else begin
      if (fifo_push) begin
        fifo_page[write_pointer[2:0]] <= grant_page;
        fifo_slot[write_pointer[2:0]] <= slot_base + granted[2:0];
        write_pointer <= write_pointer + 4'd1;
      end
      if (map_write_accept) begin
        read_pointer <= read_pointer + 4'd1;
      end
    end
  end

  assign fifo_empty = write_pointer == read_pointer;

  // page map entry {valid, page}
  assign map_write = !fifo_empty;
  assign map_write_addr = {start_rxid, fifo_slot[read_pointer[2:0]]};
  assign map_write_data = {1'b1, 3'b000, fifo_page[read_pointer[2:0]]};

endmodule
