// Cedar-WBM testbench: stimulus

  int gap_max;
  bit traffic_stop;
  int traffic_running;
  bit traffic_paused[PORTS];
  wbm_exchange traffic_xch[PORTS][$];

  initial begin
    gap_max = 6;
    traffic_stop = 0;
    traffic_running = 0;
    for (int p = 0; p < PORTS; p++)
      traffic_paused[p] = 0;
  end

  // ------------------------------------------------------------------
  // MAC access by port number

  function automatic void mac_push(int p, wbm_frame f);
    case (p)
      0: u_mac0.push(f);
      1: u_mac1.push(f);
      2: u_mac2.push(f);
      default: u_mac3.push(f);
    endcase
  endfunction

  function automatic int mac_queued(int p);
    case (p)
      0: return u_mac0.queue.size();
      1: return u_mac1.queue.size();
      2: return u_mac2.queue.size();
      default: return u_mac3.queue.size();
    endcase
  endfunction

  function automatic bit mac_idle(int p);
    case (p)
      0: return u_mac0.idle();
      1: return u_mac1.idle();
      2: return u_mac2.idle();
      default: return u_mac3.idle();
    endcase
  endfunction

  function automatic wbm_frame mac_next(int p);
    case (p)
      0: return (u_mac0.queue.size() > 0) ? u_mac0.queue[0] : null;
      1: return (u_mac1.queue.size() > 0) ? u_mac1.queue[0] : null;
      2: return (u_mac2.queue.size() > 0) ? u_mac2.queue[0] : null;
      default: return (u_mac3.queue.size() > 0) ? u_mac3.queue[0] : null;
    endcase
  endfunction

  function automatic int mac_credits(int p);
    case (p)
      0: return u_mac0.credits;
      1: return u_mac1.credits;
      2: return u_mac2.credits;
      default: return u_mac3.credits;
    endcase
  endfunction

  function automatic void mac_set_holes(int percent);
    u_mac0.hole_percent = percent;
    u_mac1.hole_percent = percent;
    u_mac2.hole_percent = percent;
    u_mac3.hole_percent = percent;
  endfunction

  function automatic void mac_clear(int p);
    case (p)
      0: u_mac0.queue.delete();
      1: u_mac1.queue.delete();
      2: u_mac2.queue.delete();
      default: u_mac3.queue.delete();
    endcase
  endfunction

  // ------------------------------------------------------------------
  // commands

  function automatic void queue_command(int op, int p, bit [15:0] oxid, bit [23:0] sid, int len,
                                        int quota, int rxid, wbm_exchange x);
    wbm_command c;
    c = new();
    c.op = op;
    c.port = p;
    c.oxid = oxid;
    c.sid = sid;
    c.len = len;
    c.quota = quota;
    c.rxid = rxid;
    c.x = x;
    cmd_queue.push_back(c);
  endfunction

  function automatic wbm_exchange new_write(int p, int len, int quota);
    wbm_exchange x;
    bit [15:0] oxid;
    bit [23:0] sid;

    // Pass plain variables, because a function call as an argument of new() reads as zero in Verilator.
    oxid = rand32();
    sid = rand32();
    x = new(p, oxid, sid, len, quota);
    queue_command(OP_WRITE, p, x.oxid, x.sid, len, quota, 0, x);
    return x;
  endfunction

  // Length and quota mean nothing to an abort, so send random ones
  function automatic void abort_as(wbm_exchange x, bit [15:0] oxid, bit [23:0] sid);
    int len;
    int quota;
    len = rand32() % 32'h0100_0000;
    quota = rand32() % 16;
    queue_command(OP_ABORT, x.port, oxid, sid, len, quota, x.rxid, null);
  endfunction

  function automatic void abort(wbm_exchange x);
    abort_as(x, x.oxid, x.sid);
  endfunction

  // ------------------------------------------------------------------
  // frames

  function automatic wbm_frame make_frame(wbm_exchange x, int ro, int len);
    wbm_frame f;
    f = new();
    f.build(x.port, x.sid, x.oxid, 16'(x.rxid), 32'(ro), len);
    f.gap = rand_range(0, gap_max);
    return f;
  endfunction

  function automatic void send(wbm_exchange x, int ro, int len);
    mac_push(x.port, make_frame(x, ro, len));
  endfunction

  // Payload sizes: full frames, short ones right behind them, and anything between
  function automatic int pick_size(int style);
    int r;
    r = rand_range(0, 99);
    if (style == 1)
      return rand_range(1, 24);
    if (r < 35)
      return 2048;
    if (r < 55)
      return rand_range(1, 64);
    if (r < 65)
      return 2048 - rand_range(1, 7);
    return rand_range(1, 2048);
  endfunction

  function automatic void shuffle_frames(wbm_exchange x);
    wbm_frame f;
    int pick;
    for (int i = x.unsent.size() - 1; i > 0; i--) begin
      pick = rand_range(0, i);
      f = x.unsent[i];
      x.unsent[i] = x.unsent[pick];
      x.unsent[pick] = f;
    end
  endfunction

  function automatic void split_burst(wbm_burst b, int style);
    int position;
    int size;
    position = b.start;
    while (position < b.start + b.len) begin
      size = pick_size(style);
      if (size > b.start + b.len - position)
        size = b.start + b.len - position;
      b.x.unsent.push_back(make_frame(b.x, position, size));
      position += size;
    end
  endfunction

  // ------------------------------------------------------------------
  // waits

  task automatic wait_cycles(int n);
    repeat (n) @(posedge core_clk);
  endtask

  task automatic wait_burst(wbm_exchange x, string what, int timeout = 3000);
    for (int i = 0; i < timeout && !(x.state == X_BURST && x.burst != null); i++)
      @(posedge core_clk);
    if (!(x.state == X_BURST && x.burst != null))
      model.fail($sformatf("%s: no XFER_RDY for %s", what, x.name()));
  endtask

  task automatic wait_bursts(wbm_exchange x, int count, string what, int timeout = 6000);
    for (int i = 0; i < timeout && !(x.state == X_BURST && x.bursts >= count); i++)
      @(posedge core_clk);
    if (!(x.state == X_BURST && x.bursts >= count))
      model.fail($sformatf("%s: no XFER_RDY %0d for %s", what, count, x.name()));
  endtask

  task automatic wait_ended(wbm_exchange x, string what, int timeout = 20000);
    for (int i = 0; i < timeout && x.state != X_ENDED; i++)
      @(posedge core_clk);
    if (x.state != X_ENDED) begin
      model.fail($sformatf("%s: %s did not end (state %0d)", what, x.name(), x.state));
      if (x.burst != null)
        model.note($sformatf("burst %0d at %0d has %0d of %0d bytes, %0d reports due", x.bursts,
                             x.burst.start, x.burst.landed, x.burst.len, x.exp_kind.size()));
    end
  endtask

  task automatic wait_presented(int p, string what, int timeout = 3000);
    for (int i = 0; i < timeout && bw_valid[p] !== 1'b1; i++)
      @(posedge core_clk);
    if (bw_valid[p] !== 1'b1)
      model.fail($sformatf("%s: nothing presented on bw%0d", what, p));
  endtask

  task automatic wait_macs(int timeout = 20000);
    for (int i = 0; i < timeout && !(mac_idle(0) && mac_idle(1) && mac_idle(2) && mac_idle(3));
         i++)
      @(posedge core_clk);
  endtask

  task automatic wait_landed(int timeout = 20000);
    for (int i = 0; i < timeout; i++) begin
      if (model.landing[0].size() == 0 && model.landing[1].size() == 0
          && model.landing[2].size() == 0 && model.landing[3].size() == 0)
        return;
      @(posedge core_clk);
    end
    model.fail("frames still waiting to land");
  endtask

  function automatic bit bench_idle();
    for (int p = 0; p < PORTS; p++)
      if (!mac_idle(p))
        return 0;
    return model.idle() && cmd_queue.size() == 0 && cmd_current == null
        && rel_queue_port.size() == 0;
  endfunction

  // Wait until nothing is left in flight, then hold credits and counters to the model
  // One checker process below carries out every phase end, as for ring requests.
  string phase_what[$];
  int phase_timeout[$];
  bit phase_full[$];
  int phases_given;
  int phases_done;
  event phase_queued;
  event phase_finished;

  task automatic finish_phase(string what, int timeout = 30000, bit full = 0);
    int ticket;
    phase_what.push_back(what);
    phase_timeout.push_back(timeout);
    phase_full.push_back(full);
    phases_given++;
    ticket = phases_given;
    -> phase_queued;
    while (phases_done < ticket)
      @(phase_finished);
  endtask

  initial begin
    string what;
    int timeout;
    bit full;
    int waited;
    phases_given = 0;
    phases_done = 0;
    forever begin
      while (phase_what.size() == 0)
        @(phase_queued);
      what = phase_what.pop_front();
      timeout = phase_timeout.pop_front();
      full = phase_full.pop_front();
      waited = 0;
      while (!bench_idle() && waited < timeout) begin
        @(posedge core_clk);
        waited++;
      end
      if (!bench_idle()) begin
        model.fail($sformatf("%s: still busy after %0d cycles", what, timeout));
        model.report_leftovers(what);
      end
      wait_cycles(300);
      model.settle_optional();
      for (int p = 0; p < PORTS; p++)
        if (mac_credits(p) != 4)
          model.fail($sformatf("%s: MAC %0d holds %0d credits, expected 4", what, p,
                               mac_credits(p)));
      check_counters(full);
      $display("%t: %s done, %0d frames landed, %0d mismatches", $realtime, what,
               model.frames_landed, model.errors);
      phases_done++;
      -> phase_finished;
    end
  end

  // ------------------------------------------------------------------
  // sustained traffic on the chosen ports

  task automatic traffic(bit [3:0] ports, int cycles, int open_max, int len_max, int style);
    longint stop;
    wbm_burst b;
    wbm_exchange x;
    wbm_exchange keep[$];
    int candidates[$];
    int pick;
    bit busy;
    stop = model.cycle + cycles;
    traffic_stop = 0;
    traffic_running++;
    forever begin
      @(posedge core_clk);
      if (traffic_stop)
        break;

      // open exchanges while the run lasts
      for (int p = 0; p < PORTS; p++)
        if (ports[p] && !traffic_paused[p] && model.cycle < stop && traffic_xch[p].size() < open_max
            && cmd_queue.size() < 2) begin
          x = new_write(p, rand_range(1, len_max), rand_range(1, 8));
          x.auto_traffic = 1;
          traffic_xch[p].push_back(x);
        end

      // frames for each new burst
      while (model.new_bursts.size() > 0) begin
        b = model.new_bursts.pop_front();
        if (b.x.auto_traffic)
          split_burst(b, style);
      end

      // retire ended exchanges and keep every MAC fed
      busy = 0;
      for (int p = 0; p < PORTS; p++) begin
        keep.delete();
        for (int i = 0; i < traffic_xch[p].size(); i++)
          if (traffic_xch[p][i].state != X_ENDED)
            keep.push_back(traffic_xch[p][i]);
        traffic_xch[p] = keep;
        if (traffic_xch[p].size() > 0)
          busy = 1;
        if (mac_queued(p) < 2 && !traffic_paused[p]) begin
          candidates.delete();
          for (int i = 0; i < traffic_xch[p].size(); i++)
            if (traffic_xch[p][i].unsent.size() > 0)
              candidates.push_back(i);
          if (candidates.size() > 0) begin
            pick = candidates[rand_range(0, candidates.size() - 1)];
            mac_push(p, traffic_xch[p][pick].unsent.pop_front());
          end
        end
      end
      if (model.cycle >= stop && !busy)
        break;
    end
    traffic_running--;
  endtask

  task automatic wait_traffic(int timeout = 60000);
    for (int i = 0; i < timeout && traffic_running > 0; i++)
      @(posedge core_clk);
    if (traffic_running > 0)
      model.fail("background traffic did not finish");
  endtask

  // ------------------------------------------------------------------
  // resets

  task automatic power_on_reset();

    // Hold every reset released until each synchronizer has loaded 1, and only then assert them.
    // From a random two-state start a synchronizer can begin at 0, so its output never falls and
    // the simulator skips the reset of every flop whose clock is gated off.
    repeat (3)
      @(posedge ring_clk);
    #1;
    core_rst_n = 0;
    ring_rst_n = 0;
    for (int p = 0; p < PORTS; p++)
      rx_rst_n[p] = 0;
    model.reset_applied = 1;
    model.core_reset_asserted();
    wait_cycles(20);
    for (int p = 0; p < PORTS; p++)
      release_rx_reset(p);
    @(negedge ring_clk);
    ring_rst_n = 1;
    @(negedge core_clk);
    core_rst_n = 1;
    model.core_reset_released();
    for (int i = 0; i < 700 && rel_ready !== 1'b1; i++)
      @(posedge core_clk);
    if (rel_ready !== 1'b1)
      model.fail("rel_ready never rose after the power-on reset");
    $display("%t: out of reset", $realtime);
  endtask

  // With start set, the MAC's next frame begins on the first edge after the reset ends
  task automatic release_rx_reset(int p, bit start = 0);
    case (p)
      0: @(negedge rx_clk[0]);
      1: @(negedge rx_clk[1]);
      2: @(negedge rx_clk[2]);
      default: @(negedge rx_clk[3]);
    endcase
    if (start)
      case (p)
        0: u_mac0.start_now();
        1: u_mac1.start_now();
        2: u_mac2.start_now();
        default: u_mac3.start_now();
      endcase
    rx_rst_n[p] = 1;
  endtask

  task automatic rx_edge(int p);
    case (p)
      0: @(posedge rx_clk[0]);
      1: @(posedge rx_clk[1]);
      2: @(posedge rx_clk[2]);
      default: @(posedge rx_clk[3]);
    endcase
  endtask

  // Assert the core reset between edges, drop what the core and back end hold
  task automatic assert_core_reset();
    #(real'(rand_range(100, 900)) / 100.0);
    core_rst_n = 0;
    model.core_reset_asserted();
    traffic_stop = 1;
    for (int p = 0; p < PORTS; p++) begin
      traffic_xch[p].delete();
      model.maybe_closed[p]++;
    end
    cmd_queue.delete();
    cmd_current = null;
    rel_queue_port.delete();
    rel_queue_page.delete();
    rel_queue_due.delete();
    backend_port.delete();
    backend_page.delete();
    $display("%t: core reset asserted", $realtime);
  endtask

  task automatic release_core_reset();
    @(negedge core_clk);
    core_rst_n = 1;
    model.core_reset_released();
    model.core_closed_window = 1;
    model.closed_until = $realtime + 40 * core_period;
    $display("%t: core reset released", $realtime);
    fork
      begin
        wait_cycles(40);
        model.core_closed_window = 0;
      end
    join_none
  endtask
