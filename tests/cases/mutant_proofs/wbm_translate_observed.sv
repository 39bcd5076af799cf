// Translation as the partition reads it

module wbm_translate_observed
  import wbm_pkg::*;
(
  input  logic                              core_clk,
  input  logic                              core_rst_n,
  input  logic                              flush,
  input  logic                              discard,
  input  logic                              slot_ready,
  input  logic [1:0]                        read_slot,
  input  logic                              context_free,
  input  logic [SLOTS-1:0][23:0]            slot_sid,
  input  logic [SLOTS-1:0][15:0]            slot_oxid,
  input  logic [SLOTS-1:0][XID_W-1:0]       slot_rxid,
  input  logic [SLOTS-1:0]                  slot_rxid_ok,
  input  logic [SLOTS-1:0][23:0]            slot_ro,
  input  logic [SLOTS-1:0]                  slot_ro_high,
  input  logic [SLOTS-1:0][11:0]            slot_len,
  input  logic [SLOTS-1:0]                  slot_bad_frame,
  input  logic [SLOTS-1:0]                  slot_oversize,
  input  logic [EXCHANGES-1:0]              xch_active,
  input  logic [EXCHANGES-1:0][23:0]        xch_sid,
  input  logic [EXCHANGES-1:0][15:0]        xch_oxid,
  input  logic [EXCHANGES-1:0][11:0]        xch_burst_start,
  input  logic [EXCHANGES-1:0][23:0]        xch_burst_end,
  output logic                              pm_rd_en,
  output logic [8:0]                        pm_rd_addr,
  output logic                              translate_done,
  output logic                              accept,
  output logic [3:0]                        drop_release,
  output logic [1:0]                        accept_slot,
  output logic [XID_W-1:0]                  accept_rxid,
  output logic [23:0]                       accept_ro,
  output logic [11:0]                       accept_len,
  output logic [8:0]                        accept_last_word,
  output logic [8:0]                        accept_last_beat,
  output logic                              accept_cross,
  output logic                              busy,
  output logic                              drop_valid,
  output logic [2:0]                        drop_reason,
  output logic                              xlat_done
);

  logic [11:0] unit_len;
  logic [8:0]  unit_last_word;
  logic [8:0]  unit_last_beat;
  logic [2:0]  unit_drop_reason;

  wbm_translate u_unit (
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
    .accept_len(unit_len),
    .accept_last_word(unit_last_word),
    .accept_last_beat(unit_last_beat),
    .accept_cross(accept_cross),
    .busy(busy),
    .drop_valid(drop_valid),
    .drop_reason(unit_drop_reason),
    .xlat_done(xlat_done)
  );

  // The write path loads the sizes only with accept, and the port registers
  // count a reason only with drop_valid, so both are compared only then.
  assign accept_len = accept ? unit_len : '0;
  assign accept_last_word = accept ? unit_last_word : '0;
  assign accept_last_beat = accept ? unit_last_beat : '0;
  assign drop_reason = drop_valid ? unit_drop_reason : '0;

endmodule
