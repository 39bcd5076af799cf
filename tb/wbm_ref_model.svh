// Cedar-WBM reference model

class wbm_ref_model;

  // run bookkeeping
  int errors;
  int error_prints;
  longint cycle;
  int frame_serial;
  bit core_in_reset;
  bit reset_applied;
  bit core_closed_window;
  realtime closed_until;
  bit rx_closed_window[PORTS];
  longint rx_flush_edge[PORTS];

  // what the flush cycles of receive resets met
  int cuts_held[CUTS];
  int cuts_free[CUTS];
  int flush_discards;
  int last_cut[PORTS];

  // checking modes
  bit fifo_order;
  bit exact_grants;
  bit measure;
  bit verbose;
  int header_max;
  int land_max;
  int frames_landed;

  // registers
  bit [23:0] port_id[PORTS];
  bit [3:0] buf_base[PORTS];
  bit [31:0] port_scratch[PORTS];
  bit [12:0] page_limit[PORTS];
  bit [31:0] top_scratch;

  // expected counters
  int landed[PORTS];
  int bad_frame[PORTS];
  int bad_rxid[PORTS];
  int bad_id[PORTS];
  int bad_range[PORTS];
  int oversize[PORTS];
  int no_credit[PORTS];
  int closed[PORTS];
  int maybe_closed[PORTS];
  int maybe_rxid[PORTS];
  int rejects[PORTS];
  int rel_dropped;
  int rel_parked;
  int held[PORTS];

  // exchanges and commands waiting for ACCEPT or REJECT
  wbm_exchange xch[PORTS][64];
  wbm_command cmds[PORTS][$];

  // pages
  int page_state[PAGES];
  bit early[PAGES];
  int free_q[$];
  int unbound;
  int parked_page[PORTS];
  longint last_free_cycle;

  // landings in arrival order
  wbm_frame landing[PORTS][$];
  bit in_frame[PORTS];
  bit [24:0] last_beat_addr[PORTS];
  longint last_accept_edge[PORTS];

  // transfer-ready words being collected
  bit [31:0] xrdy_words[PORTS][$];

  // events for the stimulus
  wbm_burst new_bursts[$];
  int release_port[$];
  int release_page[$];
  wbm_exchange ended[$];

  function new();
    errors = 0;
    error_prints = 0;
    reset_applied = 0;
    cycle = 0;
    frame_serial = 0;
    fifo_order = 0;
    exact_grants = 0;
    measure = 0;
    verbose = 0;
    header_max = 0;
    land_max = 0;
    frames_landed = 0;
    rel_dropped = 0;
    rel_parked = 0;
    core_in_reset = 1;
    core_closed_window = 0;
    closed_until = 0;
    last_free_cycle = -1000;
    for (int p = 0; p < PORTS; p++) begin
      no_credit[p] = 0;
      closed[p] = 0;
      maybe_closed[p] = 0;
      maybe_rxid[p] = 0;
      rx_closed_window[p] = 0;
      rx_flush_edge[p] = -1;
      last_cut[p] = -1;
    end
    for (int cut = 0; cut < CUTS; cut++) begin
      cuts_held[cut] = 0;
      cuts_free[cut] = 0;
    end
    flush_discards = 0;
    reset_core_state();
  endfunction

  function void fail(string message);
    errors++;
    if (error_prints < 60) begin
      error_prints++;
      $display("MISMATCH %t: %s", $realtime, message);
    end
  endfunction

  function void note(string message);
    $display("%t: %s", $realtime, message);
  endfunction

  // Clear what a core reset clears
  function void reset_core_state();
    for (int p = 0; p < PORTS; p++) begin
      port_id[p] = 0;
      buf_base[p] = 0;
      port_scratch[p] = 0;
      page_limit[p] = 13'd1024;
      landed[p] = 0;
      bad_frame[p] = 0;
      bad_rxid[p] = 0;
      bad_id[p] = 0;
      bad_range[p] = 0;
      oversize[p] = 0;
      rejects[p] = 0;
      held[p] = 0;
      parked_page[p] = -1;
      in_frame[p] = 0;
      last_beat_addr[p] = 0;
      last_accept_edge[p] = -1000;
      for (int i = 0; i < 64; i++)
        xch[p][i] = null;
      cmds[p].delete();
      landing[p].delete();
      rx_flush_edge[p] = -1;
      xrdy_words[p].delete();
    end
    top_scratch = 0;
    rel_dropped = 0;
    rel_parked = 0;
    free_q.delete();
    for (int page = 0; page < PAGES; page++) begin
      page_state[page] = PG_FREE;
      early[page] = 0;
      free_q.push_back(page);
    end
    unbound = 0;
    new_bursts.delete();
    release_port.delete();
    release_page.delete();
    ended.delete();
  endfunction

  function void core_reset_asserted();
    core_in_reset = 1;
    reset_core_state();
  endfunction

  function void core_reset_released();
    core_in_reset = 0;
  endfunction

  // Receive reset: the receive side's counters clear at once, and the core side decides the fate
  // of each landing in its flush cycle, which the sampler sees three core_clk edges after the
  // reset falls (the synchronizer's two, and the edge that ends the flush cycle).
  function void rx_reset_asserted(int p);
    rx_flush_edge[p] = cycle + 3;
    no_credit[p] = 0;
    closed[p] = 0;
    maybe_closed[p] = 0;
    maybe_rxid[p] = 0;
  endfunction

  // A landing whose last beat is presented completes, one that has presented another beat ends
  // with a flush beat, and every other frame of the port is discarded without a report.
  function void rx_flush(int p, bit valid, bit ready, bit last, bit [24:0] addr, bit [7:0] be,
                         bit [63:0] data);
    wbm_frame head;
    int cut;
    rx_flush_edge[p] = -1;
    if (valid && !in_frame[p])
      skip_closed(p, addr, be, data);
    head = null;
    if (landing[p].size() > 0 && (in_frame[p] || valid))
      head = landing[p][0];
    if (head == null)
      cut = CUT_NONE;
    else if (valid && last)
      cut = CUT_LAST;
    else if (!valid)
      cut = CUT_GAP;
    else if (head.beat == 0)
      cut = CUT_FIRST;
    else
      cut = CUT_MIDDLE;
    if (head != null)
      head.flushing = cut != CUT_LAST;
    if (landing[p].size() > (head != null))
      flush_discards++;
    while (landing[p].size() > 0)
      void'(landing[p].pop_back());
    if (head != null)
      landing[p].push_back(head);
    last_cut[p] = cut;
    if (valid && !ready)
      cuts_held[cut]++;
    else
      cuts_free[cut]++;
    note($sformatf("port %0d flush cycle: %s, beat %s", p, cut_name(cut),
                   !valid ? "none" : ready ? "accepted" : "held"));
  endfunction

  function string cut_name(int cut);
    case (cut)
      CUT_NONE: return "no landing started";
      CUT_FIRST: return "first beat presented";
      CUT_MIDDLE: return "middle beat presented";
      CUT_LAST: return "last beat presented";
      default: return "landing started, no beat presented";
    endcase
  endfunction

  function int free_count();
    return free_q.size() - unbound;
  endfunction

  // ------------------------------------------------------------------
  // commands

  function void command(int op, int p, bit [15:0] oxid, bit [23:0] sid, int len, int quota,
                        int rxid, wbm_exchange given);
    wbm_command c;
    wbm_exchange x;
    int pending_writes;
    int free_bits;
    int maybe_bits;
    c = new();
    c.op = op;
    c.port = p;
    c.oxid = oxid;
    c.sid = sid;
    c.len = len;
    c.quota = quota;
    c.rxid = rxid;
    c.cycle = cycle;
    if (op == OP_WRITE) begin
      if (len == 0 || quota == 0) begin
        c.may_reject = 1;
        c.x = given;
      end else begin
        pending_writes = 0;
        for (int i = 0; i < cmds[p].size(); i++)
          if (cmds[p][i].op == OP_WRITE && cmds[p][i].may_accept)
            pending_writes++;
        free_bits = 0;
        maybe_bits = 0;
        for (int i = 0; i < EXCHANGES; i++) begin
          if (xch[p][i] == null) begin
            c.free_mask[i] = 1;
            free_bits++;
          end else if (xch[p][i].state == X_CLOSING || xch[p][i].state == X_ENDED
                       || xch[p][i].state == X_ABORTING) begin
            c.maybe_mask[i] = 1;
            maybe_bits++;
          end
        end
        c.may_accept = (free_bits + maybe_bits) > pending_writes;
        c.may_reject = free_bits <= pending_writes;
        x = given;
        if (x == null)
          x = new(p, oxid, sid, len, quota);

        // serve a quota over 8 as 8
        x.quota = (quota > 8) ? 8 : quota;
        x.pending_cycle = cycle;
        x.first_request = 1;
        c.x = x;
      end
      cmds[p].push_back(c);
    end else if (op == OP_ABORT) begin
      x = (rxid < EXCHANGES) ? xch[p][rxid] : null;
      if (x == null || x.state == X_ABORTING || x.state == X_CLOSING || x.state == X_ENDED
          || x.oxid !== oxid || x.sid !== sid) begin
        c.may_reject = 1;
        cmds[p].push_back(c);
      end else begin
        start_abort(x);
      end
    end else begin
      c.may_reject = 1;
      cmds[p].push_back(c);
    end
  endfunction

  // Whether frame i of a port's landing queue has been translated
  function bit translated(int p, int i);
    wbm_frame f;
    f = landing[p][i];
    if (f.presented)
      return 1;
    if (i == 0)
      return (cycle - f.arrive_edge) >= 30;
    if (i == 1)
      return landing[p][0].presented && (cycle - f.arrive_edge) >= 30;
    return 0;
  endfunction

  // Whether request o of a port became pending ahead of request x: 1 ahead, 0 behind, -1 unsure
  function int request_ahead(wbm_exchange o, wbm_exchange x);
    if (o.first_request && x.first_request)
      return (o.pending_cycle < x.pending_cycle) ? 1 : 0;
    if (o.pending_cycle + 32 < x.pending_cycle)
      return 1;
    if (x.pending_cycle + 32 < o.pending_cycle)
      return 0;
    return -1;
  endfunction

  // Where the page request of x stands when its abort arrives
  function int request_standing(wbm_exchange x);
    wbm_exchange o;
    int order;
    bit ahead;
    bit unsure;
    bit starved;
    ahead = 0;
    unsure = 0;
    for (int i = 0; i < 64; i++) begin
      o = xch[x.port][i];
      if (o == null || o == x)
        continue;
      order = request_ahead(o, x);

      // a request whose burst reports are still due may not be raised yet
      if (o.state == X_REQUESTED && o.exp_kind.size() > 0) begin
        if (order != 0)
          unsure = 1;
      end else if (o.state == X_REQUESTED
                   || (o.state == X_ABORTING && o.await_grant && o.grant_pages == 0)) begin
        if (order == 1 && !o.may_withdraw)
          ahead = 1;
        else if (order != 0)
          unsure = 1;
      end
    end

    // Count the request ahead as waiting only when no page has been freed lately, because a
    // grant to it is seen here only when its XFER_RDY or ABORT_PAGE comes back.
    starved = (free_count() == 0 && cycle - last_free_cycle > 8)
              || int'(page_limit[x.port]) <= held[x.port];
    if (ahead && starved)
      return REQ_QUEUED;
    if (!ahead && !unsure)
      return REQ_RAISED;
    return REQ_EITHER;
  endfunction

  function void start_abort(wbm_exchange x);
    int p;
    wbm_frame keep[$];
    wbm_frame f;
    int standing;
    p = x.port;

    // a raised request waits for its grant, a queued one is withdrawn
    x.await_grant = 0;
    x.may_withdraw = 0;
    x.withdrawn = 0;
    if (x.state == X_REQUESTED && x.exp_kind.size() == 0) begin
      standing = request_standing(x);
      x.await_grant = standing != REQ_QUEUED;
      x.may_withdraw = standing == REQ_EITHER;
      x.withdrawn = standing == REQ_QUEUED;
      if (verbose || standing != REQ_RAISED)
        note($sformatf("abort of %s meets its request %s", x.name(),
                       (standing == REQ_RAISED) ? "raised" :
                       (standing == REQ_QUEUED) ? "queued behind another" : "raised or queued"));
    end
    x.grant_pages = 0;
    x.state = X_ABORTING;
    x.aborted = 1;

    // drop frames of the exchange that are still waiting for translation
    keep.delete();
    for (int i = 0; i < landing[p].size(); i++) begin
      f = landing[p][i];
      if (f.x == x && !translated(p, i)) begin
        f.outcome = OUT_BAD_RXID;
        bad_rxid[p]++;
        note($sformatf("abort drops %s", f.describe()));
      end else begin
        keep.push_back(f);
      end
    end
    landing[p] = keep;

    // every page that the exchange holds is handed back
    if (x.burst != null && !x.burst.complete) begin
      for (int k = 0; k < x.burst.pages; k++) begin
        x.exp_kind.push_back(RSP_ABORT_PAGE);
        x.exp_page.push_back(x.burst.page[k]);
        x.exp_index.push_back(x.burst.start / 4096 + k);
        x.exp_bytes.push_back(-1);
        x.exp_slot.push_back(k);
      end
    end
    x.exp_kind.push_back(RSP_ABORT_DONE);
    x.exp_page.push_back(-1);
    x.exp_index.push_back(-1);
    x.exp_bytes.push_back(-1);
    x.exp_slot.push_back(-1);
  endfunction

  // ------------------------------------------------------------------
  // pages

  function void bind_page(wbm_burst b, int k, int page, string where);
    int position;
    if (b.page[k] == page)
      return;
    if (b.page[k] != -1) begin
      fail($sformatf("%s: %s burst at %0d page slot %0d is page %0d, got %0d", where,
                     b.x.name(), b.start, k, b.page[k], page));
      return;
    end
    if (page_state[page] != PG_FREE) begin
      fail($sformatf("%s: page %0d given to %s while it is still in use (state %0d)", where,
                     page, b.x.name(), page_state[page]));
    end else begin
      position = -1;
      foreach (free_q[i])
        if (free_q[i] == page) begin
          position = i;
          break;
        end
      if (fifo_order && position > unbound - 1)
        fail($sformatf("%s: page %0d given to %s ahead of %0d older free pages (oldest %0d)",
                       where, page, b.x.name(), position, free_q[0]));
      if (position >= 0)
        free_q.delete(position);
    end
    page_state[page] = PG_GRANTED;
    early[page] = 0;
    b.page[k] = page;
    if (unbound > 0)
      unbound--;
  endfunction

  // Pages that the translated frames of a port write into
  function bit page_in_flight(int p, int page);
    wbm_frame f;
    int first;
    int last;
    for (int i = 0; i < landing[p].size() && i < 2; i++) begin
      f = landing[p][i];
      if (f.burst != null && translated(p, i)) begin
        first = int'((longint'(f.ro) - f.burst.start) / 4096);
        last = int'((longint'(f.ro) + f.len - 1 - f.burst.start) / 4096);
        for (int k = first; k <= last; k++)
          if (f.burst.page[k] == page)
            return 1;
      end
    end
    return 0;
  endfunction

  function void push_free(int p, int page);
    last_free_cycle = cycle;
    page_state[page] = PG_FREE;
    free_q.push_back(page);
    if (held[p] > 0)
      held[p]--;
  endfunction

  // Push a parked release once its page has left the in-flight list
  function void check_parked(int p);
    int page;
    page = parked_page[p];
    if (page >= 0 && !page_in_flight(p, page)) begin
      parked_page[p] = -1;
      early[page] = 1;
      push_free(p, page);
    end
  endfunction

  function void take_release(int p, int page);
    if (held[p] == 0) begin
      rel_dropped++;
      note($sformatf("release of page %0d on port %0d with nothing held is dropped", page, p));
      return;
    end
    if (page_state[page] == PG_REPORTED) begin
      push_free(p, page);
    end else if (page_state[page] == PG_GRANTED) begin
      if (page_in_flight(p, page)) begin
        if (parked_page[p] < 0) begin
          parked_page[p] = page;
          page_state[page] = PG_PARKED;
          rel_parked++;
          note($sformatf("early release of page %0d on port %0d is parked", page, p));
        end else begin
          rel_dropped++;
          note($sformatf("early release of page %0d on port %0d is dropped", page, p));
        end
      end else begin
        early[page] = 1;
        push_free(p, page);
      end
    end else if (page_state[page] == PG_PARKED) begin
      rel_dropped++;
      note($sformatf("second early release of page %0d on port %0d is dropped", page, p));
    end else begin
      fail($sformatf("release of page %0d in state %0d", page, page_state[page]));
    end
  endfunction

  // ------------------------------------------------------------------
  // transfer-ready

  function void xrdy_word(int p, bit last, bit [31:0] data);
    bit [31:0] w[9];
    int rxid;
    wbm_exchange x;
    int remaining;
    int length;
    int pages;
    int need;
    int expected;
    int limit_room;
    xrdy_words[p].push_back(data);
    if (last != (xrdy_words[p].size() == 9))
      fail($sformatf("port %0d XFER_RDY word %0d has last %0d", p, xrdy_words[p].size() - 1,
                     last));
    if (!last && xrdy_words[p].size() < 9)
      return;
    if (xrdy_words[p].size() != 9) begin
      xrdy_words[p].delete();
      return;
    end
    for (int i = 0; i < 9; i++)
      w[i] = xrdy_words[p][i];
    xrdy_words[p].delete();

    // find the exchange
    rxid = int'(w[3][29:24]);
    x = xch[p][rxid];
    if (x == null) begin
      for (int i = 0; i < cmds[p].size(); i++)
        if (cmds[p][i].x != null && cmds[p][i].x.rxid < 0 && cmds[p][i].oxid == w[4][31:16]
            && cmds[p][i].sid == w[0][23:0]) begin
          x = cmds[p][i].x;
          x.rxid = rxid;
          xch[p][rxid] = x;
          break;
        end
    end
    if (x == null) begin
      fail($sformatf("port %0d XFER_RDY for rxid %0d, which has no exchange", p, rxid));
      return;
    end

    // fixed words
    if (w[0] !== {8'h05, x.sid})
      fail($sformatf("%s XFER_RDY word 0 %08h", x.name(), w[0]));
    if (w[1] !== {8'h00, port_id[p]})
      fail($sformatf("%s XFER_RDY word 1 %08h, PORT_ID %06h", x.name(), w[1], port_id[p]));
    if (w[2] !== 32'h0889_0000)
      fail($sformatf("%s XFER_RDY word 2 %08h", x.name(), w[2]));
    if (w[3] !== {2'b00, 6'(rxid), 24'h0})
      fail($sformatf("%s XFER_RDY word 3 %08h", x.name(), w[3]));
    if (w[4] !== {x.oxid, 10'b0, 6'(rxid)})
      fail($sformatf("%s XFER_RDY word 4 %08h", x.name(), w[4]));
    if (w[5] !== 0 || w[8] !== 0)
      fail($sformatf("%s XFER_RDY words 5 and 8 %08h %08h", x.name(), w[5], w[8]));
    if (x.no_xrdy)
      fail($sformatf("%s XFER_RDY after an abort that met its pending request", x.name()));
    if (x.state != X_REQUESTED && !(x.state == X_ABORTING && x.await_grant)) begin
      fail($sformatf("%s XFER_RDY without a pending request (state %0d)", x.name(), x.state));
      return;
    end
    if (w[6] !== 32'(x.next_ro))
      fail($sformatf("%s XFER_RDY offset %0d, expected %0d", x.name(), w[6], x.next_ro));

    // burst size from the grant
    remaining = x.total - x.next_ro;
    length = int'(w[7]);
    need = x.request_size();
    if (length == remaining && length <= 4096 * need) begin
      pages = (length + 4095) / 4096;
    end else if (length % 4096 == 0 && length < remaining) begin
      pages = length / 4096;
    end else begin
      fail($sformatf("%s XFER_RDY length %0d with %0d bytes left", x.name(), length, remaining));
      pages = 1;
    end
    if (pages < 1 || pages > need)
      fail($sformatf("%s grant of %0d pages for a request of %0d", x.name(), pages, need));
    limit_room = int'(page_limit[p]) - held[p];
    expected = need;
    if (free_count() < expected)
      expected = free_count();
    if (limit_room < expected)
      expected = limit_room;
    if (pages != expected) begin
      if (exact_grants || (free_count() >= need + 256 && limit_room >= need + 64))
        fail($sformatf("%s grant of %0d pages, expected %0d (free %0d, held %0d, limit %0d)",
                       x.name(), pages, expected, free_count(), held[p], page_limit[p]));
    end
    length = (pages * 4096 < remaining) ? pages * 4096 : remaining;
    x.burst = new(x, x.next_ro, length, pages);
    x.bursts++;
    held[p] += pages;
    unbound += pages;
    if (x.state == X_ABORTING) begin
      x.await_grant = 0;
      for (int k = 0; k < pages; k++) begin
        x.exp_kind.push_front(RSP_ABORT_PAGE);
        x.exp_page.push_front(-1);
        x.exp_index.push_front(x.burst.start / 4096 + k);
        x.exp_bytes.push_front(-1);
        x.exp_slot.push_front(k);
      end
    end else begin
      x.state = X_BURST;
      new_bursts.push_back(x.burst);
    end
  endfunction

  // ------------------------------------------------------------------
  // reports

  function void report(int p, int kind, bit [15:0] oxid, int rxid, int page, int index,
                       int bytes);
    wbm_command c;
    wbm_exchange x;
    int lowest;
    int found;
    int slot;

    // fields that the kind does not use read 0
    if ((kind != RSP_PAGE && kind != RSP_ABORT_PAGE && (page != 0 || index != 0))
        || (kind != RSP_PAGE && bytes != 0))
      fail($sformatf("port %0d report kind %0d rxid %0d carries page %0d index %0d bytes %0d",
                     p, kind, rxid, page, index, bytes));

    if (kind == RSP_ACCEPT || kind == RSP_REJECT) begin
      if (cmds[p].size() == 0) begin
        fail($sformatf("port %0d report kind %0d with no command waiting", p, kind));
        return;
      end
      c = cmds[p].pop_front();
      if (kind == RSP_ACCEPT) begin
        if (!c.may_accept) begin
          fail($sformatf("port %0d ACCEPT rxid %0d for a command that must be rejected (op %0d len %0d quota %0d)",
                         p, rxid, c.op, c.len, c.quota));
          return;
        end
        if (oxid !== c.oxid)
          fail($sformatf("port %0d ACCEPT oxid %04h, expected %04h", p, oxid, c.oxid));
        lowest = -1;
        for (int i = 0; i < EXCHANGES; i++)
          if (c.free_mask[i]) begin
            lowest = i;
            break;
          end
        if (rxid >= EXCHANGES || !(c.free_mask[rxid] || c.maybe_mask[rxid])
            || (lowest >= 0 && rxid > lowest))
          fail($sformatf("port %0d ACCEPT rxid %0d, lowest free index %0d", p, rxid, lowest));
        if (c.x.rxid >= 0 && c.x.rxid != rxid)
          fail($sformatf("port %0d ACCEPT rxid %0d after XFER_RDY named %0d", p, rxid,
                         c.x.rxid));
        if (xch[p][rxid] != null && xch[p][rxid] != c.x) begin
          if (xch[p][rxid].state != X_CLOSING && xch[p][rxid].state != X_ENDED)
            fail($sformatf("port %0d ACCEPT rxid %0d while %s is active", p, rxid,
                           xch[p][rxid].name()));
        end
        c.x.rxid = rxid;
        xch[p][rxid] = c.x;
        for (int i = 0; i < cmds[p].size(); i++) begin
          cmds[p][i].free_mask[rxid] = 0;
          cmds[p][i].maybe_mask[rxid] = 0;
        end
      end else begin
        if (!c.may_reject) begin
          fail($sformatf("port %0d REJECT for a command that must be accepted (op %0d oxid %04h len %0d quota %0d)",
                         p, c.op, c.oxid, c.len, c.quota));
          return;
        end
        if (oxid !== c.oxid || rxid != ((c.op == OP_ABORT) ? c.rxid : 0))
          fail($sformatf("port %0d REJECT of op %0d: oxid %04h rxid %0d, expected %04h and %0d",
                         p, c.op, oxid, rxid, c.oxid, (c.op == OP_ABORT) ? c.rxid : 0));
        if (c.x != null && c.x.rxid >= 0)
          fail($sformatf("port %0d REJECT of a write that already had XFER_RDY", p));
        if (c.x != null) begin
          c.x.state = X_ENDED;
          ended.push_back(c.x);
        end
        rejects[p]++;
      end
      return;
    end

    // exchange reports
    x = (rxid < 64) ? xch[p][rxid] : null;
    if (x == null) begin
      fail($sformatf("port %0d report kind %0d for rxid %0d, which has no exchange", p, kind,
                     rxid));
      return;
    end
    if (oxid !== x.oxid)
      fail($sformatf("%s report kind %0d with oxid %04h", x.name(), kind, oxid));
    if (x.exp_kind.size() == 0) begin
      fail($sformatf("%s unexpected report kind %0d page %0d", x.name(), kind, page));
      return;
    end
    case (kind)
      RSP_PAGE: begin
        if (x.exp_kind[0] != RSP_PAGE) begin
          fail($sformatf("%s PAGE report, expected kind %0d", x.name(), x.exp_kind[0]));
          return;
        end
        if (page != x.exp_page[0] || index != x.exp_index[0] || bytes != x.exp_bytes[0])
          fail($sformatf("%s PAGE page %0d index %0d bytes %0d, expected %0d %0d %0d", x.name(),
                         page, index, bytes, x.exp_page[0], x.exp_index[0], x.exp_bytes[0]));
        pop_expectation(x, 0);
        page_reported(p, page);
      end
      RSP_DONE: begin
        if (x.exp_kind[0] != RSP_DONE) begin
          fail($sformatf("%s DONE report, expected kind %0d", x.name(), x.exp_kind[0]));
          return;
        end
        pop_expectation(x, 0);
        end_exchange(x);
      end
      RSP_ABORT_PAGE: begin
        found = -1;
        foreach (x.exp_kind[i])
          if (x.exp_kind[i] == RSP_ABORT_PAGE && x.exp_page[i] == page) begin
            found = i;
            break;
          end
        if (found < 0)
          foreach (x.exp_kind[i])
            if (x.exp_kind[i] == RSP_ABORT_PAGE && x.exp_page[i] == -1
                && x.exp_index[i] == index) begin
              found = i;
              break;
            end
        if (found < 0 && x.await_grant) begin
          grant_aborted(x, page, index);
          return;
        end
        if (found < 0 && x.withdrawn) begin
          fail($sformatf("%s ABORT_PAGE page %0d index %0d for a request that was queued behind another and must be withdrawn",
                         x.name(), page, index));
          return;
        end
        if (found < 0) begin
          fail($sformatf("%s unexpected ABORT_PAGE page %0d index %0d", x.name(), page, index));
          return;
        end
        if (index != x.exp_index[found])
          fail($sformatf("%s ABORT_PAGE page %0d index %0d, expected %0d", x.name(), page,
                         index, x.exp_index[found]));
        for (int i = 0; i < landing[p].size(); i++)
          if (landing[p][i].x == x)
            fail($sformatf("%s ABORT_PAGE page %0d before %s has landed", x.name(), page,
                           landing[p][i].describe()));
        slot = x.exp_slot[found];
        if (x.burst != null && slot >= 0)
          bind_page(x.burst, slot, page, "ABORT_PAGE");
        pop_expectation(x, found);
        page_reported(p, page);
      end
      RSP_ABORT_DONE: begin
        if (x.exp_kind[0] != RSP_ABORT_DONE) begin
          fail($sformatf("%s ABORT_DONE, expected kind %0d", x.name(), x.exp_kind[0]));
          return;
        end
        if (x.await_grant && x.grant_pages == 0 && !x.may_withdraw)
          fail($sformatf("%s ABORT_DONE without the grant of its raised request", x.name()));
        for (int i = 0; i < landing[p].size(); i++)
          if (landing[p][i].x == x)
            fail($sformatf("%s ABORT_DONE before %s has landed", x.name(),
                           landing[p][i].describe()));
        pop_expectation(x, 0);
        end_exchange(x);
      end
      default: fail($sformatf("port %0d report of unknown kind %0d", p, kind));
    endcase
  endfunction

  // A page granted to a request that was aborted while it waited
  function void grant_aborted(wbm_exchange x, int page, int index);
    int p;
    int position;
    p = x.port;
    if (index != x.next_ro / 4096 + x.grant_pages || x.grant_pages >= x.request_size()) begin
      fail($sformatf("%s ABORT_PAGE page %0d index %0d for a grant of at most %0d pages from %0d",
                     x.name(), page, index, x.request_size(), x.next_ro / 4096));
      return;
    end
    for (int i = 0; i < landing[p].size(); i++)
      if (landing[p][i].x == x)
        fail($sformatf("%s ABORT_PAGE page %0d before %s has landed", x.name(), page,
                       landing[p][i].describe()));
    if (page_state[page] != PG_FREE) begin
      fail($sformatf("%s ABORT_PAGE of page %0d, which was not free (state %0d)", x.name(), page,
                     page_state[page]));
    end else begin
      position = -1;
      foreach (free_q[i])
        if (free_q[i] == page) begin
          position = i;
          break;
        end
      if (fifo_order && position > unbound)
        fail($sformatf("%s was granted page %0d ahead of %0d older free pages", x.name(), page,
                       position - unbound));
      if (position >= 0)
        free_q.delete(position);
    end
    x.grant_pages++;
    held[p]++;
    page_state[page] = PG_GRANTED;
    early[page] = 0;
    page_reported(p, page);
  endfunction

  function void pop_expectation(wbm_exchange x, int i);
    x.exp_kind.delete(i);
    x.exp_page.delete(i);
    x.exp_index.delete(i);
    x.exp_bytes.delete(i);
    x.exp_slot.delete(i);
  endfunction

  function void page_reported(int p, int page);
    if (page < 0 || page >= PAGES)
      return;
    if (early[page] && page_state[page] == PG_FREE) begin
      early[page] = 0;
      return;
    end
    if (page_state[page] == PG_PARKED) begin
      page_state[page] = PG_REPORTED;
      return;
    end
    if (page_state[page] != PG_GRANTED)
      fail($sformatf("port %0d report of page %0d in state %0d", p, page, page_state[page]));
    page_state[page] = PG_REPORTED;
    release_port.push_back(p);
    release_page.push_back(page);
  endfunction

  function void end_exchange(wbm_exchange x);
    x.state = X_ENDED;
    if (xch[x.port][x.rxid] == x)
      xch[x.port][x.rxid] = null;
    ended.push_back(x);
  endfunction

  // ------------------------------------------------------------------
  // frames at the MAC input

  function void frame_arrived(wbm_frame f);
    classify(f);
    if (verbose)
      note($sformatf("arrived %s: outcome %0d%s", f.describe(), f.outcome,
                     f.optional ? " or closed" : ""));
  endfunction

  function void classify(wbm_frame f);
    int p;
    int payload_words;
    int fill;
    wbm_exchange x;
    longint burst_end;
    p = f.port;
    frame_serial++;
    f.serial = frame_serial;
    f.arrive_edge = cycle;
    f.eof_time = $realtime;
    f.eof_edge = -1;
    payload_words = f.payload_word_count();
    fill = (f.words.size() > 2) ? int'(f.words[2][1:0]) : 0;
    f.len = payload_words * 4 - fill;
    if (f.len < 0)
      f.len = 0;

    // a frame cut by the next start word is dropped and not counted
    if (f.cut) begin
      f.outcome = OUT_BAD_FRAME;
      return;
    end
    if (!f.credited) begin
      f.outcome = OUT_NO_CREDIT;
      no_credit[p]++;
      return;
    end
    // a frame that starts on the first edge after a receive reset meets the flush
    if (f.must_close) begin
      f.outcome = OUT_CLOSED;
      closed[p]++;
      return;
    end
    // a frame that started while the core side was closed may be dropped as closed
    if (core_in_reset || rx_closed_window[p] || core_closed_window
        || f.sof_time < closed_until) begin
      if (core_in_reset) begin
        f.outcome = OUT_CLOSED;
        closed[p]++;
        return;
      end
      f.optional = 1;
      maybe_closed[p]++;
    end

    if (f.err || f.words.size() < 6) begin
      f.outcome = OUT_BAD_FRAME;
      bad_frame[p]++;
      return;
    end
    if (payload_words > MAX_PAYLOAD_WORDS) begin
      f.outcome = OUT_OVERSIZE;
      oversize[p]++;
      return;
    end
    x = (f.rxid < EXCHANGES) ? xch[p][f.rxid] : null;
    if (x == null || x.state == X_ABORTING || x.state == X_ENDED) begin
      f.outcome = OUT_BAD_RXID;
      bad_rxid[p]++;
      if (f.optional)
        maybe_rxid[p]++;
      return;
    end
    if (f.sid !== x.sid || f.oxid !== x.oxid) begin
      f.outcome = OUT_BAD_ID;
      bad_id[p]++;
      return;
    end
    if (x.burst != null)
      burst_end = longint'(x.burst.start) + x.burst.len;
    if (f.len == 0 || x.burst == null || x.state != X_BURST || longint'(f.ro) < x.burst.start
        || longint'(f.ro) + f.len > burst_end) begin
      f.outcome = OUT_BAD_RANGE;
      bad_range[p]++;
      return;
    end
    f.outcome = OUT_LAND;
    f.x = x;
    f.burst = x.burst;
    f.nbeats = int'(((longint'(f.ro) + f.len - 1) >> 3) - (longint'(f.ro) >> 3)) + 1;
    f.beat = 0;
    landing[p].push_back(f);
  endfunction

  // ------------------------------------------------------------------
  // buffer write beats, sampled at every core_clk cycle

  function void mark_eof_edges();
    for (int p = 0; p < PORTS; p++)
      for (int i = 0; i < landing[p].size(); i++)
        if (landing[p][i].eof_edge < 0 && landing[p][i].eof_time < $realtime)
          landing[p][i].eof_edge = cycle;
  endfunction

  function bit beat_matches(wbm_frame f, bit [24:0] addr, bit [7:0] be, bit [63:0] data);
    int rel_page;
    bit [8:0] word;
    bit [7:0] exp_be;
    bit [63:0] exp_data;
    f.expected_beat(f.beat, rel_page, word, exp_be, exp_data);
    if (addr[8:0] != word || addr[24:21] != buf_base[f.port] || be != exp_be)
      return 0;
    if (f.burst.page[rel_page] >= 0 && addr[20:9] != 12'(f.burst.page[rel_page]))
      return 0;
    for (int lane = 0; lane < 8; lane++)
      if (be[lane] && data[8 * lane +: 8] != exp_data[8 * lane +: 8])
        return 0;
    return 1;
  endfunction

  // Frames that started while the receive side was closed and were dropped show as a first beat
  // of a later frame
  function void skip_closed(int p, bit [24:0] addr, bit [7:0] be, bit [63:0] data);
    while (landing[p].size() > 0 && landing[p][0].optional && !beat_matches(landing[p][0],
           addr, be, data)) begin
      note($sformatf("port %0d %s was dropped while the receive side was closed", p,
                     landing[p][0].describe()));
      closed[p]++;
      if (maybe_closed[p] > 0)
        maybe_closed[p]--;
      landing[p][0].optional = 0;
      void'(landing[p].pop_front());
    end
  endfunction

  function void bw_sample(int p, bit valid, bit ready, bit last, bit [24:0] addr, bit [7:0] be,
                          bit [63:0] data);
    wbm_frame f;
    int start;
    int rel_page;
    bit [8:0] word;
    bit [7:0] exp_be;
    bit [63:0] exp_data;
    int header;
    int land;
    if (rx_flush_edge[p] == cycle)
      rx_flush(p, valid, ready, last, addr, be, data);
    if (!valid)
      return;

    // first beat of a frame
    if (!in_frame[p]) begin
      skip_closed(p, addr, be, data);
      if (landing[p].size() == 0) begin
        fail($sformatf("port %0d buffer write addr %07h be %02h with no frame to land", p, addr,
                       be));
        in_frame[p] = 1;
        return;
      end
      f = landing[p][0];
      if (f.optional) begin
        f.optional = 0;
        if (maybe_closed[p] > 0)
          maybe_closed[p]--;
      end
      f.presented = 1;
      in_frame[p] = 1;
      if (f.eof_edge < 0)
        fail($sformatf("port %0d %s presented before its end word crossed", p, f.describe()));
      start = int'(f.eof_edge);
      if (last_accept_edge[p] + 1 > start)
        start = int'(last_accept_edge[p]) + 1;
      f.start_edge = start;
      header = int'(cycle - 1) - start;
      if (measure && header > header_max)
        header_max = header;
    end

    // learn the page from a presented beat
    if (landing[p].size() > 0 && !(landing[p][0].flushing && be == 0)
        && landing[p][0].beat < landing[p][0].nbeats) begin
      f = landing[p][0];
      f.expected_beat(f.beat, rel_page, word, exp_be, exp_data);
      if (rel_page >= 0 && rel_page < f.burst.pages && f.burst.page[rel_page] < 0)
        bind_page(f.burst, rel_page, int'(addr[20:9]), $sformatf("port %0d write", p));
    end

    if (!ready)
      return;
    if (landing[p].size() == 0) begin
      if (last)
        in_frame[p] = 0;
      return;
    end
    f = landing[p][0];

    // flushed landing ends with one empty last beat
    if (f.flushing && be == 0) begin
      if (!last)
        fail($sformatf("port %0d flush beat without last", p));
      if (data !== 64'h0 || (f.beat > 0 && addr !== last_beat_addr[p]))
        fail($sformatf("port %0d flush beat addr %07h data %016h, expected %07h and 0", p, addr,
                       data, last_beat_addr[p]));
      note($sformatf("port %0d %s flushed after %0d beats", p, f.describe(), f.beat));
      void'(landing[p].pop_front());
      in_frame[p] = 0;
      last_accept_edge[p] = cycle;
      check_parked(p);
      return;
    end

    if (f.beat >= f.nbeats) begin
      fail($sformatf("port %0d %s has more than %0d beats", p, f.describe(), f.nbeats));
      void'(landing[p].pop_front());
      in_frame[p] = !last;
      return;
    end
    f.expected_beat(f.beat, rel_page, word, exp_be, exp_data);
    if (addr !== {buf_base[p], 12'(f.burst.page[rel_page]), word} || be !== exp_be
        || last !== (f.beat == f.nbeats - 1 && !f.flushing)) begin
      fail($sformatf("port %0d %s beat %0d: addr %07h be %02h last %0d, expected %07h %02h %0d", p,
                     f.describe(), f.beat, addr, be, last,
                     {buf_base[p], 12'(f.burst.page[rel_page]), word}, exp_be,
                     f.beat == f.nbeats - 1));
    end
    for (int lane = 0; lane < 8; lane++)
      if (exp_be[lane] && data[8 * lane +: 8] !== exp_data[8 * lane +: 8]) begin
        fail($sformatf("port %0d %s beat %0d data %016h, expected %016h (be %02h)", p,
                       f.describe(), f.beat, data, exp_data, exp_be));
        break;
      end
    if (page_state[f.burst.page[rel_page]] != PG_GRANTED
        && page_state[f.burst.page[rel_page]] != PG_PARKED)
      fail($sformatf("port %0d %s writes page %0d, which its exchange no longer holds", p,
                     f.describe(), f.burst.page[rel_page]));
    last_beat_addr[p] = addr;
    f.beat++;
    if (last || f.beat >= f.nbeats) begin
      void'(landing[p].pop_front());
      in_frame[p] = 0;
      last_accept_edge[p] = cycle;
      if (f.flushing) begin
        fail($sformatf("port %0d %s completed instead of ending with a flush beat", p,
                       f.describe()));
        return;
      end
      land = int'(cycle) - int'(f.start_edge);
      if (measure && land > land_max)
        land_max = land;
      landed[p]++;
      frames_landed++;
      frame_landed(f);
      check_parked(p);
    end
  endfunction

  // Count the bytes of a landed frame against its burst
  function void frame_landed(wbm_frame f);
    wbm_exchange x;
    wbm_burst b;
    int index;
    int bytes;
    x = f.x;
    b = f.burst;
    b.landed += f.len;
    if (b.landed > b.len)
      fail($sformatf("%s burst at %0d has %0d of %0d bytes landed", x.name(), b.start, b.landed,
                     b.len));
    if (b.landed != b.len || x.state != X_BURST || x.burst != b)
      return;
    b.complete = 1;
    for (int k = 0; k < b.pages; k++) begin
      index = b.start / 4096 + k;
      bytes = x.total - index * 4096;
      if (bytes > 4096)
        bytes = 4096;
      x.exp_kind.push_back(RSP_PAGE);
      x.exp_page.push_back(b.page[k]);
      x.exp_index.push_back(index);
      x.exp_bytes.push_back(bytes);
      x.exp_slot.push_back(k);
    end
    x.next_ro = b.start + b.len;
    if (x.next_ro >= x.total) begin
      x.exp_kind.push_back(RSP_DONE);
      x.exp_page.push_back(-1);
      x.exp_index.push_back(-1);
      x.exp_bytes.push_back(-1);
      x.exp_slot.push_back(-1);
      x.state = X_CLOSING;
    end else begin
      x.state = X_REQUESTED;
      x.pending_cycle = cycle;
      x.first_request = 0;
    end
  endfunction

  // ------------------------------------------------------------------
  // registers

  // Expected read value; returns 0 where the address is unmapped (status 1)
  function bit reg_read_expect(int addr, output bit [31:0] value, output bit exact);
    int block;
    int offset;
    block = (addr >> 8) & 7;
    offset = addr & 255;
    value = 0;
    exact = 1;
    if ((addr >> 11) != 0 || block > 4)
      return 0;
    if (block < 4) begin
      case (offset)
        REG_PORT_ID: value = {8'h00, port_id[block]};
        REG_BUF_BASE: value = {28'h0, buf_base[block]};
        REG_ACTIVE: value = count_active(block);
        REG_SCRATCH: value = port_scratch[block];
        REG_LANDED: value = 16'(landed[block]);
        REG_BAD_FRAME: value = 16'(bad_frame[block]);
        REG_BAD_RXID: value = 16'(bad_rxid[block]);
        REG_BAD_ID: value = 16'(bad_id[block]);
        REG_BAD_RANGE: value = 16'(bad_range[block]);
        REG_OVERSIZE: value = 16'(oversize[block]);
        REG_NO_CREDIT: value = 16'(no_credit[block]);
        REG_CLOSED_DROP: begin
          value = 16'(closed[block]);
          exact = maybe_closed[block] == 0;
        end
        REG_REJECTS: value = 16'(rejects[block]);
        default: value = 0;
      endcase
    end else begin
      case (offset)
        0, 1, 2, 3: value = {19'h0, page_limit[offset]};
        4, 5, 6, 7: value = held[offset - 4];
        REG_FREE: value = free_count();
        REG_REL_DROPPED: value = 16'(rel_dropped);
        REG_REL_PARKED: value = 16'(rel_parked);
        REG_TOP_SCRATCH: value = top_scratch;
        default: value = 0;
      endcase
    end
    return 1;
  endfunction

  function bit reg_nonzero(int addr);
    bit [31:0] value;
    bit exact;
    void'(reg_read_expect(addr, value, exact));
    return value != 0 || !exact;
  endfunction

  function void reg_written(int addr, bit [31:0] data);
    int block;
    int offset;
    block = (addr >> 8) & 7;
    offset = addr & 255;
    if ((addr >> 11) != 0 || block > 4)
      return;
    if (block < 4) begin
      case (offset)
        REG_PORT_ID: port_id[block] = data[23:0];
        REG_BUF_BASE: buf_base[block] = data[3:0];
        REG_SCRATCH: port_scratch[block] = data;
        default: ;
      endcase
    end else begin
      case (offset)
        0, 1, 2, 3: page_limit[offset] = data[12:0];
        REG_TOP_SCRATCH: top_scratch = data;
        default: ;
      endcase
    end
  endfunction

  function int count_active(int p);
    int n;
    n = 0;
    for (int i = 0; i < 64; i++)
      if (xch[p][i] != null && xch[p][i].state != X_ENDED)
        n++;
    return n;
  endfunction

  // Frames that may have been dropped while closed and never showed up were dropped
  function void settle_optional(int only = -1);
    wbm_frame keep[$];
    for (int p = 0; p < PORTS; p++) begin
      if (only >= 0 && p != only)
        continue;
      keep.delete();
      for (int i = 0; i < landing[p].size(); i++) begin
        if (landing[p][i].optional && !landing[p][i].presented) begin
          closed[p]++;
          if (maybe_closed[p] > 0)
            maybe_closed[p]--;
        end else begin
          keep.push_back(landing[p][i]);
        end
      end
      landing[p] = keep;
    end
  endfunction

  // ------------------------------------------------------------------
  // end of a phase: nothing may be left over

  function bit idle();
    for (int p = 0; p < PORTS; p++) begin
      if (landing[p].size() != 0 || cmds[p].size() != 0)
        return 0;
      for (int i = 0; i < 64; i++)
        if (xch[p][i] != null && xch[p][i].exp_kind.size() != 0)
          return 0;
    end
    return release_page.size() == 0;
  endfunction

  function void report_leftovers(string where);
    for (int p = 0; p < PORTS; p++) begin
      for (int i = 0; i < landing[p].size(); i++)
        fail($sformatf("%s: port %0d %s never landed (%0d of %0d beats)", where, p,
                       landing[p][i].describe(), landing[p][i].beat, landing[p][i].nbeats));
      for (int i = 0; i < cmds[p].size(); i++)
        fail($sformatf("%s: port %0d command op %0d oxid %04h never answered", where, p,
                       cmds[p][i].op, cmds[p][i].oxid));
      for (int i = 0; i < 64; i++)
        if (xch[p][i] != null && xch[p][i].exp_kind.size() != 0)
          fail($sformatf("%s: %s still expects report kind %0d", where, xch[p][i].name(),
                         xch[p][i].exp_kind[0]));
    end
  endfunction

endclass
