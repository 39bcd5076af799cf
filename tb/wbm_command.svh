// Command waiting for its ACCEPT or REJECT

class wbm_command;

  int op;
  int port;
  bit [15:0] oxid;
  bit [23:0] sid;
  int len;
  int quota;
  int rxid;
  bit may_accept;
  bit may_reject;
  bit [63:0] free_mask;
  bit [63:0] maybe_mask;
  wbm_exchange x;
  longint cycle;

  function new();
    op = 0;
    port = 0;
    oxid = 0;
    sid = 0;
    len = 0;
    quota = 0;
    rxid = 0;
    may_accept = 0;
    may_reject = 0;
    free_mask = 0;
    maybe_mask = 0;
    x = null;
    cycle = 0;
  endfunction

endclass
