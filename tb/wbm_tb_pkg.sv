// Cedar-WBM testbench package

package wbm_tb_pkg;

  // sizes from the interface specification
  localparam int EXCHANGES = 16;
  localparam int PORTS = 4;
  localparam int PAGES = 4096;
  localparam int MAX_PAYLOAD_WORDS = 512;
  localparam logic [7:0] NODE = 8'h21;

  // command operations and report kinds
  localparam int OP_WRITE = 0;
  localparam int OP_ABORT = 1;
  localparam int RSP_ACCEPT = 0;
  localparam int RSP_REJECT = 1;
  localparam int RSP_PAGE = 2;
  localparam int RSP_DONE = 3;
  localparam int RSP_ABORT_PAGE = 4;
  localparam int RSP_ABORT_DONE = 5;

  // frame outcomes
  localparam int OUT_LAND = 0;
  localparam int OUT_BAD_FRAME = 1;
  localparam int OUT_OVERSIZE = 2;
  localparam int OUT_BAD_RXID = 3;
  localparam int OUT_BAD_ID = 4;
  localparam int OUT_BAD_RANGE = 5;
  localparam int OUT_NO_CREDIT = 6;
  localparam int OUT_CLOSED = 7;

  // what a receive reset's flush cycle meets on the buffer write port
  localparam int CUT_NONE = 0;
  localparam int CUT_FIRST = 1;
  localparam int CUT_MIDDLE = 2;
  localparam int CUT_LAST = 3;
  localparam int CUT_GAP = 4;
  localparam int CUTS = 5;

  // exchange states
  localparam int X_REQUESTED = 1;
  localparam int X_BURST = 2;
  localparam int X_ABORTING = 3;
  localparam int X_CLOSING = 4;
  localparam int X_ENDED = 5;

  // where a page request stands at its abort
  localparam int REQ_RAISED = 0;
  localparam int REQ_QUEUED = 1;
  localparam int REQ_EITHER = 2;

  // page states
  localparam int PG_FREE = 0;
  localparam int PG_GRANTED = 1;
  localparam int PG_REPORTED = 2;
  localparam int PG_PARKED = 3;

  // port register addresses
  localparam int REG_PORT_ID = 8'h00;
  localparam int REG_BUF_BASE = 8'h01;
  localparam int REG_ACTIVE = 8'h02;
  localparam int REG_SCRATCH = 8'h03;
  localparam int REG_LANDED = 8'h10;
  localparam int REG_BAD_FRAME = 8'h11;
  localparam int REG_BAD_RXID = 8'h12;
  localparam int REG_BAD_ID = 8'h13;
  localparam int REG_BAD_RANGE = 8'h14;
  localparam int REG_OVERSIZE = 8'h15;
  localparam int REG_NO_CREDIT = 8'h16;
  localparam int REG_CLOSED_DROP = 8'h17;
  localparam int REG_REJECTS = 8'h18;

  // top register addresses (block 4)
  localparam int REG_PAGE_LIMIT = 8'h00;
  localparam int REG_HELD = 8'h04;
  localparam int REG_FREE = 8'h08;
  localparam int REG_REL_DROPPED = 8'h09;
  localparam int REG_REL_PARKED = 8'h0A;
  localparam int REG_TOP_SCRATCH = 8'h0B;

  // Use our own generator so that both simulators and every netlist run see the same stimulus.
  int unsigned rng_state = 32'h1234_5678;

  function automatic void rng_seed(int unsigned seed);
    rng_state = seed * 32'h9E37_79B9 + 32'h7F4A_7C15;
    if (rng_state == 0)
      rng_state = 1;
  endfunction

  function automatic int unsigned rand32();
    int unsigned x;
    x = rng_state;
    x = x ^ (x << 13);
    x = x ^ (x >> 17);
    x = x ^ (x << 5);
    rng_state = x;
    return x;
  endfunction

  function automatic int rand_range(int low, int high);
    if (high <= low)
      return low;
    return low + int'(rand32() % (high - low + 1));
  endfunction

  function automatic bit chance(int percent);
    return int'(rand32() % 100) < percent;
  endfunction

  typedef class wbm_exchange;
  typedef class wbm_burst;

  `include "wbm_frame.svh"
  `include "wbm_burst.svh"
  `include "wbm_exchange.svh"
  `include "wbm_command.svh"
  `include "wbm_ref_model.svh"

  wbm_ref_model model;

endpackage
