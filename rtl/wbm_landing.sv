// Landing pipeline of one port

module wbm_landing
  import wbm_pkg::*;
(
  // clocks and synchronized resets
  input  logic                              rx_clk,
  input  logic                              rx_rst_n,
  input  logic                              core_clk,
  input  logic                              core_rst_n,
  input  logic                              scan_en,

  // MAC receive (partition pins)
  input  logic                              mac_rx_valid,
  input  logic                              mac_rx_sof,
  input  logic                              mac_rx_eof,
  input  logic                              mac_rx_err,
  input  logic [31:0]                       mac_rx_data,
  output logic                              mac_credit,

  // buffer write (partition pins)
  output logic                              bw_valid,
  output logic                              bw_last,
  output logic [24:0]                       bw_addr,
  output logic [7:0]                        bw_be,
  output logic [63:0]                       bw_data,
  input  logic                              bw_ready,

  // exchange state for the lookup
  input  logic [EXCHANGES-1:0]              xch_active,
  input  logic [EXCHANGES-1:0][23:0]        xch_sid,
  input  logic [EXCHANGES-1:0][15:0]        xch_oxid,
  input  logic [EXCHANGES-1:0][11:0]        xch_burst_start,
  input  logic [EXCHANGES-1:0][23:0]        xch_burst_end,
  input  logic [3:0]                        buf_base,

  // page map read, first priority; data the cycle after
  output logic                              pm_rd_en,
  output logic [8:0]                        pm_rd_addr,
  input  logic [15:0]                       pm_rd_data,

  // frame outcomes
  output logic                              land_done,
  output logic [XID_W-1:0]                  land_rxid,
  output logic [23:0]                       land_ro,
  output logic [11:0]                       land_len,
  output logic                              drop_valid,
  output logic [2:0]                        drop_reason,
  output logic                              xlat_done,
  output logic [2:0]                        slots_waiting,
  output logic [1:0]                        busy_valid,
  output logic [1:0][XID_W-1:0]             busy_rxid,

  // in-flight pages (partition pins)
  output logic [INFL-1:0]                   infl_valid,
  output logic [INFL*PAGE_W-1:0]            infl_page,

  // receive-side counters, in the core domain
  output logic [15:0]                       no_credit_count,
  output logic [15:0]                       closed_drop_count
);

  // the entry's valid bit is not checked, because the range check already keeps frames inside the burst
  logic [15:PAGE_W] unused_entry_bits;
  assign unused_entry_bits = pm_rd_data[15:PAGE_W];

  // receive side
  logic [1:0]                 store_write_enable;
  logic [9:0]                 store_write_address;
  logic [31:0]                store_write_data;
  logic [2:0]                 write_gray;
  logic [2:0]                 free_gray;
  logic                       rx_request;
  logic                       rx_acknowledge;
  logic                       core_request;
  logic                       core_acknowledge;
  logic [SLOTS-1:0][23:0]     slot_sid;
  logic [SLOTS-1:0][15:0]     slot_oxid;
  logic [SLOTS-1:0][XID_W-1:0] slot_rxid;
  logic [SLOTS-1:0]           slot_rxid_ok;
  logic [SLOTS-1:0][23:0]     slot_ro;
  logic [SLOTS-1:0]           slot_ro_high;
  logic [SLOTS-1:0][11:0]     slot_len;
  logic [SLOTS-1:0]           slot_bad_frame;
  logic [SLOTS-1:0]           slot_oversize;
  logic [15:0]                no_credit_gray;
  logic [15:0]                closed_drop_gray;

  wbm_rx_side u_rx_side (
    .rx_clk(rx_clk),
    .rx_rst_n(rx_rst_n),
    .scan_en(scan_en),
    .mac_rx_valid(mac_rx_valid),
    .mac_rx_sof(mac_rx_sof),
    .mac_rx_eof(mac_rx_eof),
    .mac_rx_err(mac_rx_err),
    .mac_rx_data(mac_rx_data),
    .mac_credit(mac_credit),
    .store_write_enable(store_write_enable),
    .store_write_address(store_write_address),
    .store_write_data(store_write_data),
    .write_gray(write_gray),
    .free_gray(free_gray),
    .rx_request(rx_request),
    .rx_acknowledge(rx_acknowledge),
    .core_request(core_request),
    .core_acknowledge(core_acknowledge),
    .slot_sid(slot_sid),
    .slot_oxid(slot_oxid),
    .slot_rxid(slot_rxid),
    .slot_rxid_ok(slot_rxid_ok),
    .slot_ro(slot_ro),
    .slot_ro_high(slot_ro_high),
    .slot_len(slot_len),
    .slot_bad_frame(slot_bad_frame),
    .slot_oversize(slot_oversize),
    .no_credit_gray(no_credit_gray),
    .closed_drop_gray(closed_drop_gray)
  );

  // frame store
  logic        store_read_enable;
  logic [9:0]  store_read_address;
  logic [63:0] store_read_data;

  wbm_frame_store u_frame_store (
    .rx_clk(rx_clk),
    .write_enable(store_write_enable),
    .write_address(store_write_address),
    .write_data(store_write_data),
    .core_clk(core_clk),
    .read_enable(store_read_enable),
    .read_address(store_read_address),
    .read_data(store_read_data)
  );

  // slot pointers on the core side
  logic       translate_done;
  logic [3:0] drop_release;
  logic [3:0] read_release;
  logic       write_path_idle;
  logic       translate_busy;
  logic       flush;
  logic       discard;
  logic       slot_ready;
  logic [1:0] read_slot;
  logic       rx_flush;

  wbm_slot_crossing u_slot_crossing (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .write_gray(write_gray),
    .rx_request(rx_request),
    .rx_acknowledge(rx_acknowledge),
    .free_gray(free_gray),
    .core_request(core_request),
    .core_acknowledge(core_acknowledge),
    .translate_done(translate_done),
    .slot_release(drop_release | read_release),
    .pipeline_idle(write_path_idle && !translate_busy),
    .flush(flush),
    .discard(discard),
    .slot_ready(slot_ready),
    .read_slot(read_slot),
    .slots_waiting(slots_waiting),
    .rx_flush(rx_flush)
  );

  // translation
  logic                 context_free;
  logic                 accept;
  logic [1:0]           accept_slot;
  logic [XID_W-1:0]     accept_rxid;
  logic [23:0]          accept_ro;
  logic [11:0]          accept_len;
  logic [8:0]           accept_last_word;
  logic [8:0]           accept_last_beat;
  logic                 accept_cross;

  wbm_translate u_translate (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .flush(flush),
    .discard(discard),
    .slot_ready(slot_ready),
    .read_slot(read_slot),
    .context_free(context_free),
    .slot_sid(slot_sid),
    .slot_oxid(slot_oxid),
    .slot_rxid(slot_rxid),
    .slot_rxid_ok(slot_rxid_ok),
    .slot_ro(slot_ro),
    .slot_ro_high(slot_ro_high),
    .slot_len(slot_len),
    .slot_bad_frame(slot_bad_frame),
    .slot_oversize(slot_oversize),
    .xch_active(xch_active),
    .xch_sid(xch_sid),
    .xch_oxid(xch_oxid),
    .xch_burst_start(xch_burst_start),
    .xch_burst_end(xch_burst_end),
    .pm_rd_en(pm_rd_en),
    .pm_rd_addr(pm_rd_addr),
    .translate_done(translate_done),
    .accept(accept),
    .drop_release(drop_release),
    .accept_slot(accept_slot),
    .accept_rxid(accept_rxid),
    .accept_ro(accept_ro),
    .accept_len(accept_len),
    .accept_last_word(accept_last_word),
    .accept_last_beat(accept_last_beat),
    .accept_cross(accept_cross),
    .busy(translate_busy),
    .drop_valid(drop_valid),
    .drop_reason(drop_reason),
    .xlat_done(xlat_done)
  );

  // frame-store reads, alignment and the buffer write port
  wbm_write_path u_write_path (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .flush(flush),
    .accept(accept),
    .accept_slot(accept_slot),
    .accept_rxid(accept_rxid),
    .accept_ro(accept_ro),
    .accept_len(accept_len),
    .accept_last_word(accept_last_word),
    .accept_last_beat(accept_last_beat),
    .accept_cross(accept_cross),
    .context_free(context_free),
    .pm_rd_data(pm_rd_data[PAGE_W-1:0]),
    .buf_base(buf_base),
    .store_read_enable(store_read_enable),
    .store_read_address(store_read_address),
    .store_read_data(store_read_data),
    .slot_release(read_release),
    .idle(write_path_idle),
    .bw_valid(bw_valid),
    .bw_last(bw_last),
    .bw_addr(bw_addr),
    .bw_be(bw_be),
    .bw_data(bw_data),
    .bw_ready(bw_ready),
    .land_done(land_done),
    .land_rxid(land_rxid),
    .land_ro(land_ro),
    .land_len(land_len),
    .busy_valid(busy_valid),
    .busy_rxid(busy_rxid),
    .infl_valid(infl_valid),
    .infl_page(infl_page)
  );

  // receive-side drop counters
  wbm_count_crossing u_no_credit_crossing (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .gray(no_credit_gray),
    .hold(rx_flush),
    .count(no_credit_count)
  );

  wbm_count_crossing u_closed_drop_crossing (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .gray(closed_drop_gray),
    .hold(rx_flush),
    .count(closed_drop_count)
  );

endmodule
