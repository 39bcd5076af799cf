// Miter of the original and a mutated write path

module flush_miter
  import wbm_pkg::*;
#(
  parameter int VIEW = 1
) (
  input  logic                       core_clk,
  input  logic                       core_rst_n,
  input  logic                       flush,
  input  logic                       accept,
  input  logic [1:0]                 accept_slot,
  input  logic [XID_W-1:0]           accept_rxid,
  input  logic [23:0]                accept_ro,
  input  logic [11:0]                accept_len,
  input  logic [8:0]                 accept_last_word,
  input  logic [8:0]                 accept_last_beat,
  input  logic                       accept_cross,
  input  logic [PAGE_W-1:0]          pm_rd_data,
  input  logic [3:0]                 buf_base,
  input  logic [63:0]                store_read_data,
  input  logic                       bw_ready
);

  // every output of the write path
  typedef struct packed {
    logic                     context_free;
    logic                     store_read_enable;
    logic [9:0]               store_read_address;
    logic [3:0]               slot_release;
    logic                     idle;
    logic                     bw_valid;
    logic                     bw_last;
    logic [24:0]              bw_addr;
    logic [7:0]               bw_be;
    logic [63:0]              bw_data;
    logic                     land_done;
    logic [XID_W-1:0]         land_rxid;
    logic [23:0]              land_ro;
    logic [11:0]              land_len;
    logic [1:0]               busy_valid;
    logic [2*XID_W-1:0]       busy_rxid;
    logic [INFL-1:0]          infl_valid;
    logic [INFL*PAGE_W-1:0]   infl_page;
  } path_outputs_t;

  path_outputs_t gold;
  path_outputs_t mutant;

  // both copies on the same inputs, frame store data included
  write_path_gold u_gold (
    .core_clk(core_clk), .core_rst_n(core_rst_n), .flush(flush),
    .accept(accept), .accept_slot(accept_slot), .accept_rxid(accept_rxid), .accept_ro(accept_ro),
    .accept_len(accept_len), .accept_last_word(accept_last_word), .accept_last_beat(accept_last_beat),
    .accept_cross(accept_cross), .context_free(gold.context_free),
    .pm_rd_data(pm_rd_data), .buf_base(buf_base),
    .store_read_enable(gold.store_read_enable), .store_read_address(gold.store_read_address),
    .store_read_data(store_read_data), .slot_release(gold.slot_release), .idle(gold.idle),
    .bw_valid(gold.bw_valid), .bw_last(gold.bw_last), .bw_addr(gold.bw_addr), .bw_be(gold.bw_be),
    .bw_data(gold.bw_data), .bw_ready(bw_ready),
    .land_done(gold.land_done), .land_rxid(gold.land_rxid), .land_ro(gold.land_ro), .land_len(gold.land_len),
    .busy_valid(gold.busy_valid), .busy_rxid(gold.busy_rxid),
    .infl_valid(gold.infl_valid), .infl_page(gold.infl_page)
  );

  write_path_mutant u_mutant (
    .core_clk(core_clk), .core_rst_n(core_rst_n), .flush(flush),
    .accept(accept), .accept_slot(accept_slot), .accept_rxid(accept_rxid), .accept_ro(accept_ro),
    .accept_len(accept_len), .accept_last_word(accept_last_word), .accept_last_beat(accept_last_beat),
    .accept_cross(accept_cross), .context_free(mutant.context_free),
    .pm_rd_data(pm_rd_data), .buf_base(buf_base),
    .store_read_enable(mutant.store_read_enable), .store_read_address(mutant.store_read_address),
    .store_read_data(store_read_data), .slot_release(mutant.slot_release), .idle(mutant.idle),
    .bw_valid(mutant.bw_valid), .bw_last(mutant.bw_last), .bw_addr(mutant.bw_addr), .bw_be(mutant.bw_be),
    .bw_data(mutant.bw_data), .bw_ready(bw_ready),
    .land_done(mutant.land_done), .land_rxid(mutant.land_rxid), .land_ro(mutant.land_ro),
    .land_len(mutant.land_len), .busy_valid(mutant.busy_valid), .busy_rxid(mutant.busy_rxid),
    .infl_valid(mutant.infl_valid), .infl_page(mutant.infl_page)
  );

  // flush and reset history in core_clk cycles
  logic flush_1;
  logic flush_2;
  logic reset_1;
  logic reset_2;
  logic started;

  always_ff @(posedge core_clk) begin
    flush_1 <= flush;
    flush_2 <= flush_1;
    reset_1 <= !core_rst_n;
    reset_2 <= reset_1;
    started <= 1'b1;
  end

  // Take from the landing pipeline only what flush_miter_landing proves of
  // it, and start in reset as the reset synchronizers do.
  always_comb begin
    assume (started || !core_rst_n);
    assume (!(accept && flush));
    assume (!(accept && !gold.context_free));
    assume (!(!flush_2 && flush_1 && !flush));
    assume (!((!core_rst_n || reset_1 || reset_2) && !flush));
  end

  // Translation takes a slot only while flush is low, and the frame store
  // ignores its read address while the read enable is low.
  function automatic path_outputs_t port_view(path_outputs_t side, logic flushing);
    path_outputs_t result;
    result = side;
    result.context_free = !flushing && side.context_free;
    result.store_read_address = side.store_read_enable ? side.store_read_address : '0;
    return result;
  endfunction

  // the partition reads a landed frame with land_done and the contexts by their valid bits
  function automatic path_outputs_t context_view(path_outputs_t side, logic flushing);
    path_outputs_t result;
    result = port_view(side, flushing);
    result.land_rxid = side.land_done ? side.land_rxid : '0;
    result.land_ro = side.land_done ? side.land_ro : '0;
    result.land_len = side.land_done ? side.land_len : '0;
    result.busy_valid = '0;
    result.busy_rxid = '0;
    result.infl_valid = '0;
    result.infl_page = '0;
    return result;
  endfunction

  // the two contexts as an unordered pair, each field masked by its valid bit
  localparam int ENTRY_W = 1 + XID_W + 2 + 2 * PAGE_W;

  function automatic logic [2*ENTRY_W-1:0] context_pair(path_outputs_t side);
    logic [1:0][ENTRY_W-1:0] entry;
    for (int i = 0; i < 2; i++) begin
      entry[i] = {side.busy_valid[i],
                  side.busy_valid[i] ? side.busy_rxid[XID_W*i +: XID_W] : {XID_W{1'b0}},
                  side.infl_valid[2*i +: 2],
                  side.infl_valid[2*i + 1] ? side.infl_page[PAGE_W*(2*i + 1) +: PAGE_W] : {PAGE_W{1'b0}},
                  side.infl_valid[2*i] ? side.infl_page[PAGE_W*(2*i) +: PAGE_W] : {PAGE_W{1'b0}}};
    end
    return (entry[0] < entry[1]) ? {entry[0], entry[1]} : {entry[1], entry[0]};
  endfunction

  // compare in every cycle
  if (VIEW == 0) begin : g_exact
    always_comb begin
      assert (gold == mutant);
    end
  end else if (VIEW == 1) begin : g_port
    always_comb begin
      assert (port_view(gold, flush) == port_view(mutant, flush));
    end
  end else begin : g_context
    always_comb begin
      assert (context_view(gold, flush) == context_view(mutant, flush));
      assert (context_pair(gold) == context_pair(mutant));
    end
  end

endmodule
