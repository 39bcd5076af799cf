// Cedar-WBM shared definitions

package wbm_pkg;

  // sizing
  localparam int EXCHANGES = 16;
  localparam int XID_W = 6;
  localparam int PORTS = 4;
  localparam int SLOTS = 4;
  localparam int PAGES = 4096;
  localparam int PAGE_W = 12;
  localparam int LEN_W = 24;
  localparam int INFL = 4;

  // scan chains of one partition: core chains, then the rx_clk chain
  localparam int PORT_CORE_CHAINS = 4;
  localparam int PORT_CHAINS = PORT_CORE_CHAINS + 1;

  // scan chains at the top: core, one rx_clk chain per port, ring
  localparam int TOP_CHAINS = PORT_CORE_CHAINS + PORTS + 1;

  // register-ring node address
  localparam logic [7:0] RING_NODE_ID = 8'h21;

  // command operations
  localparam logic [1:0] CMD_WRITE = 2'd0;
  localparam logic [1:0] CMD_ABORT = 2'd1;

  // report kinds
  localparam logic [2:0] RSP_ACCEPT = 3'd0;
  localparam logic [2:0] RSP_REJECT = 3'd1;
  localparam logic [2:0] RSP_PAGE = 3'd2;
  localparam logic [2:0] RSP_DONE = 3'd3;
  localparam logic [2:0] RSP_ABORT_PAGE = 3'd4;
  localparam logic [2:0] RSP_ABORT_DONE = 3'd5;

  // drop reasons, in the order the checks are made
  localparam logic [2:0] DROP_FRAME = 3'd0;
  localparam logic [2:0] DROP_OVERSIZE = 3'd1;
  localparam logic [2:0] DROP_RXID = 3'd2;
  localparam logic [2:0] DROP_ID = 3'd3;
  localparam logic [2:0] DROP_RANGE = 3'd4;
  localparam logic [2:0] DROP_FLUSH = 3'd5;

endpackage
