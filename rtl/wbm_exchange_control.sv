// Exchange control sequencer

module wbm_exchange_control
  import wbm_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst_n,

  // held command
  input  logic                              cmd_valid,
  input  logic                              cmd_write_ok,
  input  logic                              cmd_abort,
  input  logic [15:0]                       cmd_oxid,
  input  logic [23:0]                       cmd_sid,
  input  logic [LEN_W-1:0]                  cmd_len,
  input  logic [3:0]                        cmd_quota,
  input  logic [XID_W-1:0]                  cmd_rxid,
  input  logic [3:0]                        cmd_first_count,
  input  logic [12:0]                       cmd_tail,
  output logic                              cmd_taken,

  // exchange table state
  input  logic [EXCHANGES-1:0]              in_use,
  input  logic [EXCHANGES-1:0]              pending,
  input  logic [EXCHANGES-1:0]              holds_pages,
  input  logic [EXCHANGES-1:0]              aborting,
  input  logic [EXCHANGES-1:0]              complete_ready,
  input  logic [EXCHANGES-1:0]              abort_ready,
  input  logic [EXCHANGES-1:0][23:0]        xch_sid,
  input  logic [EXCHANGES-1:0][15:0]        xch_oxid,

  // exchange table writes
  output logic                              identity_write,
  output logic [23:0]                       identity_sid,
  output logic [15:0]                       identity_oxid,
  output logic                              range_write,
  output logic [11:0]                       range_start,
  output logic [23:0]                       range_end,
  output logic                              to_pending,
  output logic                              to_burst,
  output logic                              to_empty,
  output logic                              to_free,
  output logic                              activate,
  output logic                              abort,
  output logic                              release_index,
  output logic [XID_W-1:0]                  target_rxid,

  // pending queue
  output logic                              queue_push,
  output logic [3:0]                        queue_count,
  output logic                              queue_cancel,
  output logic [XID_W-1:0]                  queue_cancel_rxid,
  output logic                              queue_hold,

  // finished grants
  input  logic                              start_valid,
  input  logic [XID_W-1:0]                  start_rxid,
  input  logic [3:0]                        start_pages,
  output logic                              start_taken,

  // context memory, second priority
  output logic                              memory_enable,
  output logic                              memory_write,
  output logic [7:0]                        memory_addr,
  output logic [31:0]                       memory_wdata,
  input  logic                              memory_grant,
  input  logic [31:0]                       memory_rdata,

  // page map reads for reports
  output logic                              map_read,
  output logic [8:0]                        map_read_addr,
  input  logic                              map_read_accept,
  input  logic [PAGE_W-1:0]                 map_rdata,

  // reports
  output logic                              report_valid,
  input  logic                              report_ready,
  output logic [2:0]                        report_kind,
  output logic [15:0]                       report_oxid,
  output logic [XID_W-1:0]                  report_rxid,
  output logic [PAGE_W-1:0]                 report_page,
  output logic [11:0]                       report_index,
  output logic [12:0]                       report_bytes,

  // XFER_RDY builder
  output logic                              xrdy_start,
  input  logic                              xrdy_idle,
  output logic [23:0]                       xrdy_sid,
  output logic [15:0]                       xrdy_oxid,
  output logic [23:0]                       xrdy_offset,
  output logic [15:0]                       xrdy_length,

  // counters
  output logic                              reject,
  output logic                              exchange_taken,
  output logic                              exchange_freed,

  // landing state
  input  logic [1:0]                        busy_valid,
  input  logic [1:0][XID_W-1:0]             busy_rxid,
  input  logic                              tally_idle
);

  localparam int IDX_W = $clog2(EXCHANGES);

  typedef enum logic [4:0] {
    SEQ_IDLE,
    SEQ_COMMAND,
    SEQ_COMMAND_WORDS,
    SEQ_READ,
    SEQ_READ_END,
    SEQ_START_SIZE,
    SEQ_START_SUM,
    SEQ_START_RANGE,
    SEQ_START_REMAIN,
    SEQ_START_XRDY,
    SEQ_ABORT_WAIT,
    SEQ_PAGE_READ,
    SEQ_PAGE_CAPTURE,
    SEQ_PAGE_REPORT,
    SEQ_FINISH
  } sequence_state_t;

  typedef enum logic [1:0] {
    JOB_START,
    JOB_COMPLETE,
    JOB_ABORT
  } job_t;

  sequence_state_t   state;
  job_t              job;
  logic [XID_W-1:0]  job_rxid;
  logic [3:0]        job_pages;
  logic              job_holds_pages;

  // context fields, words 0 to 3
  logic [3:0]        field_quota;
  logic [23:0]       field_remain;
  logic [11:0]       field_start;
  logic [3:0]        field_pages;
  logic [15:0]       field_oxid;
  logic [12:0]       field_tail;
  logic [23:0]       field_sid;

  logic [1:0]        read_word;
  logic              capture_valid;
  logic [1:0]        capture_word;
  logic [1:0]        write_word;

  logic [11:0]       burst_start;
  logic [15:0]       burst_length;
  logic [23:0]       burst_end;
  logic [23:0]       burst_remain;
  logic [3:0]        next_count;

  logic [3:0]        page_step;
  logic [PAGE_W-1:0] page_number;
  logic [11:0]       page_index;
  logic              page_last;

  logic              free_found;
  logic [XID_W-1:0]  free_lowest;
  logic              free_valid;
  logic [XID_W-1:0]  free_rxid;
  logic              complete_valid;
  logic [XID_W-1:0]  complete_rxid;
  logic              abort_valid;
  logic [XID_W-1:0]  abort_rxid;
  logic [EXCHANGES-1:0] abort_landed;

  logic              cancel_request;
  logic              command_index_ok;
  logic              command_abort_ok;
  logic              command_identity_ok;
  logic              command_target_pending;
  logic              job_aborting;
  logic              busy_match;
  logic [12:0]       remain_pages;

  // lowest free index and lowest ready exchanges
  always_comb begin
    free_found = 1'b0;
    free_lowest = '0;
    complete_valid = 1'b0;
    complete_rxid = '0;
    abort_valid = 1'b0;
    abort_rxid = '0;
    for (int i = EXCHANGES - 1; i >= 0; i--) begin
      if (!in_use[i]) begin
        free_found = 1'b1;
        free_lowest = XID_W'(i);
      end
      if (complete_ready[i]) begin
        complete_valid = 1'b1;
        complete_rxid = XID_W'(i);
      end
      if (abort_ready[i] && abort_landed[i]) begin
        abort_valid = 1'b1;
        abort_rxid = XID_W'(i);
      end
    end
  end

  // aborted exchanges with no frame still landing
  always_comb begin
    for (int i = 0; i < EXCHANGES; i++) begin
      abort_landed[i] = !(busy_valid[0] && busy_rxid[0] == XID_W'(i)) &&
                        !(busy_valid[1] && busy_rxid[1] == XID_W'(i));
    end
  end

  // Register the free index to shorten the path to the clock gates. Only
  // this sequencer frees or takes an index, and it passes through SEQ_IDLE
  // before the next command, so the registered value is never stale.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      free_valid <= 1'b0;
      free_rxid <= '0;
    end else begin
      free_valid <= free_found;
      free_rxid <= free_lowest;
    end
  end

  // abort target checks
  assign command_index_ok = {1'b0, cmd_rxid} < (XID_W + 1)'(EXCHANGES);
  // An abort must name the write it ends, or one sent before its DONE was
  // seen would end the next exchange that took the same index.
  assign command_identity_ok = xch_sid[cmd_rxid[IDX_W-1:0]] == cmd_sid && xch_oxid[cmd_rxid[IDX_W-1:0]] == cmd_oxid;
  assign command_abort_ok = command_index_ok && command_identity_ok && in_use[cmd_rxid[IDX_W-1:0]] && !aborting[cmd_rxid[IDX_W-1:0]];
  assign command_target_pending = pending[cmd_rxid[IDX_W-1:0]];
  assign job_aborting = aborting[job_rxid[IDX_W-1:0]];

  // frames of the exchange still landing
  assign busy_match = (busy_valid[0] && busy_rxid[0] == job_rxid) ||
                      (busy_valid[1] && busy_rxid[1] == job_rxid);

  // sequence
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= SEQ_IDLE;
      job <= JOB_START;
      job_rxid <= '0;
      job_pages <= '0;
      job_holds_pages <= 1'b0;
      read_word <= '0;
      write_word <= '0;
      page_step <= '0;
    end else begin
      case (state)
        SEQ_IDLE: begin
          read_word <= '0;
          page_step <= '0;
          // Take a job only once its wait on the MAC or the buffer port is
          // over, so that a stalled port never holds up the commands.
          if (start_valid && xrdy_idle) begin
            state <= SEQ_READ;
            job <= JOB_START;
            job_rxid <= start_rxid;
            job_pages <= start_pages;
          end else if (abort_valid && tally_idle && xrdy_idle) begin
            state <= SEQ_READ;
            job <= JOB_ABORT;
            job_rxid <= abort_rxid;
            job_holds_pages <= holds_pages[abort_rxid[IDX_W-1:0]];
          end else if (complete_valid) begin
            state <= SEQ_READ;
            job <= JOB_COMPLETE;
            job_rxid <= complete_rxid;
          end else if (cmd_valid) begin
            state <= SEQ_COMMAND;
          end
        end

        SEQ_COMMAND: begin
          if (cmd_write_ok && free_valid) begin
            if (report_ready && memory_grant) begin
              state <= SEQ_COMMAND_WORDS;
              job_rxid <= free_rxid;
              write_word <= 2'd1;
            end
          end else if (cmd_abort && command_abort_ok) begin
            state <= SEQ_IDLE;
          end else if (report_ready) begin
            state <= SEQ_IDLE;
          end
        end

        SEQ_COMMAND_WORDS: begin
          if (memory_grant) begin
            write_word <= write_word + 2'd1;
            if (write_word == 2'd3) begin
              state <= SEQ_IDLE;
            end
          end
        end

        SEQ_READ: begin
          if (memory_grant) begin
            read_word <= read_word + 2'd1;
            if (read_word == 2'd3) begin
              state <= SEQ_READ_END;
            end
          end
        end

        SEQ_READ_END: begin
          case (job)
            JOB_START: state <= SEQ_START_SIZE;
            JOB_ABORT: state <= SEQ_ABORT_WAIT;
            default: state <= SEQ_PAGE_READ;
          endcase
        end

        SEQ_START_SIZE: begin
          state <= SEQ_START_SUM;
        end

        SEQ_START_SUM: begin
          state <= SEQ_START_RANGE;
        end

        SEQ_START_RANGE: begin
          if (memory_grant) begin
            state <= SEQ_START_REMAIN;
          end
        end

        SEQ_START_REMAIN: begin
          if (memory_grant) begin
            state <= job_aborting ? SEQ_IDLE : SEQ_START_XRDY;
          end
        end

        SEQ_START_XRDY: begin
          if (xrdy_idle) begin
            state <= SEQ_IDLE;
          end
        end

        // Wait for the frames already accepted to land, and for an XFER_RDY
        // in progress to end, so that none leaves after ABORT_DONE.
        SEQ_ABORT_WAIT: begin
          if (!busy_match && tally_idle && xrdy_idle) begin
            state <= job_holds_pages ? SEQ_PAGE_READ : SEQ_FINISH;
          end
        end

        SEQ_PAGE_READ: begin
          if (map_read_accept) begin
            state <= SEQ_PAGE_CAPTURE;
          end
        end

        SEQ_PAGE_CAPTURE: begin
          state <= SEQ_PAGE_REPORT;
        end

        SEQ_PAGE_REPORT: begin
          if (report_ready) begin
            page_step <= page_step + 4'd1;
            state <= page_last ? SEQ_FINISH : SEQ_PAGE_READ;
          end
        end

        SEQ_FINISH: begin
          if (job == JOB_ABORT || (!job_aborting && field_remain == '0)) begin
            if (report_ready) begin
              state <= SEQ_IDLE;
            end
          end else begin
            state <= SEQ_IDLE;
          end
        end

        default: begin
          state <= SEQ_IDLE;
        end
      endcase
    end
  end

  // capture context words, straight from the macro
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      capture_valid <= 1'b0;
      capture_word <= '0;
    end else begin
      capture_valid <= state == SEQ_READ && memory_grant;
      capture_word <= read_word;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      field_quota <= '0;
      field_remain <= '0;
      field_start <= '0;
      field_pages <= '0;
      field_oxid <= '0;
      field_tail <= '0;
      field_sid <= '0;
    end else if (capture_valid) begin
      case (capture_word)
        2'd0: begin
          field_quota <= memory_rdata[31:28];
          field_remain <= memory_rdata[23:0];
        end
        2'd1: begin
          field_start <= memory_rdata[31:20];
          field_pages <= memory_rdata[19:16];
        end
        2'd2: begin
          field_oxid <= memory_rdata[31:16];
          field_tail <= memory_rdata[12:0];
        end
        default: begin
          field_sid <= memory_rdata[23:0];
        end
      endcase
    end
  end

  // burst size, in two steps
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      burst_start <= '0;
      burst_length <= '0;
      burst_end <= '0;
      burst_remain <= '0;
    end else if (state == SEQ_START_SIZE) begin
      burst_start <= field_start + {8'd0, field_pages};
      if (field_remain < {8'd0, job_pages, 12'd0}) begin
        burst_length <= field_remain[15:0];
      end else begin
        burst_length <= {job_pages, 12'd0};
      end
    end else if (state == SEQ_START_SUM) begin
      burst_end <= {burst_start, 12'd0} + {8'd0, burst_length};
      burst_remain <= field_remain - {8'd0, burst_length};
    end
  end

  // pages of the next burst
  assign remain_pages = {1'b0, field_remain[23:12]} + {12'd0, field_remain[11:0] != 12'd0};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      next_count <= '0;
    end else if (remain_pages < {9'd0, field_quota}) begin
      next_count <= remain_pages[3:0];
    end else begin
      next_count <= field_quota;
    end
  end

  // page read for a report
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      page_number <= '0;
    end else if (state == SEQ_PAGE_CAPTURE) begin
      page_number <= map_rdata;
    end
  end

  assign page_index = field_start + {8'd0, page_step};
  assign page_last = page_step + 4'd1 == field_pages;
  assign map_read = state == SEQ_PAGE_READ;
  assign map_read_addr = {job_rxid, page_index[2:0]};

  // outputs of each step
  always_comb begin
    cmd_taken = 1'b0;
    identity_write = 1'b0;
    identity_sid = cmd_sid;
    identity_oxid = cmd_oxid;
    range_write = 1'b0;
    range_start = '0;
    range_end = '0;
    to_pending = 1'b0;
    to_burst = 1'b0;
    to_empty = 1'b0;
    to_free = 1'b0;
    activate = 1'b0;
    abort = 1'b0;
    release_index = 1'b0;
    target_rxid = job_rxid;
    queue_push = 1'b0;
    queue_count = next_count;
    cancel_request = 1'b0;
    start_taken = 1'b0;
    memory_enable = 1'b0;
    memory_write = 1'b0;
    memory_addr = {job_rxid, read_word};
    memory_wdata = '0;
    report_valid = 1'b0;
    report_kind = RSP_PAGE;
    report_oxid = field_oxid;
    report_rxid = job_rxid;
    report_page = '0;
    report_index = '0;
    report_bytes = '0;
    xrdy_start = 1'b0;
    reject = 1'b0;
    exchange_taken = 1'b0;
    exchange_freed = 1'b0;

    case (state)
      SEQ_IDLE: begin
        start_taken = start_valid && xrdy_idle;
      end

      // take a free index and write word 0 with the registers
      SEQ_COMMAND: begin
        report_oxid = cmd_oxid;
        report_rxid = '0;
        if (cmd_write_ok && free_valid) begin
          target_rxid = free_rxid;
          memory_enable = report_ready;
          memory_write = 1'b1;
          memory_addr = {free_rxid, 2'd0};
          memory_wdata = {cmd_quota, 4'd0, cmd_len};
          if (report_ready && memory_grant) begin
            identity_write = 1'b1;
            range_write = 1'b1;
            to_pending = 1'b1;
            activate = 1'b1;
            queue_push = 1'b1;
            queue_count = cmd_first_count;
            report_valid = 1'b1;
            report_kind = RSP_ACCEPT;
            report_rxid = free_rxid;
            exchange_taken = 1'b1;
          end
        end else if (cmd_abort && command_abort_ok) begin
          target_rxid = cmd_rxid;
          abort = 1'b1;
          cmd_taken = 1'b1;
          if (command_target_pending) begin
            cancel_request = 1'b1;
            to_empty = 1'b1;
          end
        end else begin
          report_valid = report_ready;
          report_kind = RSP_REJECT;
          if (cmd_abort) begin
            report_rxid = cmd_rxid;
          end
          reject = report_ready;
          cmd_taken = report_ready;
        end
      end

      // words 1 to 3 of a new exchange
      SEQ_COMMAND_WORDS: begin
        memory_enable = 1'b1;
        memory_write = 1'b1;
        memory_addr = {job_rxid, write_word};
        case (write_word)
          2'd1: memory_wdata = 32'd0;
          2'd2: memory_wdata = {cmd_oxid, 3'd0, cmd_tail};
          default: memory_wdata = {8'd0, cmd_sid};
        endcase
        cmd_taken = memory_grant && write_word == 2'd3;
      end

      SEQ_READ: begin
        memory_enable = 1'b1;
      end

      // open the burst range, then store what remains
      SEQ_START_RANGE: begin
        memory_enable = 1'b1;
        memory_write = 1'b1;
        memory_addr = {job_rxid, 2'd1};
        memory_wdata = {burst_start, job_pages, burst_length};
        range_start = burst_start;
        range_end = burst_end;
        range_write = memory_grant;
        to_burst = memory_grant;
      end

      SEQ_START_REMAIN: begin
        memory_enable = 1'b1;
        memory_write = 1'b1;
        memory_addr = {job_rxid, 2'd0};
        memory_wdata = {field_quota, 4'd0, burst_remain};
      end

      SEQ_START_XRDY: begin
        xrdy_start = xrdy_idle;
      end

      SEQ_PAGE_REPORT: begin
        report_valid = report_ready;
        report_page = page_number;
        report_index = page_index;
        if (job == JOB_ABORT) begin
          report_kind = RSP_ABORT_PAGE;
        end else if (page_last && field_remain == '0) begin
          report_bytes = field_tail;
        end else begin
          report_bytes = 13'd4096;
        end
      end

      // end the job
      SEQ_FINISH: begin
        if (job == JOB_ABORT) begin
          report_valid = report_ready;
          report_kind = RSP_ABORT_DONE;
          to_free = report_ready;
          release_index = report_ready;
          exchange_freed = report_ready;
        end else if (job_aborting) begin
          to_empty = 1'b1;
        end else if (field_remain == '0) begin
          report_valid = report_ready;
          report_kind = RSP_DONE;
          to_free = report_ready;
          release_index = report_ready;
          exchange_freed = report_ready;
        end else begin
          queue_push = 1'b1;
          to_pending = 1'b1;
        end
      end

      default: ;
    endcase
  end

  // Withdraw an aborted request one cycle later, to keep the queue off the
  // command's decode path. Pops are held while a command waits and in that
  // cycle, so an abort never races the page requester for the head.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_cancel <= 1'b0;
      queue_cancel_rxid <= '0;
    end else begin
      queue_cancel <= cancel_request;
      queue_cancel_rxid <= cmd_rxid;
    end
  end

  assign queue_hold = cmd_valid || queue_cancel;

  // XFER_RDY fields
  assign xrdy_sid = field_sid;
  assign xrdy_oxid = field_oxid;
  assign xrdy_offset = {burst_start, 12'd0};
  assign xrdy_length = burst_length;

endmodule
