// Cedar-WBM testbench: each reset alone in mid-traffic

  // Assert a receive reset between core_clk edges, and release it on an rxP_clk edge with the
  // MAC's next frame starting on the first edge after the release
  task automatic pulse_rx_reset(int p, int edges);
    wbm_frame f;
    #(real'(rand_range(100, 900)) / 100.0);
    rx_rst_n[p] = 0;
    model.rx_reset_asserted(p);
    model.rx_closed_window[p] = 1;
    $display("%t: rx%0d reset asserted", $realtime, p);
    repeat (edges)
      rx_edge(p);
    if (mac_queued(p) == 0) begin
      f = new();
      f.build(p, 24'h0, 16'h0, 16'd63, 0, 32);
      mac_push(p, f);
    end
    f = mac_next(p);
    if (f.credited)
      f.must_close = 1;
    release_rx_reset(p, 1);
  endtask

  // End every exchange of a port whose frames a receive reset may have taken
  task automatic abort_port(int p, string what);
    wbm_exchange open_xch[$];
    mac_clear(p);
    for (int i = 0; i < traffic_xch[p].size(); i++)
      traffic_xch[p][i].unsent.delete();
    for (int i = 0; i < 2000 && !mac_idle(p); i++)
      @(posedge core_clk);
    wait_cycles(150);
    model.rx_closed_window[p] = 0;

    // frames sent while the receive side was closed have landed by now or were dropped
    model.settle_optional(p);
    settle_closed(p);
    for (int i = 0; i < traffic_xch[p].size(); i++)
      if (traffic_xch[p][i].state == X_BURST || traffic_xch[p][i].state == X_REQUESTED) begin
        abort(traffic_xch[p][i]);
        open_xch.push_back(traffic_xch[p][i]);
      end
    foreach (open_xch[i])
      wait_ended(open_xch[i], what);
  endtask

  // A receive reset at a random point of the traffic, with every ready input running free
  task automatic random_rx_reset(int p);
    traffic_paused[p] = 1;
    pulse_rx_reset(p, rand_range(2, 12));
    abort_port(p, $sformatf("rx%0d reset", p));
    traffic_paused[p] = 0;
  endtask

  // A ring reset that cuts an access, and a read whose header the first ring_clk edge after the
  // release samples
  task automatic random_ring_reset();
    int status;
    bit [31:0] data;
    bit [31:0] old_data;
    bit [31:0] new_data;
    old_data = rand32();
    new_data = ~old_data;
    reg_write(1024 + REG_TOP_SCRATCH, old_data);
    fork
      ring_request(2, 1024 + REG_TOP_SCRATCH, new_data, status, data, 20);
      begin
        repeat (rand_range(1, 4))
          @(posedge ring_clk);
        #(real'(rand_range(100, 3900)) / 100.0);
        ring_rst_n = 0;
      end
    join
    if (status != -1)
      model.fail($sformatf("ring answered with status %0d across its own reset", status));
    repeat (rand_range(2, 6))
      @(posedge ring_clk);
    @(negedge ring_clk);
    ring_rst_n = 1;
    ring_request(1, 1024 + REG_TOP_SCRATCH, 0, status, data, 200, 1);
    if (status != 0 || (data != old_data && data != new_data))
      model.fail($sformatf("first ring read after the ring reset: status %0d data %08h", status,
                           data));
    $display("%t: ring reset, first read status %0d, write %s", $realtime, status,
             data == new_data ? "carried out" : "dropped");
    model.top_scratch = data;
  endtask

  // A core reset at a random point of the traffic; a command, a frame on every port and a ring
  // read start on the first edge of their clocks after the release
  task automatic random_core_reset();
    wbm_exchange x;
    wbm_frame f;
    int status;
    bit [31:0] data;
    assert_core_reset();
    wait_cycles(rand_range(10, 60));
    for (int p = 0; p < PORTS; p++)
      mac_clear(p);
    x = new_write(rand_range(0, PORTS - 1), 4096, 2);
    for (int p = 0; p < PORTS; p++) begin
      f = new();
      f.build(p, 24'h0, 16'h0, 16'd63, 0, 64);
      mac_push(p, f);
    end
    release_core_reset();

    // the header goes out at once if the next ring_clk edge is a rising one
    fork
      ring_request(1, 1024 + REG_TOP_SCRATCH, 0, status, data, 200, ring_clk === 1'b0);
    join_none
    wait_burst(x, "after core reset", 2000);
    send(x, 0, 2048);
    send(x, 2048, 2048);
    wait_ended(x, "after core reset");
    if (status != 2)
      model.fail($sformatf("ring read on the first edge after the core reset: status %0d, expected 2",
                           status));

    // settle frames that the closed core side may have dropped before the next receive reset
    model.settle_optional();
    for (int p = 0; p < PORTS; p++)
      if (model.maybe_closed[p] > 0)
        settle_closed(p);
    configure_ports();
  endtask

  // Hold back the landing until the beat with the given index of the next frame is presented.
  // The beat must wait for the reset, so bw_ready is held low here.
  task automatic present_beat(int p, int target);
    int base;
    bw_hold_low[p] = 1;
    wait_presented(p, "held beat");
    #1;
    if (target > 0) begin
      base = bw_beats[p];
      bw_hold_low[p] = 0;
      do begin
        @(posedge core_clk);
        #1;
      end while (bw_beats[p] - base < target - 1);
      bw_hold_low[p] = 1;
    end
    wait_cycles(40);
  endtask

  // Cut a landing at the chosen beat with a receive reset, frames waiting in the slots behind it
  task automatic cut_landing(int p, int which);
    wbm_exchange x;
    int expected;
    string what;
    what = $sformatf("rx%0d cut at the %s beat", p, which == 0 ? "first" : which == 1 ? "middle" : "last");
    $display("%t: %s", $realtime, what);
    x = new_write(p, 8192, 2);
    wait_burst(x, what);
    bw_ready_percent[p] = 100;
    bw_hold_low[p] = 1;
    send(x, 0, 512);
    send(x, 512, 512);
    send(x, 1024, 512);
    for (int i = 0; i < 4000 && model.landing[p].size() < 3; i++)
      @(posedge core_clk);
    present_beat(p, (which == 0) ? 0 : (which == 1) ? 32 : 63);
    pulse_rx_reset(p, rand_range(2, 12));
    wait_cycles(20);
    expected = (which == 0) ? CUT_FIRST : (which == 1) ? CUT_MIDDLE : CUT_LAST;
    if (model.last_cut[p] != expected)
      model.fail($sformatf("%s: the flush cycle met %s", what, model.cut_name(model.last_cut[p])));
    bw_hold_low[p] = 0;
    bw_ready_percent[p] = 60;
    wait_cycles(150);
    model.rx_closed_window[p] = 0;
    abort(x);
    wait_ended(x, what);
    finish_phase(what);
  endtask

  // Land one frame of a new exchange, to step the landing contexts
  task automatic land_one(int p, string what);
    wbm_exchange x;
    x = new_write(p, 64, 1);
    wait_burst(x, what);
    send(x, 0, 64);
    wait_ended(x, what);
  endtask

  // A receive reset whose flush cycle meets the end of one landing and the start of the next, so
  // that both contexts have started. A frame that arrives after the reset is translated while
  // the flush beat waits, and its first beat must follow the flush beat at once.
  task automatic cut_between(int p);
    wbm_exchange x;
    wbm_exchange y;
    wbm_frame f;
    longint flush_edge;
    longint next_edge;
    string what;
    what = $sformatf("rx%0d cut between two landings", p);
    $display("%t: %s", $realtime, what);
    x = new_write(p, 8192, 2);
    y = new_write(p, 64, 1);
    wait_burst(x, what);
    wait_burst(y, what);
    bw_ready_percent[p] = 100;
    bw_hold_low[p] = 1;
    send(x, 0, 16);
    send(x, 16, 512);
    for (int i = 0; i < 4000 && model.landing[p].size() < 2; i++)
      @(posedge core_clk);

    // accept the first frame's first beat, then hold its last
    present_beat(p, 1);

    // The reset falls between edges E0 and E1 and the flush cycle runs from E2 to E3. Ready is
    // high only from E1 to E2, so the last beat is taken at E2 and the next frame's first beat
    // waits in the flush cycle.
    @(posedge core_clk);
    #(real'(rand_range(100, 900)) / 100.0);
    rx_rst_n[p] = 0;
    model.rx_reset_asserted(p);
    model.rx_closed_window[p] = 1;
    bw_hold_low[p] = 0;
    @(posedge core_clk);
    #1;
    bw_hold_low[p] = 1;
    repeat (rand_range(2, 8))
      rx_edge(p);
    release_rx_reset(p);
    wait_cycles(60);
    model.rx_closed_window[p] = 0;
    if (model.last_cut[p] != CUT_FIRST)
      model.fail($sformatf("%s: the flush cycle met %s", what, model.cut_name(model.last_cut[p])));

    // a frame of the other exchange, translated while the flush beat waits
    send(y, 0, 64);
    for (int i = 0; i < 4000 && !mac_idle(p); i++)
      @(posedge core_clk);
    wait_cycles(60);

    // let both beats go and time the next frame's first beat
    bw_hold_low[p] = 0;
    flush_edge = -1;
    next_edge = -1;
    for (int i = 0; i < 200 && next_edge < 0; i++) begin
      @(posedge core_clk);
      if (flush_edge < 0 && bw_valid[p] === 1'b1 && bw_ready[p] === 1'b1 && bw_be[p] == 8'h00)
        flush_edge = model.cycle;
      else if (flush_edge >= 0 && bw_valid[p] === 1'b1)
        next_edge = model.cycle;
    end
    if (flush_edge < 0 || next_edge != flush_edge + 1)
      model.fail($sformatf("%s: the waiting frame's first beat came %0d cycles after the flush beat, expected 1",
                           what, next_edge - flush_edge));
    else
      $display("%t: %s: next frame follows the flush beat at once", $realtime, what);
    bw_ready_percent[p] = 60;
    wait_ended(y, what);
    abort(x);
    wait_ended(x, what);
    finish_phase(what);
  endtask

  // Every reset alone, at random points of traffic on all four ports, with free-running ready
  // inputs; then landings cut at chosen beats
  task automatic test_reset_mid();
    int kinds[$];
    int pick;
    int kind;
    configure_ports();
    gap_max = 2;
    for (int p = 0; p < PORTS; p++) begin
      bw_ready_percent[p] = 30 + 20 * p;
      xrdy_ready_percent[p] = 30 + 15 * p;
    end
    rsp_ready_percent = 40;
    kinds = '{0, 1, 2, 3, 4, 5, 0, 1, 2, 3};
    for (int i = kinds.size() - 1; i > 0; i--) begin
      pick = rand_range(0, i);
      kind = kinds[i];
      kinds[i] = kinds[pick];
      kinds[pick] = kind;
    end
    $display("%t: resets in traffic", $realtime);
    fork
      traffic(4'hF, 200000, 3, 6000, 0);
    join_none
    foreach (kinds[i]) begin
      wait_cycles(rand_range(100, 500));
      if (kinds[i] < PORTS) begin
        random_rx_reset(kinds[i]);
      end else if (kinds[i] == PORTS) begin
        random_ring_reset();
      end else begin
        random_core_reset();
        fork
          traffic(4'hF, 200000, 3, 6000, 0);
        join_none
      end
    end
    traffic_stop = 1;
    wait_traffic();
    for (int p = 0; p < PORTS; p++)
      traffic_paused[p] = 1;
    for (int p = 0; p < PORTS; p++)
      abort_port(p, "end of resets in traffic");
    for (int p = 0; p < PORTS; p++) begin
      traffic_paused[p] = 0;
      traffic_xch[p].delete();
      bw_ready_percent[p] = 60;
      xrdy_ready_percent[p] = 60;
    end
    rsp_ready_percent = 100;
    finish_phase("resets in traffic");

    // cuts at chosen beats, and between two landings
    cut_landing(0, 0);
    cut_landing(1, 1);
    cut_landing(2, 2);
    cut_landing(3, 1);
    cut_between(1);
    land_one(1, "between the cuts");
    cut_between(1);

    // every kind of flush cycle was met
    for (int cut = CUT_FIRST; cut <= CUT_LAST; cut++)
      if (model.cuts_held[cut] == 0)
        model.fail($sformatf("no receive reset met a held beat: %s", model.cut_name(cut)));
    if (model.cuts_free[CUT_NONE] + model.cuts_held[CUT_NONE] == 0 || model.flush_discards == 0)
      model.fail("no receive reset met an idle port or discarded a waiting frame");
    $display("%t: flush cycles held %0d %0d %0d %0d %0d, free %0d %0d %0d %0d %0d, %0d with frames discarded",
             $realtime, model.cuts_held[0], model.cuts_held[1], model.cuts_held[2],
             model.cuts_held[3], model.cuts_held[4], model.cuts_free[0], model.cuts_free[1],
             model.cuts_free[2], model.cuts_free[3], model.cuts_free[4], model.flush_discards);
  endtask
