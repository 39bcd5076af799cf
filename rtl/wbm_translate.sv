// Frame translation of one port

module wbm_translate
  import wbm_pkg::*;
(
  input  logic                              core_clk,
  input  logic                              core_rst_n,

  // next complete slot
  input  logic                              flush,
  input  logic                              discard,
  input  logic                              slot_ready,
  input  logic [1:0]                        read_slot,
  input  logic                              context_free,

  // slot descriptors, held by the receive side
  input  logic [SLOTS-1:0][23:0]            slot_sid,
  input  logic [SLOTS-1:0][15:0]            slot_oxid,
  input  logic [SLOTS-1:0][XID_W-1:0]       slot_rxid,
  input  logic [SLOTS-1:0]                  slot_rxid_ok,
  input  logic [SLOTS-1:0][23:0]            slot_ro,
  input  logic [SLOTS-1:0]                  slot_ro_high,
  input  logic [SLOTS-1:0][11:0]            slot_len,
  input  logic [SLOTS-1:0]                  slot_bad_frame,
  input  logic [SLOTS-1:0]                  slot_oversize,

  // exchange state
  input  logic [EXCHANGES-1:0]              xch_active,
  input  logic [EXCHANGES-1:0][23:0]        xch_sid,
  input  logic [EXCHANGES-1:0][15:0]        xch_oxid,
  input  logic [EXCHANGES-1:0][11:0]        xch_burst_start,
  input  logic [EXCHANGES-1:0][23:0]        xch_burst_end,

  // page map read
  output logic                              pm_rd_en,
  output logic [8:0]                        pm_rd_addr,

  // decision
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

  // outcomes
  output logic                              drop_valid,
  output logic [2:0]                        drop_reason,
  output logic                              xlat_done
);

  // descriptor of the slot at the read pointer
  logic [23:0]      frame_sid;
  logic [15:0]      frame_oxid;
  logic [XID_W-1:0] frame_rxid;
  logic [23:0]      frame_ro;
  logic [11:0]      frame_len;

  assign frame_sid = slot_sid[read_slot];
  assign frame_oxid = slot_oxid[read_slot];
  assign frame_rxid = slot_rxid[read_slot];
  assign frame_ro = slot_ro[read_slot];
  assign frame_len = slot_len[read_slot];

  // take the slot when a context is free
  logic take;
  logic stage_valid;

  assign take = slot_ready && context_free && !stage_valid;

  // exchange lookup
  logic        lookup_active;
  logic [23:0] lookup_sid;
  logic [15:0] lookup_oxid;
  logic [11:0] lookup_start;
  logic [23:0] lookup_end;

  always_comb begin
    lookup_active = 1'b0;
    lookup_sid = '0;
    lookup_oxid = '0;
    lookup_start = '0;
    lookup_end = '0;
    for (int i = 0; i < EXCHANGES; i++) begin
      if (frame_rxid == XID_W'(i)) begin
        lookup_active = xch_active[i];
        lookup_sid = xch_sid[i];
        lookup_oxid = xch_oxid[i];
        lookup_start = xch_burst_start[i];
        lookup_end = xch_burst_end[i];
      end
    end
  end

  // frame end and page crossing
  logic [24:0] frame_end;
  logic [12:0] frame_page_end;

  assign frame_end = {1'b0, frame_ro} + {13'd0, frame_len};
  assign frame_page_end = {1'b0, frame_ro[11:0]} + {1'b0, frame_len};

  // lookup stage registers
  logic [1:0]       stage_slot;
  logic [23:0]      stage_sid;
  logic [15:0]      stage_oxid;
  logic [XID_W-1:0] stage_rxid;
  logic             stage_rxid_ok;
  logic [23:0]      stage_ro;
  logic             stage_ro_high;
  logic [11:0]      stage_len;
  logic             stage_bad_frame;
  logic             stage_oversize;
  logic [24:0]      stage_end;
  logic             stage_cross;
  logic             stage_active;
  logic [23:0]      stage_xch_sid;
  logic [15:0]      stage_xch_oxid;
  logic [11:0]      stage_xch_start;
  logic [23:0]      stage_xch_end;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      stage_valid <= 1'b0;
    end else begin
      stage_valid <= take;
    end
  end

  always_ff @(posedge core_clk) begin
    if (take) begin
      stage_slot <= read_slot;
      stage_sid <= frame_sid;
      stage_oxid <= frame_oxid;
      stage_rxid <= frame_rxid;
      stage_rxid_ok <= slot_rxid_ok[read_slot];
      stage_ro <= frame_ro;
      stage_ro_high <= slot_ro_high[read_slot];
      stage_len <= frame_len;
      stage_bad_frame <= slot_bad_frame[read_slot];
      stage_oversize <= slot_oversize[read_slot];
      stage_end <= frame_end;
      stage_cross <= frame_page_end > 13'd4096;
      stage_active <= lookup_active;
      stage_xch_sid <= lookup_sid;
      stage_xch_oxid <= lookup_oxid;
      stage_xch_start <= lookup_start;
      stage_xch_end <= lookup_end;
    end
  end

  // checks in the order of the drop reasons
  logic       fail;
  logic [2:0] reason;

  always_comb begin
    fail = 1'b1;
    reason = DROP_FRAME;
    if (stage_bad_frame) begin
      reason = DROP_FRAME;
    end else if (stage_oversize) begin
      reason = DROP_OVERSIZE;
    end else if (!stage_rxid_ok || !stage_active) begin
      reason = DROP_RXID;
    end else if ((stage_sid != stage_xch_sid) || (stage_oxid != stage_xch_oxid)) begin
      reason = DROP_ID;
    end else if ((stage_len == 12'd0) || stage_ro_high || (stage_ro[23:12] < stage_xch_start)
                 || (stage_end > {1'b0, stage_xch_end})) begin
      reason = DROP_RANGE;
    end else begin
      fail = 1'b0;
    end
  end

  // page map reads: the first page with the take, the second one after it
  assign pm_rd_en = take || (stage_valid && stage_cross);
  assign pm_rd_addr = stage_valid ? {stage_rxid, stage_ro[14:12] + 3'd1} : {frame_rxid, frame_ro[14:12]};

  // decision one cycle after the take, cancelled by a flush
  assign translate_done = stage_valid && !flush;
  assign accept = translate_done && !fail;
  assign drop_release = (translate_done && fail) ? (4'd1 << stage_slot) : 4'd0;
  assign accept_slot = stage_slot;
  assign accept_rxid = stage_rxid;
  assign accept_ro = stage_ro;
  assign accept_len = stage_len;
  assign accept_last_word = 9'((stage_len - 12'd1) >> 3);
  assign accept_last_beat = 9'(({1'b0, stage_len} + {10'd0, stage_ro[2:0]} - 13'd1) >> 3);
  assign accept_cross = stage_cross;
  assign busy = stage_valid;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      drop_valid <= 1'b0;
      drop_reason <= DROP_FRAME;
      xlat_done <= 1'b0;
    end else begin
      drop_valid <= (translate_done && fail) || discard;
      drop_reason <= discard ? DROP_FLUSH : reason;
      xlat_done <= translate_done || discard;
    end
  end

endmodule
