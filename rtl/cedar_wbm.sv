// Cedar-WBM top level

module cedar_wbm
  import wbm_pkg::*;
(
  // north: clocks and resets
  input  logic            core_clk,
  input  logic            core_rst_n,
  input  logic            ring_clk,
  input  logic            ring_rst_n,

  // west: port 0
  input  logic            rx0_clk,
  input  logic            rx0_rst_n,
  input  logic            mac0_rx_valid,
  input  logic            mac0_rx_sof,
  input  logic            mac0_rx_eof,
  input  logic            mac0_rx_err,
  input  logic [31:0]     mac0_rx_data,
  output logic            mac0_credit,
  output logic            mac0_xrdy_valid,
  output logic            mac0_xrdy_last,
  output logic [31:0]     mac0_xrdy_data,
  input  logic            mac0_xrdy_ready,

  // west: port 1
  input  logic            rx1_clk,
  input  logic            rx1_rst_n,
  input  logic            mac1_rx_valid,
  input  logic            mac1_rx_sof,
  input  logic            mac1_rx_eof,
  input  logic            mac1_rx_err,
  input  logic [31:0]     mac1_rx_data,
  output logic            mac1_credit,
  output logic            mac1_xrdy_valid,
  output logic            mac1_xrdy_last,
  output logic [31:0]     mac1_xrdy_data,
  input  logic            mac1_xrdy_ready,

  // west: port 2
  input  logic            rx2_clk,
  input  logic            rx2_rst_n,
  input  logic            mac2_rx_valid,
  input  logic            mac2_rx_sof,
  input  logic            mac2_rx_eof,
  input  logic            mac2_rx_err,
  input  logic [31:0]     mac2_rx_data,
  output logic            mac2_credit,
  output logic            mac2_xrdy_valid,
  output logic            mac2_xrdy_last,
  output logic [31:0]     mac2_xrdy_data,
  input  logic            mac2_xrdy_ready,

  // west: port 3
  input  logic            rx3_clk,
  input  logic            rx3_rst_n,
  input  logic            mac3_rx_valid,
  input  logic            mac3_rx_sof,
  input  logic            mac3_rx_eof,
  input  logic            mac3_rx_err,
  input  logic [31:0]     mac3_rx_data,
  output logic            mac3_credit,
  output logic            mac3_xrdy_valid,
  output logic            mac3_xrdy_last,
  output logic [31:0]     mac3_xrdy_data,
  input  logic            mac3_xrdy_ready,

  // east: buffer write 0
  output logic            bw0_valid,
  output logic            bw0_last,
  output logic [24:0]     bw0_addr,
  output logic [7:0]      bw0_be,
  output logic [63:0]     bw0_data,
  input  logic            bw0_ready,

  // east: buffer write 1
  output logic            bw1_valid,
  output logic            bw1_last,
  output logic [24:0]     bw1_addr,
  output logic [7:0]      bw1_be,
  output logic [63:0]     bw1_data,
  input  logic            bw1_ready,

  // east: buffer write 2
  output logic            bw2_valid,
  output logic            bw2_last,
  output logic [24:0]     bw2_addr,
  output logic [7:0]      bw2_be,
  output logic [63:0]     bw2_data,
  input  logic            bw2_ready,

  // east: buffer write 3
  output logic            bw3_valid,
  output logic            bw3_last,
  output logic [24:0]     bw3_addr,
  output logic [7:0]      bw3_be,
  output logic [63:0]     bw3_data,
  input  logic            bw3_ready,

  // north: commands and reports
  input  logic            cmd_valid,
  output logic            cmd_ready,
  input  logic [1:0]      cmd_op,
  input  logic [1:0]      cmd_port,
  input  logic [15:0]     cmd_oxid,
  input  logic [23:0]     cmd_sid,
  input  logic [23:0]     cmd_len,
  input  logic [3:0]      cmd_quota,
  input  logic [5:0]      cmd_rxid,
  output logic            cmd_rsp_valid,
  input  logic            cmd_rsp_ready,
  output logic [1:0]      cmd_rsp_port,
  output logic [2:0]      cmd_rsp_kind,
  output logic [15:0]     cmd_rsp_oxid,
  output logic [5:0]      cmd_rsp_rxid,
  output logic [11:0]     cmd_rsp_page,
  output logic [11:0]     cmd_rsp_index,
  output logic [12:0]     cmd_rsp_bytes,

  // north: page release
  input  logic            rel_valid,
  output logic            rel_ready,
  input  logic [1:0]      rel_port,
  input  logic [11:0]     rel_page,

  // north: register ring
  input  logic            ring_in_valid,
  input  logic            ring_in_sop,
  input  logic [31:0]     ring_in_data,
  output logic            ring_out_valid,
  output logic            ring_out_sop,
  output logic [31:0]     ring_out_data,

  // read-return bus, south to north
  input  logic [127:0]    rr_in_data,
  input  logic [15:0]     rr_in_ctl,
  output logic [127:0]    rr_out_data,
  output logic [15:0]     rr_out_ctl,

  // south: test
  input  logic            scan_en,
  input  logic            test_mode,
  input  logic [8:0]      scan_in,
  output logic [8:0]      scan_out
);

  logic core_reset_n;
  logic ring_reset_n;

  // command bus
  logic [PORTS-1:0]                  port_cmd_valid;
  logic [PORTS-1:0]                  port_cmd_ready;
  logic [1:0]                        bus_cmd_op;
  logic [15:0]                       bus_cmd_oxid;
  logic [23:0]                       bus_cmd_sid;
  logic [LEN_W-1:0]                  bus_cmd_len;
  logic [3:0]                        bus_cmd_quota;
  logic [XID_W-1:0]                  bus_cmd_rxid;

  // reports
  logic [PORTS-1:0]                  port_rsp_valid;
  logic [PORTS-1:0]                  port_rsp_ready;
  logic [PORTS-1:0][2:0]             port_rsp_kind;
  logic [PORTS-1:0][15:0]            port_rsp_oxid;
  logic [PORTS-1:0][XID_W-1:0]       port_rsp_rxid;
  logic [PORTS-1:0][PAGE_W-1:0]      port_rsp_page;
  logic [PORTS-1:0][11:0]            port_rsp_index;
  logic [PORTS-1:0][12:0]            port_rsp_bytes;

  // page requests and grants
  logic [PORTS-1:0]                  port_alloc_req;
  logic [PORTS-1:0][3:0]             port_alloc_count;
  logic [PORTS-1:0]                  port_gnt_valid;
  logic [PORTS-1:0][PAGE_W-1:0]      port_gnt_page;
  logic [PORTS-1:0]                  port_gnt_last;

  // in-flight placements
  logic [PORTS-1:0][INFL-1:0]        port_infl_valid;
  logic [PORTS-1:0][INFL*PAGE_W-1:0] port_infl_page;

  // register bus, ports 0 to 3 and then the top block
  logic [PORTS:0]                    bus_reg_valid;
  logic                              bus_reg_write;
  logic [7:0]                        bus_reg_addr;
  logic [31:0]                       bus_reg_wdata;
  logic [PORTS:0]                    bus_reg_ack;
  logic [PORTS:0][31:0]              bus_reg_rdata;

  // allocator
  logic                              free_loaded;
  logic [PAGE_W:0]                   free_count;
  logic                              free_pop;
  logic                              free_pop_ready;
  logic [PAGE_W-1:0]                 free_pop_page;
  logic                              free_push_valid;
  logic [PAGE_W-1:0]                 free_push_page;
  logic [PORTS-1:0][PAGE_W:0]        page_limit;
  logic [PORTS-1:0][PAGE_W:0]        held;
  logic [PORTS-1:0]                  held_take;
  logic                              rel_dropped;
  logic                              rel_parked;

  // scan chains of the partitions
  logic [PORTS-1:0][PORT_CHAINS-1:0] port_scan_in;
  logic [PORTS-1:0][PORT_CHAINS-1:0] port_scan_out;

  // reset synchronizers of the top's own domains
  wbm_reset_sync u_core_reset_sync (
    .clk(core_clk),
    .rst_n_in(core_rst_n),
    .test_mode(test_mode),
    .rst_n_out(core_reset_n)
  );

  wbm_reset_sync u_ring_reset_sync (
    .clk(ring_clk),
    .rst_n_in(ring_rst_n),
    .test_mode(test_mode),
    .rst_n_out(ring_reset_n)
  );

  // port 0
  wbm_port u_port0 (
    .rx_clk(rx0_clk),
    .rx_rst_n(rx0_rst_n),
    .mac_rx_valid(mac0_rx_valid),
    .mac_rx_sof(mac0_rx_sof),
    .mac_rx_eof(mac0_rx_eof),
    .mac_rx_err(mac0_rx_err),
    .mac_rx_data(mac0_rx_data),
    .mac_credit(mac0_credit),
    .mac_xrdy_valid(mac0_xrdy_valid),
    .mac_xrdy_last(mac0_xrdy_last),
    .mac_xrdy_data(mac0_xrdy_data),
    .mac_xrdy_ready(mac0_xrdy_ready),
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .bw_valid(bw0_valid),
    .bw_last(bw0_last),
    .bw_addr(bw0_addr),
    .bw_be(bw0_be),
    .bw_data(bw0_data),
    .bw_ready(bw0_ready),
    .cmd_valid(port_cmd_valid[0]),
    .cmd_ready(port_cmd_ready[0]),
    .cmd_op(bus_cmd_op),
    .cmd_oxid(bus_cmd_oxid),
    .cmd_sid(bus_cmd_sid),
    .cmd_len(bus_cmd_len),
    .cmd_quota(bus_cmd_quota),
    .cmd_rxid(bus_cmd_rxid),
    .rsp_valid(port_rsp_valid[0]),
    .rsp_ready(port_rsp_ready[0]),
    .rsp_kind(port_rsp_kind[0]),
    .rsp_oxid(port_rsp_oxid[0]),
    .rsp_rxid(port_rsp_rxid[0]),
    .rsp_page(port_rsp_page[0]),
    .rsp_index(port_rsp_index[0]),
    .rsp_bytes(port_rsp_bytes[0]),
    .alloc_req(port_alloc_req[0]),
    .alloc_count(port_alloc_count[0]),
    .alloc_gnt_valid(port_gnt_valid[0]),
    .alloc_gnt_page(port_gnt_page[0]),
    .alloc_gnt_last(port_gnt_last[0]),
    .infl_valid(port_infl_valid[0]),
    .infl_page(port_infl_page[0]),
    .reg_valid(bus_reg_valid[0]),
    .reg_write(bus_reg_write),
    .reg_addr(bus_reg_addr),
    .reg_wdata(bus_reg_wdata),
    .reg_ack(bus_reg_ack[0]),
    .reg_rdata(bus_reg_rdata[0]),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(port_scan_in[0]),
    .scan_out(port_scan_out[0])
  );

  // port 1
  wbm_port u_port1 (
    .rx_clk(rx1_clk),
    .rx_rst_n(rx1_rst_n),
    .mac_rx_valid(mac1_rx_valid),
    .mac_rx_sof(mac1_rx_sof),
    .mac_rx_eof(mac1_rx_eof),
    .mac_rx_err(mac1_rx_err),
    .mac_rx_data(mac1_rx_data),
    .mac_credit(mac1_credit),
    .mac_xrdy_valid(mac1_xrdy_valid),
    .mac_xrdy_last(mac1_xrdy_last),
    .mac_xrdy_data(mac1_xrdy_data),
    .mac_xrdy_ready(mac1_xrdy_ready),
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .bw_valid(bw1_valid),
    .bw_last(bw1_last),
    .bw_addr(bw1_addr),
    .bw_be(bw1_be),
    .bw_data(bw1_data),
    .bw_ready(bw1_ready),
    .cmd_valid(port_cmd_valid[1]),
    .cmd_ready(port_cmd_ready[1]),
    .cmd_op(bus_cmd_op),
    .cmd_oxid(bus_cmd_oxid),
    .cmd_sid(bus_cmd_sid),
    .cmd_len(bus_cmd_len),
    .cmd_quota(bus_cmd_quota),
    .cmd_rxid(bus_cmd_rxid),
    .rsp_valid(port_rsp_valid[1]),
    .rsp_ready(port_rsp_ready[1]),
    .rsp_kind(port_rsp_kind[1]),
    .rsp_oxid(port_rsp_oxid[1]),
    .rsp_rxid(port_rsp_rxid[1]),
    .rsp_page(port_rsp_page[1]),
    .rsp_index(port_rsp_index[1]),
    .rsp_bytes(port_rsp_bytes[1]),
    .alloc_req(port_alloc_req[1]),
    .alloc_count(port_alloc_count[1]),
    .alloc_gnt_valid(port_gnt_valid[1]),
    .alloc_gnt_page(port_gnt_page[1]),
    .alloc_gnt_last(port_gnt_last[1]),
    .infl_valid(port_infl_valid[1]),
    .infl_page(port_infl_page[1]),
    .reg_valid(bus_reg_valid[1]),
    .reg_write(bus_reg_write),
    .reg_addr(bus_reg_addr),
    .reg_wdata(bus_reg_wdata),
    .reg_ack(bus_reg_ack[1]),
    .reg_rdata(bus_reg_rdata[1]),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(port_scan_in[1]),
    .scan_out(port_scan_out[1])
  );

  // port 2
  wbm_port u_port2 (
    .rx_clk(rx2_clk),
    .rx_rst_n(rx2_rst_n),
    .mac_rx_valid(mac2_rx_valid),
    .mac_rx_sof(mac2_rx_sof),
    .mac_rx_eof(mac2_rx_eof),
    .mac_rx_err(mac2_rx_err),
    .mac_rx_data(mac2_rx_data),
    .mac_credit(mac2_credit),
    .mac_xrdy_valid(mac2_xrdy_valid),
    .mac_xrdy_last(mac2_xrdy_last),
    .mac_xrdy_data(mac2_xrdy_data),
    .mac_xrdy_ready(mac2_xrdy_ready),
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .bw_valid(bw2_valid),
    .bw_last(bw2_last),
    .bw_addr(bw2_addr),
    .bw_be(bw2_be),
    .bw_data(bw2_data),
    .bw_ready(bw2_ready),
    .cmd_valid(port_cmd_valid[2]),
    .cmd_ready(port_cmd_ready[2]),
    .cmd_op(bus_cmd_op),
    .cmd_oxid(bus_cmd_oxid),
    .cmd_sid(bus_cmd_sid),
    .cmd_len(bus_cmd_len),
    .cmd_quota(bus_cmd_quota),
    .cmd_rxid(bus_cmd_rxid),
    .rsp_valid(port_rsp_valid[2]),
    .rsp_ready(port_rsp_ready[2]),
    .rsp_kind(port_rsp_kind[2]),
    .rsp_oxid(port_rsp_oxid[2]),
    .rsp_rxid(port_rsp_rxid[2]),
    .rsp_page(port_rsp_page[2]),
    .rsp_index(port_rsp_index[2]),
    .rsp_bytes(port_rsp_bytes[2]),
    .alloc_req(port_alloc_req[2]),
    .alloc_count(port_alloc_count[2]),
    .alloc_gnt_valid(port_gnt_valid[2]),
    .alloc_gnt_page(port_gnt_page[2]),
    .alloc_gnt_last(port_gnt_last[2]),
    .infl_valid(port_infl_valid[2]),
    .infl_page(port_infl_page[2]),
    .reg_valid(bus_reg_valid[2]),
    .reg_write(bus_reg_write),
    .reg_addr(bus_reg_addr),
    .reg_wdata(bus_reg_wdata),
    .reg_ack(bus_reg_ack[2]),
    .reg_rdata(bus_reg_rdata[2]),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(port_scan_in[2]),
    .scan_out(port_scan_out[2])
  );

  // port 3
  wbm_port u_port3 (
    .rx_clk(rx3_clk),
    .rx_rst_n(rx3_rst_n),
    .mac_rx_valid(mac3_rx_valid),
    .mac_rx_sof(mac3_rx_sof),
    .mac_rx_eof(mac3_rx_eof),
    .mac_rx_err(mac3_rx_err),
    .mac_rx_data(mac3_rx_data),
    .mac_credit(mac3_credit),
    .mac_xrdy_valid(mac3_xrdy_valid),
    .mac_xrdy_last(mac3_xrdy_last),
    .mac_xrdy_data(mac3_xrdy_data),
    .mac_xrdy_ready(mac3_xrdy_ready),
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .bw_valid(bw3_valid),
    .bw_last(bw3_last),
    .bw_addr(bw3_addr),
    .bw_be(bw3_be),
    .bw_data(bw3_data),
    .bw_ready(bw3_ready),
    .cmd_valid(port_cmd_valid[3]),
    .cmd_ready(port_cmd_ready[3]),
    .cmd_op(bus_cmd_op),
    .cmd_oxid(bus_cmd_oxid),
    .cmd_sid(bus_cmd_sid),
    .cmd_len(bus_cmd_len),
    .cmd_quota(bus_cmd_quota),
    .cmd_rxid(bus_cmd_rxid),
    .rsp_valid(port_rsp_valid[3]),
    .rsp_ready(port_rsp_ready[3]),
    .rsp_kind(port_rsp_kind[3]),
    .rsp_oxid(port_rsp_oxid[3]),
    .rsp_rxid(port_rsp_rxid[3]),
    .rsp_page(port_rsp_page[3]),
    .rsp_index(port_rsp_index[3]),
    .rsp_bytes(port_rsp_bytes[3]),
    .alloc_req(port_alloc_req[3]),
    .alloc_count(port_alloc_count[3]),
    .alloc_gnt_valid(port_gnt_valid[3]),
    .alloc_gnt_page(port_gnt_page[3]),
    .alloc_gnt_last(port_gnt_last[3]),
    .infl_valid(port_infl_valid[3]),
    .infl_page(port_infl_page[3]),
    .reg_valid(bus_reg_valid[3]),
    .reg_write(bus_reg_write),
    .reg_addr(bus_reg_addr),
    .reg_wdata(bus_reg_wdata),
    .reg_ack(bus_reg_ack[3]),
    .reg_rdata(bus_reg_rdata[3]),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(port_scan_in[3]),
    .scan_out(port_scan_out[3])
  );

  // Core chains run through the partitions from the south, where the test
  // pins are, to port 0 in the north. Each receive chain has its own ports,
  // and the ring chain is stitched on the layout.
  for (genvar p = 0; p < PORTS; p++) begin : gen_scan
    for (genvar k = 0; k < PORT_CORE_CHAINS; k++) begin : gen_core_chain
      if (p == PORTS-1) begin : gen_first
        assign port_scan_in[p][k] = scan_in[k];
      end else begin : gen_next
        assign port_scan_in[p][k] = port_scan_out[p+1][k];
      end
    end
    assign port_scan_in[p][PORT_CORE_CHAINS] = scan_in[PORT_CORE_CHAINS + p];
    assign scan_out[PORT_CORE_CHAINS + p] = port_scan_out[p][PORT_CORE_CHAINS];
  end

  assign scan_out[PORT_CORE_CHAINS-1:0] = port_scan_out[0][PORT_CORE_CHAINS-1:0];
  assign scan_out[TOP_CHAINS-1] = 1'b0;

  // dispatch commands
  wbm_command_dispatch u_command_dispatch (
    .clk(core_clk),
    .rst_n(core_reset_n),
    .cmd_valid(cmd_valid),
    .cmd_ready(cmd_ready),
    .cmd_op(cmd_op),
    .cmd_port(cmd_port),
    .cmd_oxid(cmd_oxid),
    .cmd_sid(cmd_sid),
    .cmd_len(cmd_len),
    .cmd_quota(cmd_quota),
    .cmd_rxid(cmd_rxid),
    .port_valid(port_cmd_valid),
    .port_ready(port_cmd_ready),
    .port_op(bus_cmd_op),
    .port_oxid(bus_cmd_oxid),
    .port_sid(bus_cmd_sid),
    .port_len(bus_cmd_len),
    .port_quota(bus_cmd_quota),
    .port_rxid(bus_cmd_rxid)
  );

  // merge reports
  wbm_report_merge u_report_merge (
    .clk(core_clk),
    .rst_n(core_reset_n),
    .rsp_valid(port_rsp_valid),
    .rsp_ready(port_rsp_ready),
    .rsp_kind(port_rsp_kind),
    .rsp_oxid(port_rsp_oxid),
    .rsp_rxid(port_rsp_rxid),
    .rsp_page(port_rsp_page),
    .rsp_index(port_rsp_index),
    .rsp_bytes(port_rsp_bytes),
    .cmd_rsp_valid(cmd_rsp_valid),
    .cmd_rsp_ready(cmd_rsp_ready),
    .cmd_rsp_port(cmd_rsp_port),
    .cmd_rsp_kind(cmd_rsp_kind),
    .cmd_rsp_oxid(cmd_rsp_oxid),
    .cmd_rsp_rxid(cmd_rsp_rxid),
    .cmd_rsp_page(cmd_rsp_page),
    .cmd_rsp_index(cmd_rsp_index),
    .cmd_rsp_bytes(cmd_rsp_bytes)
  );

  // page allocator
  wbm_free_list u_free_list (
    .clk(core_clk),
    .rst_n(core_reset_n),
    .scan_en(scan_en),
    .push_valid(free_push_valid),
    .push_page(free_push_page),
    .pop(free_pop),
    .pop_ready(free_pop_ready),
    .pop_page(free_pop_page),
    .loaded(free_loaded),
    .free_count(free_count)
  );

  wbm_quota_arbiter u_quota_arbiter (
    .clk(core_clk),
    .rst_n(core_reset_n),
    .scan_en(scan_en),
    .alloc_req(port_alloc_req),
    .alloc_count(port_alloc_count),
    .alloc_gnt_valid(port_gnt_valid),
    .alloc_gnt_page(port_gnt_page),
    .alloc_gnt_last(port_gnt_last),
    .free_count(free_count),
    .pop_ready(free_pop_ready),
    .pop_page(free_pop_page),
    .pop(free_pop),
    .page_limit(page_limit),
    .held_take(held_take),
    .held(held)
  );

  // check and queue page releases
  wbm_release_queue u_release_queue (
    .clk(core_clk),
    .rst_n(core_reset_n),
    .rel_valid(rel_valid),
    .rel_ready(rel_ready),
    .rel_port(rel_port),
    .rel_page(rel_page),
    .infl_valid(port_infl_valid),
    .infl_page(port_infl_page),
    .held(held),
    .held_take(held_take),
    .free_loaded(free_loaded),
    .push_valid(free_push_valid),
    .push_page(free_push_page),
    .dropped(rel_dropped),
    .parked(rel_parked)
  );

  // register ring and the top's own registers
  wbm_ring_node u_ring_node (
    .ring_clk(ring_clk),
    .ring_rst_n(ring_reset_n),
    .ring_in_valid(ring_in_valid),
    .ring_in_sop(ring_in_sop),
    .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_sop(ring_out_sop),
    .ring_out_data(ring_out_data),
    .core_clk(core_clk),
    .core_rst_n(core_reset_n),
    .reg_valid(bus_reg_valid),
    .reg_write(bus_reg_write),
    .reg_addr(bus_reg_addr),
    .reg_wdata(bus_reg_wdata),
    .reg_ack(bus_reg_ack),
    .reg_rdata(bus_reg_rdata)
  );

  wbm_top_registers u_top_registers (
    .clk(core_clk),
    .rst_n(core_reset_n),
    .scan_en(scan_en),
    .reg_valid(bus_reg_valid[PORTS]),
    .reg_write(bus_reg_write),
    .reg_addr(bus_reg_addr),
    .reg_wdata(bus_reg_wdata),
    .reg_ack(bus_reg_ack[PORTS]),
    .reg_rdata(bus_reg_rdata[PORTS]),
    .page_limit(page_limit),
    .held(held),
    .free_count(free_count),
    .rel_dropped(rel_dropped),
    .rel_parked(rel_parked)
  );

  // read-return bus
  wbm_read_return u_read_return (
    .clk(core_clk),
    .rst_n(core_reset_n),
    .rr_in_data(rr_in_data),
    .rr_in_ctl(rr_in_ctl),
    .rr_out_data(rr_out_data),
    .rr_out_ctl(rr_out_ctl)
  );

endmodule
