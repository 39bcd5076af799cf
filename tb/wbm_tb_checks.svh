// Cedar-WBM testbench: drivers and checks on core_clk and ring_clk

  // ready policies, in percent of cycles high
  int bw_ready_percent[PORTS];
  bit bw_hold_low[PORTS];
  int xrdy_ready_percent[PORTS];
  bit xrdy_hold_low[PORTS];
  int rsp_ready_percent;

  // command and release queues of the stimulus
  wbm_command cmd_queue[$];
  wbm_command cmd_current;
  int rel_queue_port[$];
  int rel_queue_page[$];
  longint rel_queue_due[$];
  int backend_port[$];
  int backend_page[$];
  bit backend_auto;
  int backend_delay_max;

  // state seen at the previous core_clk cycle
  bit core_rst_seen;
  longint core_up_edges;
  longint rel_ready_edge;
  bit prev_bw_valid[PORTS];
  bit prev_bw_ready[PORTS];
  bit [97:0] prev_bw_beat[PORTS];
  bit prev_xrdy_valid[PORTS];
  bit prev_xrdy_ready[PORTS];
  bit [32:0] prev_xrdy_word[PORTS];
  bit prev_rsp_valid;
  bit prev_rsp_ready;
  bit [63:0] prev_rsp_fields;
  bit [143:0] rr_history[$];
  int xrdy_frames[PORTS];
  int bw_beats[PORTS];
  int reports_seen;

  initial begin
    for (int p = 0; p < PORTS; p++) begin
      bw_ready_percent[p] = 100;
      bw_hold_low[p] = 0;
      xrdy_ready_percent[p] = 100;
      xrdy_hold_low[p] = 0;
      prev_bw_valid[p] = 0;
      prev_bw_ready[p] = 0;
      prev_bw_beat[p] = 0;
      prev_xrdy_valid[p] = 0;
      prev_xrdy_ready[p] = 0;
      prev_xrdy_word[p] = 0;
      xrdy_frames[p] = 0;
      bw_beats[p] = 0;
    end
    rsp_ready_percent = 100;
    cmd_current = null;
    backend_auto = 1;
    backend_delay_max = 40;
    core_rst_seen = 0;
    core_up_edges = 0;
    rel_ready_edge = -1;
    prev_rsp_valid = 0;
    prev_rsp_ready = 0;
    prev_rsp_fields = 0;
    reports_seen = 0;
  end

  // ------------------------------------------------------------------
  // core_clk sampler: every output of the core domain, every cycle

  always @(posedge core_clk) begin
    bit in_reset;
    bit [97:0] beat;
    bit [32:0] word;
    bit [63:0] fields;
    bit [143:0] expected_rr;
    bit [159:0] rr_next;

    model.cycle++;
    model.mark_eof_edges();
    in_reset = core_rst_n !== 1'b1 || !model.reset_applied;

    // outputs held low in reset, after the reset has acted
    if (in_reset && core_rst_seen) begin
      if (cmd_ready !== 1'b0 || rel_ready !== 1'b0 || rsp_valid !== 1'b0)
        model.fail($sformatf("core reset: cmd_ready %b rel_ready %b cmd_rsp_valid %b", cmd_ready,
                             rel_ready, rsp_valid));
      for (int p = 0; p < PORTS; p++)
        if (bw_valid[p] !== 1'b0 || xrdy_valid[p] !== 1'b0)
          model.fail($sformatf("core reset: bw%0d_valid %b mac%0d_xrdy_valid %b", p,
                               bw_valid[p], p, xrdy_valid[p]));
      if (rr_out_ctl !== 16'h0)
        model.fail($sformatf("core reset: rr_out_ctl %04h", rr_out_ctl));
    end
    core_rst_seen = core_rst_n !== 1'b1;
    core_up_edges = in_reset ? 0 : core_up_edges + 1;

    // read-return bus: two stages, unchanged
    if (rr_history.size() >= 3 && !in_reset) begin
      expected_rr = rr_history[rr_history.size() - 3];
      if (core_up_edges >= 5) begin
        if ({rr_out_data, rr_out_ctl} !== expected_rr)
          model.fail($sformatf("read-return out %032h %04h, expected %032h %04h", rr_out_data,
                               rr_out_ctl, expected_rr[143:16], expected_rr[15:0]));
      end else if (rr_out_ctl !== 16'h0 && rr_out_ctl !== expected_rr[15:0]) begin
        model.fail($sformatf("read-return ctl %04h leaving reset, expected 0 or %04h",
                             rr_out_ctl, expected_rr[15:0]));
      end
    end
    rr_next = {rand32(), rand32(), rand32(), rand32(), rand32()};
    rr_in_data <= rr_next[143:16];
    rr_in_ctl <= rr_next[15:0];
    rr_history.push_back(rr_next[143:0]);
    if (rr_history.size() > 3)
      void'(rr_history.pop_front());

    // buffer write ports
    for (int p = 0; p < PORTS; p++) begin
      beat = {bw_last[p], bw_addr[p], bw_be[p], bw_data[p]};
      if (!in_reset && prev_bw_valid[p] && !prev_bw_ready[p]
          && (bw_valid[p] !== 1'b1 || beat !== prev_bw_beat[p]))
        model.fail($sformatf("bw%0d beat changed while ready was low: valid %b %025h, was %025h",
                             p, bw_valid[p], beat, prev_bw_beat[p]));
      if (!in_reset) begin
        if (bw_valid[p] === 1'b1 && bw_ready[p] === 1'b1)
          bw_beats[p]++;
        model.bw_sample(p, bw_valid[p] === 1'b1, bw_ready[p] === 1'b1, bw_last[p], bw_addr[p],
                        bw_be[p], bw_data[p]);
      end
      prev_bw_valid[p] = !in_reset && bw_valid[p] === 1'b1;
      prev_bw_ready[p] = bw_ready[p] === 1'b1;
      prev_bw_beat[p] = beat;
      bw_ready[p] <= !bw_hold_low[p] && chance(bw_ready_percent[p]);
    end

    // transfer-ready ports
    for (int p = 0; p < PORTS; p++) begin
      word = {xrdy_last[p], xrdy_data[p]};
      if (!in_reset && prev_xrdy_valid[p] && !prev_xrdy_ready[p]
          && (xrdy_valid[p] !== 1'b1 || word !== prev_xrdy_word[p]))
        model.fail($sformatf("mac%0d_xrdy word changed while ready was low", p));
      if (!in_reset && xrdy_valid[p] === 1'b1 && xrdy_ready[p] === 1'b1) begin
        model.xrdy_word(p, xrdy_last[p], xrdy_data[p]);
        if (xrdy_last[p])
          xrdy_frames[p]++;
      end
      prev_xrdy_valid[p] = !in_reset && xrdy_valid[p] === 1'b1;
      prev_xrdy_ready[p] = xrdy_ready[p] === 1'b1;
      prev_xrdy_word[p] = word;
      xrdy_ready[p] <= !xrdy_hold_low[p] && chance(xrdy_ready_percent[p]);
    end

    // reports
    fields = {rsp_port, rsp_kind, rsp_oxid, rsp_rxid, rsp_page, rsp_index, rsp_bytes};
    if (!in_reset && prev_rsp_valid && !prev_rsp_ready
        && (rsp_valid !== 1'b1 || fields !== prev_rsp_fields))
      model.fail("cmd_rsp changed while cmd_rsp_ready was low");
    if (!in_reset && rsp_valid === 1'b1 && rsp_ready === 1'b1) begin
      reports_seen++;
      model.report(int'(rsp_port), int'(rsp_kind), rsp_oxid, int'(rsp_rxid), int'(rsp_page),
                   int'(rsp_index), int'(rsp_bytes));
    end
    prev_rsp_valid = !in_reset && rsp_valid === 1'b1;
    prev_rsp_ready = rsp_ready === 1'b1;
    prev_rsp_fields = fields;
    rsp_ready <= chance(rsp_ready_percent);

    // commands
    if (!in_reset && cmd_valid && cmd_ready === 1'b1) begin
      model.command(cmd_current.op, cmd_current.port, cmd_current.oxid, cmd_current.sid,
                    cmd_current.len, cmd_current.quota, cmd_current.rxid, cmd_current.x);
      cmd_current = null;
    end
    if (cmd_current == null && cmd_queue.size() > 0)
      cmd_current = cmd_queue.pop_front();
    if (cmd_current != null) begin
      cmd_valid <= 1;
      cmd_op <= 2'(cmd_current.op);
      cmd_port <= 2'(cmd_current.port);
      cmd_oxid <= cmd_current.oxid;
      cmd_sid <= cmd_current.sid;
      cmd_len <= 24'(cmd_current.len);
      cmd_quota <= 4'(cmd_current.quota);
      cmd_rxid <= 6'(cmd_current.rxid);
    end else begin
      cmd_valid <= 0;
      cmd_op <= rand32();
      cmd_port <= rand32();
      cmd_oxid <= rand32();
      cmd_sid <= rand32();
      cmd_len <= rand32();
      cmd_quota <= rand32();
      cmd_rxid <= rand32();
    end

    // page releases from the back end
    if (in_reset) begin
      rel_ready_edge = -1;
    end else if (rel_ready === 1'b1) begin
      if (rel_ready_edge < 0) begin
        rel_ready_edge = core_up_edges;
        if (core_up_edges < 512 || core_up_edges > 540)
          model.fail($sformatf("rel_ready rose %0d cycles after the core reset, expected 512",
                               core_up_edges));
      end
    end else if (rel_ready_edge >= 0 || (rel_ready !== 1'b0 && rel_ready !== 1'b1)) begin
      model.fail($sformatf("rel_ready is %b after the free list was reloaded", rel_ready));
    end
    if (!in_reset && rel_valid && rel_ready === 1'b1) begin
      model.take_release(int'(rel_port), int'(rel_page));
      void'(rel_queue_port.pop_front());
      void'(rel_queue_page.pop_front());
      void'(rel_queue_due.pop_front());
    end
    if (rel_queue_port.size() > 0 && rel_queue_due[0] <= model.cycle) begin
      rel_valid <= 1;
      rel_port <= 2'(rel_queue_port[0]);
      rel_page <= 12'(rel_queue_page[0]);
    end else begin
      rel_valid <= 0;
      rel_port <= rand32();
      rel_page <= rand32();
    end

    // reported pages go to the back end
    while (model.release_page.size() > 0) begin
      if (backend_auto) begin
        queue_release(model.release_port[0], model.release_page[0],
                      rand_range(0, backend_delay_max));
      end else begin
        backend_port.push_back(model.release_port[0]);
        backend_page.push_back(model.release_page[0]);
      end
      void'(model.release_port.pop_front());
      void'(model.release_page.pop_front());
    end
  end

  function automatic void queue_release(int p, int page, int delay);
    longint due;
    due = model.cycle + delay;
    if (rel_queue_due.size() > 0 && rel_queue_due[rel_queue_due.size() - 1] > due)
      due = rel_queue_due[rel_queue_due.size() - 1];
    rel_queue_port.push_back(p);
    rel_queue_page.push_back(page);
    rel_queue_due.push_back(due);
  endfunction

  // ------------------------------------------------------------------
  // register ring

  bit [31:0] ring_resp_header[$];
  bit [31:0] ring_resp_data[$];
  bit ring_second_word;
  bit ring_waiting;
  bit ring_stray_ok;
  bit [31:0] ring_header_word;
  bit ring_rst_seen;
  bit ring_collect;
  bit [31:0] ring_seen_header[$];
  bit [31:0] ring_seen_data[$];

  initial begin
    ring_rst_seen = 0;
    ring_collect = 0;
    ring_second_word = 0;
    ring_waiting = 0;
    ring_stray_ok = 0;
    ring_header_word = 0;
  end

  always @(posedge ring_clk) begin
    if (ring_rst_n !== 1'b1 || !model.reset_applied) begin
      if (ring_out_valid !== 1'b0 && ring_rst_seen)
        model.fail($sformatf("ring_out_valid %b during ring reset", ring_out_valid));
      ring_second_word = 0;
    end else if (ring_second_word) begin
      if (ring_out_valid !== 1'b1 || ring_out_sop !== 1'b0)
        model.fail($sformatf("ring response cut after its header (valid %b sop %b)",
                             ring_out_valid, ring_out_sop));
      ring_second_word = 0;
      if (ring_collect) begin
        ring_seen_header.push_back(ring_header_word);
        ring_seen_data.push_back(ring_out_data);
      end else if (ring_waiting || ring_stray_ok) begin
        ring_resp_header.push_back(ring_header_word);
        ring_resp_data.push_back(ring_out_data);
      end else begin
        model.fail($sformatf("ring packet %08h with no request", ring_header_word));
      end
    end else if (ring_out_valid === 1'b1) begin
      if (ring_out_sop !== 1'b1)
        model.fail($sformatf("ring word %08h with sop %b outside a packet", ring_out_data,
                             ring_out_sop));
      ring_header_word = ring_out_data;
      ring_second_word = 1;
    end else if (ring_out_valid !== 1'b0) begin
      model.fail($sformatf("ring_out_valid is %b", ring_out_valid));
    end
    ring_rst_seen = ring_rst_n !== 1'b1;
  end

  // One request and its response; status -1 when none comes
  // Drive on falling edges, because in one of the simulators a task that drives right after a
  // rising edge races the design. With at_once set, the header goes out at once, for a caller
  // that is already on a falling edge. One driver process below carries out every request, so
  // that its timing code exists once and callers only queue and wait.
  int ring_job_op[$];
  int ring_job_addr[$];
  bit [31:0] ring_job_wdata[$];
  int ring_job_wait[$];
  bit ring_job_at_once[$];
  int ring_job_attempts[$];
  int ring_jobs_given;
  int ring_jobs_done;
  int ring_job_status;
  bit [31:0] ring_job_rdata;
  event ring_job_queued;
  event ring_job_finished;

  task automatic ring_request(input int op, input int addr, input bit [31:0] wdata,
                              output int status, output bit [31:0] rdata,
                              input int wait_cycles = 200, input bit at_once = 0,
                              input int attempts = 1);
    int ticket;
    ring_job_attempts.push_back(attempts);
    ring_job_op.push_back(op);
    ring_job_addr.push_back(addr);
    ring_job_wdata.push_back(wdata);
    ring_job_wait.push_back(wait_cycles);
    ring_job_at_once.push_back(at_once);
    ring_jobs_given++;
    ticket = ring_jobs_given;
    -> ring_job_queued;
    while (ring_jobs_done < ticket)
      @(ring_job_finished);
    status = ring_job_status;
    rdata = ring_job_rdata;
  endtask

  initial begin
    int op;
    int addr;
    bit [31:0] wdata;
    int wait_cycles;
    bit at_once;
    int attempts;
    bit [31:0] header;
    ring_jobs_given = 0;
    ring_jobs_done = 0;
    forever begin
      while (ring_job_op.size() == 0)
        @(ring_job_queued);
      op = ring_job_op.pop_front();
      addr = ring_job_addr.pop_front();
      wdata = ring_job_wdata.pop_front();
      wait_cycles = ring_job_wait.pop_front();
      at_once = ring_job_at_once.pop_front();
      attempts = ring_job_attempts.pop_front();

      // retry while the node answers busy, if the caller asked for it
      for (int attempt = 0; attempt < attempts; attempt++) begin
        ring_resp_header.delete();
        ring_resp_data.delete();
        ring_waiting = 1;
        if (!at_once)
          @(negedge ring_clk);
        ring_in_valid = 1;
        ring_in_sop = 1;
        ring_in_data = {4'(op), 4'h0, NODE, 16'(addr)};
        @(negedge ring_clk);
        ring_in_sop = 0;
        ring_in_data = (op == 2) ? wdata : rand32();
        @(negedge ring_clk);
        ring_in_valid = 0;
        ring_in_data = rand32();
        ring_job_status = -1;
        ring_job_rdata = 0;
        for (int i = 0; i < wait_cycles && ring_resp_header.size() == 0; i++)
          @(posedge ring_clk);
        ring_waiting = 0;
        if (ring_resp_header.size() > 0) begin
          header = ring_resp_header.pop_front();
          ring_job_rdata = ring_resp_data.pop_front();
          ring_job_status = int'(header[27:24]);
          if (header[31:28] != 4'(op + 8) || header[23:16] != NODE || header[15:0] != 16'(addr))
            model.fail($sformatf("ring response %08h to op %0d addr %04h", header, op, addr));
          if (ring_job_status > 2)
            model.fail($sformatf("ring response status %0d", ring_job_status));
        end
        if (ring_job_status != 2)
          break;
      end
      ring_jobs_done++;
      -> ring_job_finished;
    end
  end

  // Access that retries while the node answers busy
  task automatic ring_access(input int op, input int addr, input bit [31:0] wdata,
                             output int status, output bit [31:0] rdata);
    ring_request(op, addr, wdata, status, rdata, 200, 0, 40);
  endtask

  task automatic reg_write(input int addr, input bit [31:0] data);
    int status;
    bit [31:0] rdata;
    bit [31:0] value;
    bit exact;
    bit mapped;
    mapped = model.reg_read_expect(addr, value, exact);
    ring_access(2, addr, data, status, rdata);
    if (status != (mapped ? 0 : 1))
      model.fail($sformatf("register write %04h: status %0d", addr, status));
    if (status == 0)
      model.reg_written(addr, data);
  endtask

  // Read a register and hold it to the model, with a slack for frames that may have been closed
  task automatic reg_check(input int addr, input string name);
    int status;
    bit [31:0] rdata;
    bit [31:0] value;
    bit exact;
    bit mapped;
    int block;
    int slack;
    mapped = model.reg_read_expect(addr, value, exact);
    ring_access(1, addr, 0, status, rdata);
    if (status != (mapped ? 0 : 1)) begin
      model.fail($sformatf("register %s (%04h): status %0d", name, addr, status));
      return;
    end
    if (!mapped)
      return;
    block = (addr >> 8) & 7;
    slack = (block < 4) ? model.maybe_closed[block] : 0;
    if (exact || (addr & 255) != REG_CLOSED_DROP) begin
      if ((addr & 255) == REG_BAD_RXID && block < 4 && slack > 0) begin
        if (rdata > value || rdata + slack < value)
          model.fail($sformatf("register %s (%04h) reads %0d, expected %0d less up to %0d", name,
                               addr, rdata, value, slack));
      end else if (rdata !== value) begin
        model.fail($sformatf("register %s (%04h) reads %0h, expected %0h", name, addr, rdata,
                             value));
      end
    end else if (rdata < value || rdata > value + slack) begin
      model.fail($sformatf("register %s (%04h) reads %0d, expected %0d to %0d", name, addr,
                           rdata, value, value + slack));
    end
  endtask

  // Resolve frames that were either closed or dropped for their RX_ID, from both counters
  task automatic settle_closed(int p);
    int status;
    bit [31:0] closed_hw;
    bit [31:0] rxid_hw;
    int moved;
    ring_access(1, p * 256 + REG_CLOSED_DROP, 0, status, closed_hw);
    ring_access(1, p * 256 + REG_BAD_RXID, 0, status, rxid_hw);
    moved = model.bad_rxid[p] - int'(rxid_hw);
    if (int'(closed_hw) < model.closed[p] || int'(closed_hw) > model.closed[p] + model.maybe_closed[p]
        || moved < 0 || moved > model.maybe_rxid[p] || moved > int'(closed_hw) - model.closed[p])
      model.fail($sformatf("port %0d CLOSED_DROP %0d and BAD_RXID %0d, expected %0d and %0d with up to %0d frames either way",
                           p, closed_hw, rxid_hw, model.closed[p], model.bad_rxid[p],
                           model.maybe_closed[p]));
    model.closed[p] = int'(closed_hw);
    model.bad_rxid[p] = int'(rxid_hw);
    model.maybe_closed[p] = 0;
    model.maybe_rxid[p] = 0;
  endtask

  // Every counter and page figure of one port and the top
  task automatic check_counters(bit full);
    string names[13];
    int addrs[13];
    names = '{"PORT_ID", "BUF_BASE", "ACTIVE", "SCRATCH", "LANDED", "BAD_FRAME", "BAD_RXID",
              "BAD_ID", "BAD_RANGE", "OVERSIZE", "NO_CREDIT", "CLOSED_DROP", "REJECTS"};
    addrs = '{REG_PORT_ID, REG_BUF_BASE, REG_ACTIVE, REG_SCRATCH, REG_LANDED, REG_BAD_FRAME,
              REG_BAD_RXID, REG_BAD_ID, REG_BAD_RANGE, REG_OVERSIZE, REG_NO_CREDIT,
              REG_CLOSED_DROP, REG_REJECTS};
    for (int p = 0; p < PORTS; p++)
      if (model.maybe_closed[p] > 0)
        settle_closed(p);

    // A ring access takes about half a microsecond, so a quick check reads only what changed.
    for (int p = 0; p < PORTS; p++)
      for (int i = 0; i < 13; i++)
        if (full || addrs[i] == REG_ACTIVE || model.reg_nonzero(p * 256 + addrs[i]))
          reg_check(p * 256 + addrs[i], $sformatf("%s%0d", names[i], p));
    for (int p = 0; p < PORTS; p++)
      reg_check(1024 + REG_HELD + p, $sformatf("HELD%0d", p));
    reg_check(1024 + REG_FREE, "FREE");
    reg_check(1024 + REG_REL_DROPPED, "REL_DROPPED");
    reg_check(1024 + REG_REL_PARKED, "REL_PARKED");
    $display("%t: counters checked: landed %0d %0d %0d %0d, free %0d", $realtime,
             model.landed[0], model.landed[1], model.landed[2], model.landed[3],
             model.free_count());
  endtask
