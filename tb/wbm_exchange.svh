// Exchange as the reference model tracks it

class wbm_exchange;

  int port;
  int rxid;
  bit [15:0] oxid;
  bit [23:0] sid;
  int total;
  int quota;
  int state;
  int next_ro;
  int requested_pages;
  wbm_burst burst;
  int bursts;
  bit aborted;
  bit auto_traffic;

  // when the current page request became pending, and whether it is the first burst's
  longint pending_cycle;
  bit first_request;

  // abort that met a pending page request: a raised request's grant comes back as ABORT_PAGE,
  // a queued one is withdrawn
  bit await_grant;
  bit may_withdraw;
  bit withdrawn;
  int grant_pages;
  bit no_xrdy;

  // reports still expected: kinds, pages, indices and byte counts
  int exp_kind[$];
  int exp_page[$];
  int exp_index[$];
  int exp_bytes[$];
  int exp_slot[$];

  // stimulus side: frames not yet sent
  wbm_frame unsent[$];

  function new(int port_number, bit [15:0] ox_id, bit [23:0] s_id, int length, int page_quota);
    port = port_number;
    rxid = -1;
    oxid = ox_id;
    sid = s_id;
    total = length;
    quota = page_quota;
    state = X_REQUESTED;
    next_ro = 0;
    requested_pages = 0;
    burst = null;
    bursts = 0;
    aborted = 0;
    auto_traffic = 0;
    pending_cycle = 0;
    first_request = 1;
    await_grant = 0;
    may_withdraw = 0;
    withdrawn = 0;
    grant_pages = 0;
    no_xrdy = 0;
  endfunction

  // Pages the next request asks for
  function int request_size();
    int remaining;
    int need;
    remaining = total - next_ro;
    need = (remaining + 4095) / 4096;
    if (need > quota)
      need = quota;
    if (need > 8)
      need = 8;
    return need;
  endfunction

  function string name();
    return $sformatf("port %0d rxid %0d oxid %04h", port, rxid, oxid);
  endfunction

endclass
