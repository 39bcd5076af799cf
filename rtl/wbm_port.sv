// Port partition

module wbm_port
  import wbm_pkg::*;
(
  // west: MAC receive and credit
  input  logic                    rx_clk,
  input  logic                    rx_rst_n,
  input  logic                    mac_rx_valid,
  input  logic                    mac_rx_sof,
  input  logic                    mac_rx_eof,
  input  logic                    mac_rx_err,
  input  logic [31:0]             mac_rx_data,
  output logic                    mac_credit,

  // west: transfer-ready
  output logic                    mac_xrdy_valid,
  output logic                    mac_xrdy_last,
  output logic [31:0]             mac_xrdy_data,
  input  logic                    mac_xrdy_ready,

  // east: core clock and reset
  input  logic                    core_clk,
  input  logic                    core_rst_n,

  // east: buffer write
  output logic                    bw_valid,
  output logic                    bw_last,
  output logic [24:0]             bw_addr,
  output logic [7:0]              bw_be,
  output logic [63:0]             bw_data,
  input  logic                    bw_ready,

  // east: commands
  input  logic                    cmd_valid,
  output logic                    cmd_ready,
  input  logic [1:0]              cmd_op,
  input  logic [15:0]             cmd_oxid,
  input  logic [23:0]             cmd_sid,
  input  logic [LEN_W-1:0]        cmd_len,
  input  logic [3:0]              cmd_quota,
  input  logic [XID_W-1:0]        cmd_rxid,

  // east: reports
  output logic                    rsp_valid,
  input  logic                    rsp_ready,
  output logic [2:0]              rsp_kind,
  output logic [15:0]             rsp_oxid,
  output logic [XID_W-1:0]        rsp_rxid,
  output logic [PAGE_W-1:0]       rsp_page,
  output logic [11:0]             rsp_index,
  output logic [12:0]             rsp_bytes,

  // east: page requests and grants
  output logic                    alloc_req,
  output logic [3:0]              alloc_count,
  input  logic                    alloc_gnt_valid,
  input  logic [PAGE_W-1:0]       alloc_gnt_page,
  input  logic                    alloc_gnt_last,

  // east: in-flight placements
  output logic [INFL-1:0]         infl_valid,
  output logic [INFL*PAGE_W-1:0]  infl_page,

  // east: register bus
  input  logic                    reg_valid,
  input  logic                    reg_write,
  input  logic [7:0]              reg_addr,
  input  logic [31:0]             reg_wdata,
  output logic                    reg_ack,
  output logic [31:0]             reg_rdata,

  // east: scan
  input  logic                    scan_en,
  input  logic                    test_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [PORT_CHAINS-1:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [PORT_CHAINS-1:0]  scan_out
);

  logic core_reset_n;
  logic rx_reset_n;

  // synchronized resets, held released in scan shift
  wbm_reset_sync u_core_reset_sync (
    .clk(core_clk),
    .rst_n_in(core_rst_n),
    .test_mode(test_mode),
    .rst_n_out(core_reset_n)
  );

  wbm_reset_sync u_rx_reset_sync (
    .clk(rx_clk),
    .rst_n_in(rx_rst_n),
    .test_mode(test_mode),
    .rst_n_out(rx_reset_n)
  );

  // exchange registers
  logic [EXCHANGES-1:0]             xch_active;
  logic [EXCHANGES-1:0][23:0]       xch_sid;
  logic [EXCHANGES-1:0][15:0]       xch_oxid;
  logic [EXCHANGES-1:0][11:0]       xch_burst_start;
  logic [EXCHANGES-1:0][23:0]       xch_burst_end;
  logic [EXCHANGES-1:0]             in_use;
  logic [EXCHANGES-1:0]             pending;
  logic [EXCHANGES-1:0]             holds_pages;
  logic [EXCHANGES-1:0]             aborting;
  logic [EXCHANGES-1:0]             counting;
  logic [EXCHANGES-1:0]             complete_ready;
  logic [EXCHANGES-1:0]             abort_ready;
  logic [EXCHANGES-1:0][2:0]        start_slot;

  // landing pipeline interface
  logic [3:0]                       buf_base;
  logic                             pm_rd_en;
  logic [8:0]                       pm_rd_addr;
  logic [15:0]                      pm_rd_data;
  logic                             land_done;
  logic [XID_W-1:0]                 land_rxid;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [23:0]                      land_ro;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [11:0]                      land_len;
  logic                             drop_valid;
  logic [2:0]                       drop_reason;
  logic                             xlat_done;
  logic [2:0]                       slots_waiting;
  logic [1:0]                       busy_valid;
  logic [1:0][XID_W-1:0]            busy_rxid;
  logic [15:0]                      no_credit_count;
  logic [15:0]                      closed_drop_count;

  // command intake
  logic                             held_valid;
  logic                             held_write_ok;
  logic                             held_abort;
  logic [15:0]                      held_oxid;
  logic [23:0]                      held_sid;
  logic [LEN_W-1:0]                 held_len;
  logic [3:0]                       held_quota;
  logic [XID_W-1:0]                 held_rxid;
  logic [3:0]                       held_first_count;
  logic [12:0]                      held_tail;
  logic                             held_taken;

  // exchange control
  logic                             identity_write;
  logic [23:0]                      identity_sid;
  logic [15:0]                      identity_oxid;
  logic                             range_write;
  logic [11:0]                      range_start;
  logic [23:0]                      range_end;
  logic                             to_pending;
  logic                             to_burst;
  logic                             to_empty;
  logic                             to_free;
  logic                             activate;
  logic                             abort;
  logic                             release_index;
  logic [XID_W-1:0]                 target_rxid;
  logic                             queue_push;
  logic [3:0]                       queue_count;
  logic                             queue_cancel;
  logic [XID_W-1:0]                 queue_cancel_rxid;
  logic                             queue_hold;
  logic                             reject;
  logic                             exchange_taken;
  logic                             exchange_freed;

  // pending queue and page requests
  logic                             head_valid;
  logic [XID_W-1:0]                 head_rxid;
  logic [3:0]                       head_count;
  logic                             pop_request;
  logic                             pop_grant;
  logic                             start_valid;
  logic [XID_W-1:0]                 start_rxid;
  logic [3:0]                       start_pages;
  logic                             start_taken;

  // memories
  logic                             tally_enable;
  logic                             tally_write;
  logic [7:0]                       tally_addr;
  logic [31:0]                      tally_wdata;
  logic                             control_enable;
  logic                             control_write;
  logic [7:0]                       control_addr;
  logic [31:0]                      control_wdata;
  logic                             control_grant;
  logic [31:0]                      context_rdata;
  logic                             map_write;
  logic [8:0]                       map_write_addr;
  logic [15:0]                      map_write_data;
  logic                             map_write_accept;
  logic                             map_read;
  logic [8:0]                       map_read_addr;
  logic                             map_read_accept;
  logic [PAGE_W-1:0]                map_rdata;

  // tally
  logic                             complete;
  logic [XID_W-1:0]                 complete_rxid;
  logic [11:0]                      complete_next_start;
  logic                             tally_idle;

  // reports and XFER_RDY
  logic                             report_valid;
  logic                             report_ready;
  logic [2:0]                       report_kind;
  logic [15:0]                      report_oxid;
  logic [XID_W-1:0]                 report_rxid;
  logic [PAGE_W-1:0]                report_page;
  logic [11:0]                      report_index;
  logic [12:0]                      report_bytes;
  logic                             xrdy_start;
  logic                             xrdy_idle;
  logic [23:0]                      xrdy_sid;
  logic [15:0]                      xrdy_oxid;
  logic [23:0]                      xrdy_offset;
  logic [15:0]                      xrdy_length;
  logic [23:0]                      port_id;

  wbm_landing u_landing (
    .rx_clk(rx_clk),
    .rx_rst_n(rx_reset_n),
    .core_clk(core_clk),
    .core_rst_n(core_reset_n),
    .scan_en(scan_en),
    .mac_rx_valid(mac_rx_valid),
    .mac_rx_sof(mac_rx_sof),
    .mac_rx_eof(mac_rx_eof),
    .mac_rx_err(mac_rx_err),
    .mac_rx_data(mac_rx_data),
    .mac_credit(mac_credit),
    .bw_valid(bw_valid),
    .bw_last(bw_last),
    .bw_addr(bw_addr),
    .bw_be(bw_be),
    .bw_data(bw_data),
    .bw_ready(bw_ready),
    .xch_active(xch_active),
    .xch_sid(xch_sid),
    .xch_oxid(xch_oxid),
    .xch_burst_start(xch_burst_start),
    .xch_burst_end(xch_burst_end),
    .buf_base(buf_base),
    .pm_rd_en(pm_rd_en),
    .pm_rd_addr(pm_rd_addr),
    .pm_rd_data(pm_rd_data),
    .land_done(land_done),
    .land_rxid(land_rxid),
    .land_ro(land_ro),
    .land_len(land_len),
    .drop_valid(drop_valid),
    .drop_reason(drop_reason),
    .xlat_done(xlat_done),
    .slots_waiting(slots_waiting),
    .busy_valid(busy_valid),
    .busy_rxid(busy_rxid),
    .infl_valid(infl_valid),
    .infl_page(infl_page),
    .no_credit_count(no_credit_count),
    .closed_drop_count(closed_drop_count)
  );

  wbm_command_intake u_command_intake (
    .clk(core_clk),
    .rst_n(core_reset_n),
    .cmd_valid(cmd_valid),
    .cmd_ready(cmd_ready),
    .cmd_op(cmd_op),
    .cmd_oxid(cmd_oxid),
    .cmd_sid(cmd_sid),
    .cmd_len(cmd_len),
    .cmd_quota(cmd_quota),
    .cmd_rxid(cmd_rxid),
    .held_valid(held_valid),
    .held_write_ok(held_write_ok),
    .held_abort(held_abort),
    .held_oxid(held_oxid),
    .held_sid(held_sid),
    .held_len(held_len),
    .held_quota(held_quota),
    .held_rxid(held_rxid),
    .held_first_count(held_first_count),
    .held_tail(held_tail),
    .held_taken(held_taken)
  );

  wbm_exchange_table u_exchange_table (
    .clk(core_clk),
    .rst_n(core_reset_n),
    .scan_en(scan_en),
    .identity_write(identity_write),
    .identity_rxid(target_rxid),
    .identity_sid(identity_sid),
    .identity_oxid(identity_oxid),
    .range_write(range_write),
    .range_rxid(target_rxid),
    .range_start(range_start),
    .range_end(range_end),
    .complete(complete),
    .complete_rxid(complete_rxid),
    .complete_next_start(complete_next_start),
    .state_rxid(target_rxid),
    .to_pending(to_pending),
    .to_burst(to_burst),
    .to_empty(to_empty),
    .to_free(to_free),
    .request_taken(pop_grant),
    .request_rxid(head_rxid),
    .activate(activate),
    .abort(abort),
    .release_index(release_index),
    .flag_rxid(target_rxid),
    .slots_waiting(slots_waiting),
    .xlat_done(xlat_done),
    .xch_active(xch_active),
    .xch_sid(xch_sid),
    .xch_oxid(xch_oxid),
    .xch_burst_start(xch_burst_start),
    .xch_burst_end(xch_burst_end),
    .in_use(in_use),
    .pending(pending),
    .holds_pages(holds_pages),
    .aborting(aborting),
    .counting(counting),
    .complete_ready(complete_ready),
    .abort_ready(abort_ready)
  );

  wbm_exchange_control u_exchange_control (
    .clk(core_clk),
    .rst_n(core_reset_n),
    .cmd_valid(held_valid),
    .cmd_write_ok(held_write_ok),
    .cmd_abort(held_abort),
    .cmd_oxid(held_oxid),
    .cmd_sid(held_sid),
    .cmd_len(held_len),
    .cmd_quota(held_quota),
    .cmd_rxid(held_rxid),
    .cmd_first_count(held_first_count),
    .cmd_tail(held_tail),
    .cmd_taken(held_taken),
    .in_use(in_use),
    .pending(pending),
    .holds_pages(holds_pages),
    .aborting(aborting),
    .complete_ready(complete_ready),
    .abort_ready(abort_ready),
    .xch_sid(xch_sid),
    .xch_oxid(xch_oxid),
    .identity_write(identity_write),
    .identity_sid(identity_sid),
    .identity_oxid(identity_oxid),
    .range_write(range_write),
    .range_start(range_start),
    .range_end(range_end),
    .to_pending(to_pending),
    .to_burst(to_burst),
    .to_empty(to_empty),
    .to_free(to_free),
    .activate(activate),
    .abort(abort),
    .release_index(release_index),
    .target_rxid(target_rxid),
    .queue_push(queue_push),
    .queue_count(queue_count),
    .queue_cancel(queue_cancel),
    .queue_cancel_rxid(queue_cancel_rxid),
    .queue_hold(queue_hold),
    .start_valid(start_valid),
    .start_rxid(start_rxid),
    .start_pages(start_pages),
    .start_taken(start_taken),
    .memory_enable(control_enable),
    .memory_write(control_write),
    .memory_addr(control_addr),
    .memory_wdata(control_wdata),
    .memory_grant(control_grant),
    .memory_rdata(context_rdata),
    .map_read(map_read),
    .map_read_addr(map_read_addr),
    .map_read_accept(map_read_accept),
    .map_rdata(map_rdata),
    .report_valid(report_valid),
    .report_ready(report_ready),
    .report_kind(report_kind),
    .report_oxid(report_oxid),
    .report_rxid(report_rxid),
    .report_page(report_page),
    .report_index(report_index),
    .report_bytes(report_bytes),
    .xrdy_start(xrdy_start),
    .xrdy_idle(xrdy_idle),
    .xrdy_sid(xrdy_sid),
    .xrdy_oxid(xrdy_oxid),
    .xrdy_offset(xrdy_offset),
    .xrdy_length(xrdy_length),
    .reject(reject),
    .exchange_taken(exchange_taken),
    .exchange_freed(exchange_freed),
    .busy_valid(busy_valid),
    .busy_rxid(busy_rxid),
    .tally_idle(tally_idle)
  );

  wbm_pending_queue u_pending_queue (
    .clk(core_clk),
    .rst_n(core_reset_n),
    .push(queue_push),
    .push_rxid(target_rxid),
    .push_count(queue_count),
    .pop_request(pop_request),
    .pop_hold(queue_hold),
    .pop_grant(pop_grant),
    .cancel(queue_cancel),
    .cancel_rxid(queue_cancel_rxid),
    .head_valid(head_valid),
    .head_rxid(head_rxid),
    .head_count(head_count)
  );

  // page slot of each exchange's next burst
  for (genvar i = 0; i < EXCHANGES; i++) begin : g_start_slot
    assign start_slot[i] = xch_burst_start[i][2:0];
  end

  wbm_page_request u_page_request (
    .clk(core_clk),
    .rst_n(core_reset_n),
    .head_valid(head_valid),
    .head_rxid(head_rxid),
    .head_count(head_count),
    .pop_request(pop_request),
    .pop_grant(pop_grant),
    .start_slot(start_slot),
    .alloc_req(alloc_req),
    .alloc_count(alloc_count),
    .alloc_gnt_valid(alloc_gnt_valid),
    .alloc_gnt_page(alloc_gnt_page),
    .alloc_gnt_last(alloc_gnt_last),
    .map_write(map_write),
    .map_write_addr(map_write_addr),
    .map_write_data(map_write_data),
    .map_write_accept(map_write_accept),
    .start_valid(start_valid),
    .start_rxid(start_rxid),
    .start_pages(start_pages),
    .start_taken(start_taken)
  );

  wbm_page_map u_page_map (
    .clk(core_clk),
    .pm_rd_en(pm_rd_en),
    .pm_rd_addr(pm_rd_addr),
    .pm_rd_data(pm_rd_data),
    .write_request(map_write),
    .write_addr(map_write_addr),
    .write_data(map_write_data),
    .write_accept(map_write_accept),
    .read_request(map_read),
    .read_addr(map_read_addr),
    .read_accept(map_read_accept),
    .rdata(map_rdata)
  );

  wbm_land_tally u_land_tally (
    .clk(core_clk),
    .rst_n(core_reset_n),
    .land_done(land_done),
    .land_rxid(land_rxid),
    .land_len(land_len),
    .counting(counting),
    .memory_enable(tally_enable),
    .memory_write(tally_write),
    .memory_addr(tally_addr),
    .memory_wdata(tally_wdata),
    .memory_rdata(context_rdata),
    .complete(complete),
    .complete_rxid(complete_rxid),
    .complete_next_start(complete_next_start),
    .idle(tally_idle)
  );

  wbm_context_memory u_context_memory (
    .clk(core_clk),
    .tally_enable(tally_enable),
    .tally_write(tally_write),
    .tally_addr(tally_addr),
    .tally_wdata(tally_wdata),
    .control_enable(control_enable),
    .control_write(control_write),
    .control_addr(control_addr),
    .control_wdata(control_wdata),
    .control_grant(control_grant),
    .rdata(context_rdata)
  );

  // report output register
  wbm_skid_buffer #(
    .WIDTH(3 + 16 + XID_W + PAGE_W + 12 + 13)
  ) u_report_output (
    .clk(core_clk),
    .rst_n(core_reset_n),
    .in_valid(report_valid),
    .in_ready(report_ready),
    .in_data({report_kind, report_oxid, report_rxid, report_page, report_index, report_bytes}),
    .out_valid(rsp_valid),
    .out_data({rsp_kind, rsp_oxid, rsp_rxid, rsp_page, rsp_index, rsp_bytes}),
    .out_ready(rsp_ready)
  );

  wbm_xrdy_builder u_xrdy_builder (
    .clk(core_clk),
    .rst_n(core_reset_n),
    .start(xrdy_start),
    .idle(xrdy_idle),
    .sid(xrdy_sid),
    .oxid(xrdy_oxid),
    .rxid(target_rxid),
    .offset(xrdy_offset),
    .length(xrdy_length),
    .port_id(port_id),
    .mac_xrdy_valid(mac_xrdy_valid),
    .mac_xrdy_last(mac_xrdy_last),
    .mac_xrdy_data(mac_xrdy_data),
    .mac_xrdy_ready(mac_xrdy_ready)
  );

  wbm_port_registers u_port_registers (
    .clk(core_clk),
    .rst_n(core_reset_n),
    .scan_en(scan_en),
    .reg_valid(reg_valid),
    .reg_write(reg_write),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .land_done(land_done),
    .drop_valid(drop_valid),
    .drop_reason(drop_reason),
    .reject(reject),
    .exchange_taken(exchange_taken),
    .exchange_freed(exchange_freed),
    .no_credit_count(no_credit_count),
    .closed_drop_count(closed_drop_count),
    .port_id(port_id),
    .buf_base(buf_base)
  );

  // Chains are stitched on the layout database, so scan_in is unused here.
  assign scan_out = '0;

endmodule
