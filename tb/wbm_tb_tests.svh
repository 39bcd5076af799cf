// Cedar-WBM testbench: the runs

  function automatic real test_limit_us(string name);
    case (name)
      "workload": return 400.0;
      "align": return 600.0;
      "backpressure": return 400.0;
      "pages": return 900.0;
      "errors": return 600.0;
      "abort_xrdy": return 300.0;
      "intake_stall": return 1000.0;
      "reset_core": return 400.0;
      "reset_rx": return 600.0;
      "reset_mid": return 600.0;
      "registers": return 300.0;
      "far_burst": return 3000.0;
      "quota": return 400.0;
      "reset_window": return 600.0;
      default: return 10.0;
    endcase
  endfunction

  // Each run is a process of its own, which keeps the compiled bench small
  event test_start;
  event test_end;
  bit test_over;

  task automatic run_test(string name);
    if (test_limit_us(name) == 10.0) begin
      model.fail($sformatf("unknown test %s", name));
      return;
    end
    test_over = 0;
    -> test_start;
    while (!test_over)
      @(test_end);
  endtask

  task automatic wait_test(string name);
    @(test_start);
    while (test_name != name)
      @(test_start);
  endtask

  task automatic end_test();
    test_over = 1;
    -> test_end;
  endtask

  initial begin
    wait_test("workload");
    test_workload();
    end_test();
  end

  initial begin
    wait_test("align");
    test_align();
    end_test();
  end

  initial begin
    wait_test("backpressure");
    test_backpressure();
    end_test();
  end

  initial begin
    wait_test("pages");
    test_pages();
    end_test();
  end

  initial begin
    wait_test("errors");
    test_errors();
    end_test();
  end

  initial begin
    wait_test("reset_core");
    test_reset_core();
    end_test();
  end

  initial begin
    wait_test("reset_rx");
    test_reset_rx();
    end_test();
  end

  initial begin
    wait_test("reset_mid");
    test_reset_mid();
    end_test();
  end

  initial begin
    wait_test("far_burst");
    directed_far_burst();
    end_test();
  end

  initial begin
    wait_test("quota");
    test_quota();
    end_test();
  end

  initial begin
    wait_test("registers");
    test_registers();
    end_test();
  end

  task automatic finish_run();
    if (model.errors == 0) begin
      $display("BENCH PASS");
      $finish;
    end else begin
      $display("BENCH FAIL: %0d mismatches", model.errors);
      $fatal(1, "BENCH FAIL");
    end
  endtask

  // Give each port its own FC address and buffer base
  task automatic configure_ports();
    for (int p = 0; p < PORTS; p++) begin
      reg_write(p * 256 + REG_PORT_ID, 32'h0001_0100 + 32'(p * 32'h0101_0101 & 32'h00FF_FFFF));
      reg_write(p * 256 + REG_BUF_BASE, 32'(4'(3 * p + 5)));
    end
  endtask

  // ------------------------------------------------------------------
  // sustained full-rate workload

  task automatic test_workload();
    int cycles;
    if (!$value$plusargs("cycles=%d", cycles))
      cycles = 7000;
    configure_ports();
    model.measure = 1;
    gap_max = 2;
    $display("%t: workload on all ports for %0d cycles", $realtime, cycles);
    u_mac0.all_cycles = 0;
    u_mac0.word_cycles = 0;
    u_mac3.all_cycles = 0;
    u_mac3.word_cycles = 0;
    fork
      begin
        wait_cycles(cycles);
        $display("%t: line use of ports 0 and 3: %0d%% %0d%%", $realtime,
                 100 * u_mac0.word_cycles / u_mac0.all_cycles,
                 100 * u_mac3.word_cycles / u_mac3.all_cycles);
      end
    join_none
    traffic(4'hF, cycles, 3, 16000, 0);
    finish_phase("workload", 30000, 1);
    if (model.frames_landed < 100)
      model.fail($sformatf("workload landed only %0d frames", model.frames_landed));
    $display("FIGURE land_cycles %0d", model.land_max);
    $display("FIGURE header_cycles %0d", model.header_max);
    $display("FIGURE cycles %0d", model.cycle);
    if (model.land_max > 280)
      model.fail($sformatf("landing took %0d cycles, limit 280", model.land_max));
    if (model.header_max > 12)
      model.fail($sformatf("header latency %0d cycles, limit 12", model.header_max));
  endtask

  // ------------------------------------------------------------------
  // byte alignment, page crossings, short last bursts, interleaved exchanges

  int crossings_done;

  // Frames that cross a page boundary at beat 1 to 256, the beats of one port in turn
  task automatic crossing_port(int p, int stride);
    wbm_exchange x;
    int beats[$];
    int beat;
    int align;
    int ro;
    int len;
    int boundary;
    int pick;
    for (int b = 1 + p * stride; b <= 256; b += PORTS * stride)
      beats.push_back(b);
    if (p == PORTS - 1 && beats[beats.size() - 1] != 256)
      beats.push_back(256);
    while (beats.size() > 0) begin
      x = new_write(p, 32768, 8);
      wait_burst(x, "crossing");
      for (int k = 1; k < 8 && beats.size() > 0; k++) begin
        pick = rand_range(0, beats.size() - 1);
        beat = beats[pick];
        beats.delete(pick);
        boundary = x.burst.start + 4096 * k;
        align = rand_range(0, 7);
        if (beat == 256 && align == 0)
          align = 1;
        ro = boundary - 8 * beat + align;
        len = (boundary - ro) + rand_range(1, 24);
        if (len > 2048)
          len = 2048;
        send(x, ro, len);
      end
      for (int i = 0; i < 20000 && !(mac_idle(p) && model.landing[p].size() == 0); i++)
        @(posedge core_clk);
      abort(x);
      wait_ended(x, "crossing");
    end
  endtask

  task automatic test_align();
    wbm_exchange x;
    wbm_exchange group[$];
    int ro;
    int len;
    bit all_ended;
    int stride;
    int pick;
    model.measure = 1;
    mac_set_holes(5);

    // send every start and end alignment
    $display("%t: byte alignments", $realtime);
    group.delete();
    for (int p = 0; p < PORTS; p++) begin
      x = new_write(p, 2048 + 8 * p + 3, 1);
      group.push_back(x);
    end
    foreach (group[i])
      wait_burst(group[i], "alignment");
    foreach (group[i]) begin
      x = group[i];
      ro = 0;
      while (ro < x.burst.len) begin
        len = (x.burst.len - ro > 64) ? rand_range(1, 24) : x.burst.len - ro;
        if (ro < 600)
          len = 1 + (ro / 8) % 17;
        send(x, ro, len);
        ro += len;
      end
    end
    foreach (group[i])
      wait_ended(group[i], "alignment");

    // cross a page boundary at every beat
    $display("%t: page crossings", $realtime);
    if (!$value$plusargs("stride=%d", stride))
      stride = 1;
    crossings_done = 0;
    for (int p = 0; p < PORTS; p++) begin
      fork
        automatic int port = p;
        begin
          crossing_port(port, stride);
          crossings_done++;
        end
      join_none
    end
    while (crossings_done < PORTS)
      @(posedge core_clk);

    // interleave exchanges with short last bursts
    $display("%t: short last bursts and interleaved exchanges", $realtime);
    group.delete();
    group.push_back(new_write(2, 4096 + 1000, 1));
    group.push_back(new_write(2, 6000, 2));
    group.push_back(new_write(2, 5000, 8));
    group.push_back(new_write(1, 777, 1));
    for (int round = 0; round < 8; round++) begin
      for (int i = 0; i < 120; i++) begin
        @(posedge core_clk);
        while (model.new_bursts.size() > 0) begin
          wbm_burst b;
          b = model.new_bursts.pop_front();
          split_burst(b, 0);

          // shuffle the frames of a burst
          shuffle_frames(b.x);
        end
      end
      for (int n = 0; n < 12; n++) begin
        pick = rand_range(0, group.size() - 1);
        if (group[pick].unsent.size() > 0)
          mac_push(group[pick].port, group[pick].unsent.pop_front());
      end
      foreach (group[i])
        while (group[i].unsent.size() > 0 && rand_range(0, 3) == 0)
          mac_push(group[i].port, group[i].unsent.pop_front());
    end
    for (int i = 0; i < 40000; i++) begin
      @(posedge core_clk);
      while (model.new_bursts.size() > 0) begin
        wbm_burst b;
        b = model.new_bursts.pop_front();
        split_burst(b, 0);
      end
      foreach (group[g])
        if (group[g].unsent.size() > 0 && mac_queued(group[g].port) < 2)
          mac_push(group[g].port, group[g].unsent.pop_front());
      all_ended = 1;
      foreach (group[g])
        if (group[g].state != X_ENDED)
          all_ended = 0;
      if (all_ended)
        break;
    end
    finish_phase("align");
    if (model.header_max > 12)
      model.fail($sformatf("header latency %0d cycles, limit 12", model.header_max));
  endtask

  // ------------------------------------------------------------------
  // random backpressure on every ready

  task automatic test_backpressure();
    int cycles;
    if (!$value$plusargs("cycles=%d", cycles))
      cycles = 3000;
    configure_ports();
    for (int p = 0; p < PORTS; p++) begin
      bw_ready_percent[p] = 30 + 20 * p;
      xrdy_ready_percent[p] = 30 + 15 * p;
    end
    rsp_ready_percent = 40;
    mac_set_holes(3);
    $display("%t: traffic with backpressure for %0d cycles", $realtime, cycles);
    traffic(4'hF, cycles, 3, 12000, 0);

    // tiny frames and short writes, so that tallies meet command and burst work
    $display("%t: tiny frames with backpressure", $realtime);
    traffic(4'hF, cycles / 2, 4, 2500, 1);
    for (int p = 0; p < PORTS; p++) begin
      bw_ready_percent[p] = 100;
      xrdy_ready_percent[p] = 100;
    end
    rsp_ready_percent = 100;
    finish_phase("backpressure");
  endtask

  // ------------------------------------------------------------------
  // free list, page limits and exchange indices

  task automatic test_pages();
    wbm_exchange x;
    wbm_exchange w;
    wbm_exchange y;
    wbm_exchange z;
    wbm_exchange v;
    wbm_exchange group[$];
    wbm_exchange later[$];
    wbm_exchange drain[$];
    wbm_exchange keep[$];
    int order[$];
    int page_p;
    int first_page;
    int pages_left;
    int found;
    model.fifo_order = 1;
    model.exact_grants = 1;

    // pop, release, pop again (case 3)
    $display("%t: free list lap after reset", $realtime);
    x = new_write(0, 4096, 1);
    wait_burst(x, "lap");
    send(x, 0, 2048);
    send(x, 2048, 2048);
    wait_ended(x, "lap");
    wait_cycles(100);
    first_page = x.burst.page[0];
    y = new_write(0, 4096, 1);
    wait_burst(y, "lap");
    send(y, 0, 4096 - 2048);
    send(y, 2048, 2048);
    wait_ended(y, "lap");
    if (first_page != 0 || y.burst.page[0] != 1)
      model.fail($sformatf("case 3: pages %0d then %0d after a release, expected 0 then 1",
                           first_page, y.burst.page[0]));
    finish_phase("lap");

    // Request a later burst of index 1 into an empty queue, so that the request unit takes the
    // page slot of the new head and not of the entry before it.
    $display("%t: later burst of a second exchange", $realtime);
    group.delete();
    later.delete();
    for (int p = 0; p < PORTS; p++) begin
      group.push_back(new_write(p, 64, 1));
      later.push_back(new_write(p, 4096 + 64, 1));
    end
    for (int p = 0; p < PORTS; p++) begin
      wait_burst(group[p], "later burst");
      wait_burst(later[p], "later burst");
      send(later[p], 0, 2048);
      send(later[p], 2048, 2048);
    end
    for (int p = 0; p < PORTS; p++) begin
      wait_bursts(later[p], 2, "later burst");
      send(later[p], 4096, 64);
    end
    for (int p = 0; p < PORTS; p++) begin
      wait_ended(later[p], "later burst");
      send(group[p], 0, 64);
      wait_ended(group[p], "later burst");
    end
    finish_phase("later burst");

    // hold a port at its page limit
    $display("%t: page limit", $realtime);
    reg_write(1024 + REG_PAGE_LIMIT + 1, 20);
    group.delete();
    for (int i = 0; i < 3; i++) begin
      group.push_back(new_write(1, 65536, 8));
      wait_burst(group[i], "page limit");
    end
    if (group[2].burst.pages != 4)
      model.fail($sformatf("third burst at the limit has %0d pages, expected 4",
                           group[2].burst.pages));
    x = new_write(1, 8192, 2);
    wait_cycles(400);
    if (x.burst != null)
      model.fail("a port at its page limit was granted pages");
    reg_check(1024 + REG_HELD + 1, "HELD1");
    reg_write(1024 + REG_PAGE_LIMIT + 1, 22);
    wait_burst(x, "page limit");
    for (int i = 0; i < 3; i++)
      abort(group[i]);
    abort(x);
    for (int i = 0; i < 3; i++)
      wait_ended(group[i], "page limit");
    wait_ended(x, "page limit");
    reg_write(1024 + REG_PAGE_LIMIT + 1, 1024);
    finish_phase("page limit");

    // land one frame in every exchange index of every port
    $display("%t: every exchange index", $realtime);
    group.delete();
    for (int p = 0; p < PORTS; p++)
      for (int i = 0; i < EXCHANGES; i++)
        group.push_back(new_write(p, 40 + 8 * i + p, 1));
    foreach (group[i]) begin
      wait_burst(group[i], "every index");
      if (group[i].rxid != i % EXCHANGES)
        model.fail($sformatf("write %0d of port %0d took rxid %0d", i % EXCHANGES,
                             group[i].port, group[i].rxid));
    end
    foreach (group[i])
      send(group[i], 0, group[i].total);
    foreach (group[i])
      wait_ended(group[i], "every index");

    // fill every exchange index
    $display("%t: exchange indices", $realtime);
    group.delete();
    for (int i = 0; i < EXCHANGES; i++)
      group.push_back(new_write(2, 4096, 1));
    foreach (group[i])
      wait_burst(group[i], "indices");
    for (int i = 0; i < EXCHANGES; i++)
      if (group[i].rxid != i)
        model.fail($sformatf("write %0d took rxid %0d", i, group[i].rxid));
    void'(new_write(2, 4096, 1));
    queue_command(OP_WRITE, 3, 16'h1111, 24'h010203, 0, 1, 0, null);
    queue_command(OP_WRITE, 3, 16'h2222, 24'h010203, 100, 0, 0, null);
    queue_command(OP_WRITE, 3, 16'h3333, 24'h010203, 0, 12, 0, null);
    queue_command(2, 3, 16'h4444, 24'h010203, 100, 1, 0, null);
    queue_command(3, 0, 16'h5555, 24'h010203, 100, 1, 0, null);
    queue_command(OP_ABORT, 3, 16'h6666, 0, 0, 0, 5, null);
    queue_command(OP_ABORT, 2, 16'h7777, 0, 0, 0, 40, null);
    wait_cycles(200);

    // abort one exchange twice, and reject commands while the reports back up
    rsp_ready_percent = 0;
    abort(group[0]);
    abort(group[0]);
    for (int i = 0; i < 10; i++)
      queue_command(3, 2, 16'(16'h8000 + i), 24'h010203, 100, 1, i, null);
    wait_cycles(300);
    rsp_ready_percent = 100;
    for (int i = 1; i < EXCHANGES; i++)
      abort(group[i]);
    foreach (group[i])
      wait_ended(group[i], "indices");
    finish_phase("indices");

    // drain the free list
    $display("%t: draining the free list", $realtime);
    for (int p = 0; p < PORTS; p++)
      reg_write(1024 + REG_PAGE_LIMIT + p, 4096);
    backend_auto = 0;
    w = new_write(0, 4096, 1);
    wait_burst(w, "drain");
    x = new_write(0, 4096, 1);
    wait_burst(x, "drain");
    drain.delete();
    for (int i = 0; i < 400000 && !(model.free_count() == 0 && drain.size() == 0); i++) begin
      @(posedge core_clk);
      pages_left = model.free_count();
      foreach (drain[j])
        pages_left -= (drain[j].burst == null) ? drain[j].request_size() : 0;
      if (cmd_queue.size() < 3 && drain.size() < 24 && pages_left > 0) begin
        y = new_write(1 + i % 3, 4096 * (pages_left < 8 ? pages_left : 8), 8);
        drain.push_back(y);
      end
      keep.delete();
      foreach (drain[j]) begin
        if (drain[j].state == X_BURST && !drain[j].aborted) begin
          drain[j].aborted = 1;
          abort(drain[j]);
        end
        if (drain[j].state != X_ENDED)
          keep.push_back(drain[j]);
      end
      drain = keep;
    end
    if (model.free_count() != 0)
      model.fail($sformatf("free list not drained, %0d pages left", model.free_count()));
    reg_check(1024 + REG_FREE, "FREE");

    // wait on an empty free list
    y = new_write(1, 4096, 1);
    wait_cycles(400);
    if (y.burst != null)
      model.fail("a request was granted from an empty free list");

    // abort behind a translated frame (case 1)
    $display("%t: abort against a translated frame (case 1)", $realtime);
    page_p = -1;
    bw_hold_low[0] = 1;
    send(w, 0, 2048);
    send(x, 0, 64);
    wait_presented(0, "case 1");
    wait_macs();
    wait_cycles(60);
    abort(x);
    wait_cycles(200);
    if (x.state == X_ENDED)
      model.fail("case 1: the abort ended while its translated frame was still waiting");
    bw_hold_low[0] = 0;
    for (int i = 0; i < 3000 && page_p < 0; i++) begin
      @(posedge core_clk);
      foreach (backend_page[j])
        if (backend_page[j] == x.burst.page[0] && backend_port[j] == 0) begin
          page_p = backend_page[j];
          queue_release(0, page_p, 0);
          backend_port.delete(j);
          backend_page.delete(j);
          break;
        end
    end
    if (page_p < 0)
      model.fail("case 1: no ABORT_PAGE for the translated frame's page");
    wait_burst(y, "case 1");
    if (y.burst != null && y.burst.page[0] >= 0 && y.burst.page[0] != page_p)
      model.fail("case 1: port 1 was not given the released page");
    send(y, 0, 2048);
    send(y, 2048, 2048);
    wait_ended(y, "case 1");
    if (y.burst.page[0] != page_p)
      model.fail($sformatf("case 1: port 1 landed in page %0d, expected %0d", y.burst.page[0],
                           page_p));

    // refill one page at a time
    $display("%t: refill one release at a time", $realtime);
    group.delete();
    group.push_back(new_write(2, 8192, 2));
    group.push_back(new_write(3, 8192, 2));
    group.push_back(new_write(0, 8192, 2));
    wait_cycles(300);
    foreach (group[i])
      if (group[i].burst != null)
        model.fail("a grant was made from an empty free list");
    order.delete();
    for (int i = 0; i < 3; i++) begin
      for (int j = 0; j < 200 && backend_page.size() == 0; j++)
        @(posedge core_clk);
      queue_release(backend_port[0], backend_page[0], 0);
      void'(backend_port.pop_front());
      void'(backend_page.pop_front());
      for (int j = 0; j < 300; j++) begin
        @(posedge core_clk);
        found = 0;
        foreach (group[g])
          if (group[g].burst != null && !group[g].aborted) begin
            order.push_back(group[g].port);
            group[g].aborted = 1;
            found = 1;
          end
        if (found)
          break;
      end
    end
    if (order.size() != 3 || order[0] != 2 || order[1] != 3 || order[2] != 0)
      model.fail($sformatf("grants after port 1 went to ports %p, expected 2 3 0", order));
    foreach (group[i])
      abort(group[i]);
    abort(w);
    foreach (group[i])
      wait_ended(group[i], "refill");
    wait_ended(w, "refill");

    // abort a request that waits on the empty free list: its grant comes back as ABORT_PAGE
    $display("%t: abort of a request that waits for pages", $realtime);
    z = new_write(1, 8192, 2);
    z.no_xrdy = 1;
    for (int i = 0; i < 400 && z.rxid < 0; i++)
      @(posedge core_clk);
    wait_cycles(20);
    abort(z);
    wait_cycles(200);
    if (z.state == X_ENDED)
      model.fail("an abort that met a pending request ended before its grant");
    for (int i = 0; i < 200 && backend_page.size() == 0; i++)
      @(posedge core_clk);
    queue_release(backend_port[0], backend_page[0], 0);
    void'(backend_port.pop_front());
    void'(backend_page.pop_front());
    wait_ended(z, "pending abort");
    if (z.grant_pages != 1)
      model.fail($sformatf("pending abort: %0d pages came back, expected the one released",
                           z.grant_pages));

    // serve the requests of one port in the order in which they became pending
    $display("%t: requests of one port in order", $realtime);
    group.delete();
    for (int i = 0; i < 3; i++)
      group.push_back(new_write(2, 4096, 1));
    for (int i = 0; i < 600 && (group[0].rxid < 0 || group[1].rxid < 0 || group[2].rxid < 0); i++)
      @(posedge core_clk);
    wait_cycles(20);
    order.delete();
    for (int k = 0; k < 3; k++) begin
      for (int i = 0; i < 200 && backend_page.size() == 0; i++)
        @(posedge core_clk);
      queue_release(backend_port[0], backend_page[0], 0);
      void'(backend_port.pop_front());
      void'(backend_page.pop_front());
      for (int i = 0; i < 300 && order.size() == k; i++) begin
        @(posedge core_clk);
        foreach (group[g])
          if (group[g].burst != null && !group[g].aborted) begin
            order.push_back(g);
            group[g].aborted = 1;
          end
      end
    end
    if (order.size() != 3 || order[0] != 0 || order[1] != 1 || order[2] != 2)
      model.fail($sformatf("grants on port 2 went to writes %p, expected 0 1 2", order));
    foreach (group[i])
      abort(group[i]);
    foreach (group[i])
      wait_ended(group[i], "request order");

    // abort a request queued behind another of its port, which is withdrawn
    $display("%t: abort of a request queued behind another", $realtime);
    y = new_write(1, 4096, 1);
    z = new_write(1, 4096, 1);
    v = new_write(1, 4096, 1);
    y.no_xrdy = 1;
    z.no_xrdy = 1;
    for (int i = 0; i < 600 && (y.rxid < 0 || z.rxid < 0 || v.rxid < 0); i++)
      @(posedge core_clk);
    wait_cycles(20);
    abort(z);
    wait_ended(z, "queued abort", 200);
    if (z.grant_pages != 0)
      model.fail($sformatf("queued abort: %0d pages came back, expected none", z.grant_pages));

    // abort the raised request ahead of it, which waits for its grant
    $display("%t: abort of the raised request ahead of it", $realtime);
    abort(y);
    wait_cycles(200);
    if (y.state == X_ENDED)
      model.fail("an abort of a raised request ended before its grant");
    for (int i = 0; i < 200 && backend_page.size() == 0; i++)
      @(posedge core_clk);
    queue_release(backend_port[0], backend_page[0], 0);
    void'(backend_port.pop_front());
    void'(backend_page.pop_front());
    wait_ended(y, "raised abort");
    if (y.grant_pages != 1)
      model.fail($sformatf("raised abort: %0d pages came back, expected one", y.grant_pages));

    // give the next page to the write behind the withdrawn one
    queue_release(backend_port[0], backend_page[0], 0);
    void'(backend_port.pop_front());
    void'(backend_page.pop_front());
    wait_burst(v, "behind a withdrawn request", 400);
    abort(v);
    wait_ended(v, "behind a withdrawn request");

    // return every page
    backend_auto = 1;
    while (backend_page.size() > 0) begin
      queue_release(backend_port[0], backend_page[0], 0);
      void'(backend_port.pop_front());
      void'(backend_page.pop_front());
    end
    finish_phase("refill", 60000);

    // cycle pages with nearly all free (case 3)
    $display("%t: long run with nearly every page free", $realtime);
    backend_delay_max = 0;
    for (int i = 0; i < 24; i++) begin
      x = new_write(i % 4, rand_range(1, 32768), rand_range(1, 8));
      wait_burst(x, "nearly free");
      abort(x);
      if (i % 3 == 0)
        wait_ended(x, "nearly free");
    end
    backend_delay_max = 40;
    finish_phase("pages");
  endtask

  // ------------------------------------------------------------------
  // frames that must be dropped, faulty releases and aborts

  task automatic test_errors();
    wbm_exchange x;
    wbm_exchange x2;
    wbm_frame f;
    int page;
    int ro;
    bit [23:0] old_sid;

    // drop each kind of bad frame
    $display("%t: dropped frames", $realtime);
    x = new_write(0, 3 * 4096 + 100, 2);
    wait_burst(x, "errors");

    // abort with another OX_ID, then another S_ID: both rejected, the exchange runs on
    $display("%t: aborts that name the wrong write", $realtime);
    abort_as(x, x.oxid ^ 16'h0100, x.sid);
    abort_as(x, x.oxid, x.sid ^ 24'h000100);
    wait_cycles(60);
    if (x.state != X_BURST || model.cmds[0].size() != 0)
      model.fail($sformatf("aborts with a wrong OX_ID or S_ID: %s in state %0d, %0d unanswered",
                           x.name(), x.state, model.cmds[0].size()));
    send(x, 0, 1000);
    f = make_frame(x, 1000, 64);
    f.err = 1;
    mac_push(0, f);
    f = make_frame(x, 1000, 64);
    f.words = f.words[0:3];
    mac_push(0, f);
    f = make_frame(x, 1000, 8);
    f.words = f.words[0:4];
    f.err = 1;
    mac_push(0, f);
    f = make_frame(x, 1000, 64);
    f.words = f.words[0:9];
    f.cut = 1;
    f.gap = 0;
    mac_push(0, f);
    f = make_frame(x, 1000, 500);
    f.build(0, x.sid, x.oxid, 16'd20, 1000, 64);
    mac_push(0, f);
    f = make_frame(x, 1000, 500);
    f.build(0, x.sid, x.oxid, 16'd40, 1000, 64);
    mac_push(0, f);
    f = make_frame(x, 1000, 500);
    f.build(0, x.sid, x.oxid, 16'(EXCHANGES - 1), 1000, 64);
    mac_push(0, f);
    f = make_frame(x, 1000, 500);
    f.build(0, x.sid, x.oxid, 16'(EXCHANGES), 1000, 64);
    mac_push(0, f);
    f = make_frame(x, 1000, 500);
    f.build(0, x.sid, x.oxid, 16'h0100 | 16'(x.rxid), 1000, 64);
    mac_push(0, f);
    f = make_frame(x, 1000, 500);
    f.build(0, x.sid, x.oxid ^ 16'h0001, 16'(x.rxid), 1000, 64);
    mac_push(0, f);
    f = make_frame(x, 1000, 500);
    f.build(0, x.sid ^ 24'h800000, x.oxid, 16'(x.rxid), 1000, 64);
    mac_push(0, f);
    send(x, 8150, 50);
    f = make_frame(x, 1000, 4);
    f.words = f.words[0:5];
    mac_push(0, f);
    f = make_frame(x, 1000, 2052);
    mac_push(0, f);
    f = make_frame(x, 1000, 2060);
    f.build(0, x.sid, x.oxid, 16'd50, 1000, 2060);
    mac_push(0, f);
    f = make_frame(x, 1000, 2060);
    f.err = 1;
    mac_push(0, f);
    f = make_frame(x, 8100, 100);
    f.build(0, x.sid, x.oxid, 16'd21, 8100, 100);
    mac_push(0, f);
    f = make_frame(x, 8100, 100);
    f.build(0, x.sid ^ 24'h1, x.oxid, 16'(x.rxid), 8100, 100);
    mac_push(0, f);

    // resend the dropped bytes
    for (int ro = 1000; ro < 8192; ro += 2048)
      send(x, ro, (8192 - ro < 2048) ? 8192 - ro : 2048);
    wait_bursts(x, 2, "errors second burst");
    send(x, 8000, 100);
    send(x, 8192, 2048);
    send(x, 8192 + 2048, 2048);
    send(x, 8192 + 4096, 100);
    wait_ended(x, "errors");
    finish_phase("drops");

    // send a frame without credit
    $display("%t: frame without credit", $realtime);
    x = new_write(1, 8192, 2);
    wait_burst(x, "no credit");
    bw_hold_low[1] = 1;
    for (int i = 0; i < 4; i++)
      send(x, 1024 * i, 1024);
    wait_macs();
    wait_cycles(100);
    if (mac_credits(1) != 0)
      model.fail($sformatf("MAC 1 holds %0d credits with four slots full", mac_credits(1)));
    f = make_frame(x, 4096, 1024);
    f.credited = 0;
    mac_push(1, f);
    wait_macs();
    wait_cycles(100);
    reg_check(REG_NO_CREDIT + 256, "NO_CREDIT1");
    bw_hold_low[1] = 0;
    for (int i = 4; i < 8; i++)
      send(x, 1024 * i, 1024);
    wait_ended(x, "no credit");
    finish_phase("no credit");

    // release a page in flight
    $display("%t: early release", $realtime);
    x = new_write(2, 8192, 2);
    wait_burst(x, "early release");
    send(x, 0, 2048);
    send(x, 2048, 4000 - 2048);
    wait_macs();
    wait_cycles(300);
    bw_hold_low[2] = 1;
    send(x, 4000, 2048);
    wait_presented(2, "early release");
    page = int'(bw_addr[2][20:9]);
    queue_release(2, page, 0);
    queue_release(2, page, 4);
    wait_cycles(100);
    reg_check(1024 + REG_REL_PARKED, "REL_PARKED");
    reg_check(1024 + REG_REL_DROPPED, "REL_DROPPED");
    reg_check(1024 + REG_FREE, "FREE");
    bw_hold_low[2] = 0;
    wait_cycles(400);
    reg_check(1024 + REG_FREE, "FREE");
    reg_check(1024 + REG_HELD + 2, "HELD2");
    send(x, 6048, 2048);
    send(x, 8096, 96);
    wait_ended(x, "early release");

    // Park a release of a page that the translated frame behind a stalled landing will write,
    // in each in-flight entry of every port. A leading frame moves the next two to the other
    // landing context, and a frame that crosses into the next page lists that page second.
    $display("%t: early release behind a stalled landing", $realtime);
    for (int p = 0; p < PORTS; p++) begin
      for (int round = 0; round < 4; round++) begin
        x = new_write(p, 3 * 4096, 3);
        wait_burst(x, "early release behind");

        // the grant takes the pages at the head of the free list
        for (int k = 0; k < 3; k++)
          model.bind_page(x.burst, k, model.free_q[0], "early release behind");
        ro = 0;
        if (round % 2 == 1) begin
          send(x, 0, 64);
          wait_macs();
          for (int i = 0; i < 3000 && model.landing[p].size() > 0; i++)
            @(posedge core_clk);
          ro = 64;
        end

        // stall the first frame, translate the second, release its page
        bw_hold_low[p] = 1;
        send(x, ro, 64);
        if (round < 2) begin
          send(x, 4096, 64);
          page = x.burst.page[1];
        end else begin
          send(x, 8192 - 32, 64);
          page = x.burst.page[2];
        end
        wait_macs();
        wait_cycles(40);
        queue_release(p, page, 0);
        wait_cycles(20);
        reg_check(1024 + REG_REL_PARKED, "REL_PARKED");
        reg_check(1024 + REG_FREE, "FREE");
        bw_hold_low[p] = 0;
        for (int i = 0; i < 3000 && model.landing[p].size() > 0; i++)
          @(posedge core_clk);

        // let the parked page and the aborted ones reach the free list before the next grant
        wait_cycles(20);
        abort(x);
        wait_ended(x, "early release behind");
        wait_cycles(80);
      end
      reg_check(1024 + REG_FREE, "FREE");
    end

    // release on an empty port
    queue_release(3, 77, 0);
    finish_phase("releases");

    // Hold each MAC's transfer-ready input low, then abort the write whose XFER_RDY is waiting.
    // A second write of the port waits behind it for the builder.
    $display("%t: abort against a waiting XFER_RDY", $realtime);
    for (int p = 0; p < PORTS; p++) begin

      // abort a lone write, so that nothing else holds its abort back
      xrdy_hold_low[p] = 1;
      x = new_write(p, 2000, 1);
      for (int i = 0; i < 600 && x.rxid < 0; i++)
        @(posedge core_clk);
      wait_cycles(100);
      abort(x);
      wait_cycles(100);
      if (x.state == X_ENDED)
        model.fail($sformatf("port %0d: abort of a lone write ended before its XFER_RDY was sent",
                             p));
      xrdy_hold_low[p] = 0;
      wait_ended(x, "lone waiting XFER_RDY");

      // abort with a second write waiting behind it
      xrdy_hold_low[p] = 1;
      x = new_write(p, 3000, 1);
      x2 = new_write(p, 600 + 100 * p, 1);
      for (int i = 0; i < 600 && (x.rxid < 0 || x2.rxid < 0); i++)
        @(posedge core_clk);
      wait_cycles(100);
      abort(x);
      wait_cycles(100);
      if (x.state == X_ENDED)
        model.fail($sformatf("port %0d: abort ended before its XFER_RDY was sent", p));
      xrdy_hold_low[p] = 0;
      wait_ended(x, "waiting XFER_RDY");
      wait_burst(x2, "behind a waiting XFER_RDY");
      send(x2, 0, x2.total);
      wait_ended(x2, "behind a waiting XFER_RDY");
    end
    finish_phase("waiting XFER_RDY");

    // abort during a stalled landing
    $display("%t: abort during landing", $realtime);
    x = new_write(3, 16384, 4);
    wait_burst(x, "abort");
    bw_hold_low[3] = 1;
    for (int i = 0; i < 4; i++)
      send(x, 1024 * i, 1024);
    wait_macs();
    wait_cycles(80);
    abort(x);
    wait_cycles(300);
    if (x.state == X_ENDED)
      model.fail("abort ended while accepted frames had not landed");
    bw_hold_low[3] = 0;
    wait_ended(x, "abort");

    // reuse the index, send a stale frame
    old_sid = x.sid ^ 24'h00F00F;
    x2 = new(3, x.oxid, old_sid, 4096, 1);
    queue_command(OP_WRITE, 3, x2.oxid, x2.sid, 4096, 1, 0, x2);
    wait_burst(x2, "reuse");
    if (x2.rxid != x.rxid)
      model.fail($sformatf("reused index %0d, expected %0d", x2.rxid, x.rxid));

    // a late abort of the old write must not end the new one
    abort(x);
    send(x, 0, 512);
    send(x2, 0, 4096 - 2048);
    send(x2, 2048, 2048);
    wait_ended(x2, "reuse");

    // abort after a bad CRC
    x = new_write(3, 4096, 1);
    wait_burst(x, "crc abort");
    f = make_frame(x, 0, 2048);
    f.err = 1;
    mac_push(3, f);
    send(x, 2048, 2048);
    wait_macs();
    wait_cycles(100);
    abort(x);
    wait_ended(x, "crc abort");

    // abort while a completed burst waits to be reported: PAGE first, then ABORT_DONE alone
    $display("%t: abort against a completed burst", $realtime);
    for (int last = 0; last < 2; last++) begin
      x = new_write(2, (last == 1) ? 1000 : 4196, 1);
      wait_burst(x, "completed burst");

      // fill the port's report queue with rejects, so that the burst's reports wait in it
      rsp_ready_percent = 0;
      for (int i = 0; i < 8; i++)
        queue_command(3, 2, 16'(16'hA000 + i), 24'h0, 1, 1, 0, null);
      for (int ro = 0; ro < x.burst.len; ro += 2048)
        send(x, ro, (x.burst.len - ro < 2048) ? x.burst.len - ro : 2048);
      for (int i = 0; i < 3000 && x.state == X_BURST; i++)
        @(posedge core_clk);
      wait_cycles(50);
      abort(x);
      wait_cycles(100);
      rsp_ready_percent = 100;
      wait_ended(x, "completed burst");

      // the last burst's DONE makes the abort a REJECT
      wait_cycles(100);
      if (model.cmds[2].size() != 0)
        model.fail("abort against a completed burst was never answered");
    end
    finish_phase("errors", 30000, 1);
  endtask

  // ------------------------------------------------------------------
  // core reset alone, in mid-traffic

  task automatic test_reset_core();
    wbm_exchange x;
    wbm_frame f;
    int status;
    bit [31:0] data;

    // fill port 0, traffic elsewhere
    $display("%t: core reset with every slot of port 0 full", $realtime);
    configure_ports();
    x = new_write(0, 16384, 4);
    wait_burst(x, "core reset");
    bw_hold_low[0] = 1;
    for (int i = 0; i < 4; i++)
      send(x, 2048 * i, 2048);
    fork
      traffic(4'b1110, 100000, 3, 20000, 0);
    join_none
    for (int i = 0; i < 20000 && !mac_idle(0); i++)
      @(posedge core_clk);
    wait_cycles(rand_range(50, 150));
    assert_core_reset();
    bw_hold_low[0] = 0;
    wait_cycles(60);
    for (int p = 0; p < PORTS; p++)
      mac_clear(p);

    // the ring node answers busy while the core is in reset
    ring_request(1, 1024 + REG_TOP_SCRATCH, 0, status, data);
    if (status != 2)
      model.fail($sformatf("ring read during the core reset: status %0d, expected 2", status));

    // access everything right after the reset
    queue_release(1, 5, 0);
    x = new_write(0, 8192, 2);
    release_core_reset();
    for (int p = 0; p < PORTS; p++) begin
      f = new();
      f.build(p, 24'h123456, 16'h9999, 16'd63, 0, 64);
      mac_push(p, f);
    end
    ring_access(1, 1024 + REG_TOP_SCRATCH, 0, status, data);
    if (status != 0 || data != 0)
      model.fail($sformatf("ring read right after the core reset: status %0d data %0h", status,
                           data));
    wait_burst(x, "after core reset", 2000);
    send(x, 0, 3);
    send(x, 3, 2048);
    send(x, 2051, 2048);
    send(x, 4099, 2048);
    send(x, 6147, 8192 - 6147);
    wait_ended(x, "after core reset");
    if (x.burst != null && (x.burst.page[0] != 0 || x.burst.page[1] != 1))
      model.fail($sformatf("first grant after the core reset has pages %0d and %0d, expected 0 and 1",
                           x.burst.page[0], x.burst.page[1]));
    finish_phase("core reset");

    // send frames during a long reset (case 2)
    $display("%t: frames during a long core reset (case 2)", $realtime);

    // assert the reset in the middle of a full-size frame on every port, with holes in it
    mac_set_holes(30);
    for (int p = 0; p < PORTS; p++) begin
      f = new();
      f.build(p, 24'h0, 16'h0, 16'd1, 0, 2048);
      mac_push(p, f);
    end
    wait_cycles(150);
    assert_core_reset();
    wait_cycles(10);
    mac_set_holes(0);
    for (int p = 0; p < PORTS; p++) begin
      for (int i = 0; i < 4; i++) begin
        f = new();
        f.build(p, 24'h0, 16'h0, 16'd1, 0, 64 + 4 * i);
        mac_push(p, f);
      end
    end
    wait_cycles(2000);
    for (int p = 0; p < PORTS; p++)
      if (mac_credits(p) != 0)
        model.fail($sformatf("case 2: MAC %0d holds %0d credits during the reset", p,
                             mac_credits(p)));
    release_core_reset();
    wait_cycles(600);
    finish_phase("long core reset");

    // reset the core during a ring access (case 4)
    $display("%t: core reset during a register access (case 4)", $realtime);
    reg_write(REG_SCRATCH + 256, 32'hCAFE_0001);
    fork
      begin
        ring_request(2, 256 + REG_SCRATCH, 32'h1234_5678, status, data);
        if (status != 1)
          model.fail($sformatf("case 4: access during a core reset ended with status %0d",
                               status));
      end
      begin
        repeat (3)
          @(posedge ring_clk);
        #2.0;
        assert_core_reset();
      end
    join
    wait_cycles(100);
    release_core_reset();
    reg_check(256 + REG_SCRATCH, "SCRATCH1");
    reg_write(256 + REG_SCRATCH, 32'h0BAD_F00D);
    reg_check(256 + REG_SCRATCH, "SCRATCH1");
    finish_phase("ring during core reset");
  endtask

  // ------------------------------------------------------------------
  // receive and ring resets alone, in mid-traffic

  task automatic test_reset_rx();
    wbm_exchange x;
    wbm_frame f;
    int status;
    bit [31:0] data;
    bit [31:0] old_data;
    bit [31:0] new_data;
    bit [3:0] others;
    configure_ports();
    for (int p = 0; p < PORTS; p++) begin
      $display("%t: receive reset of port %0d", $realtime, p);
      others = 4'hF & ~(4'b1 << p);
      fork
        traffic(others, 1200, 2, 6000, 0);
      join_none

      // fill the slots, one more without credit
      x = new_write(p, 16384, 4);
      wait_burst(x, "rx reset");
      bw_hold_low[p] = 1;
      for (int i = 0; i < 4; i++)
        send(x, 512 * i, 512);
      for (int i = 0; i < 4000 && !mac_idle(p); i++)
        @(posedge core_clk);
      wait_cycles(60);
      f = make_frame(x, 8192, 16);
      f.credited = 0;
      mac_push(p, f);
      for (int i = 0; i < 4000 && !mac_idle(p); i++)
        @(posedge core_clk);
      wait_cycles(40);

      // reset the receive side, send at once
      #(real'(rand_range(100, 900)) / 100.0);
      rx_rst_n[p] = 0;
      model.rx_reset_asserted(p);
      model.rx_closed_window[p] = 1;
      repeat (20)
        rx_edge(p);
      f = new();
      f.build(p, 24'h0, 16'h0, 16'd63, 0, 32);
      mac_push(p, f);
      release_rx_reset(p, 1);
      wait_cycles(100);
      model.rx_closed_window[p] = 0;
      bw_hold_low[p] = 0;
      wait_cycles(300);

      // abort the open exchange
      abort(x);
      wait_ended(x, "rx reset");
      x = new_write(p, 5000, 2);
      wait_burst(x, "after rx reset");
      send(x, 0, 2048);
      send(x, 2048, 2048);
      send(x, 4096, 5000 - 4096);
      wait_ended(x, "after rx reset");
      wait_traffic();
      finish_phase($sformatf("rx%0d reset", p));
    end

    // Reset the receive side in the middle of a landing that bw_ready does not hold back, so that
    // the flush beat follows a beat that was accepted in the cycle before.
    for (int p = 0; p < PORTS; p++) begin
      $display("%t: receive reset of port %0d during a landing", $realtime, p);
      x = new_write(p, 8192, 2);
      wait_burst(x, "rx reset in a landing");
      send(x, 0, 2048);
      wait_presented(p, "rx reset in a landing");
      wait_cycles(rand_range(20, 200));
      #(real'(rand_range(100, 900)) / 100.0);
      rx_rst_n[p] = 0;
      model.rx_reset_asserted(p);
      model.rx_closed_window[p] = 1;
      repeat (20)
        rx_edge(p);
      release_rx_reset(p);
      wait_cycles(100);
      model.rx_closed_window[p] = 0;
      abort(x);
      wait_ended(x, "rx reset in a landing");
      finish_phase($sformatf("rx%0d reset in a landing", p));
    end

    // Reset the ring during a write, at once and two ring cycles after its data word. The first
    // read after the reset has its header sampled on the first ring_clk edge, then the second.
    $display("%t: ring reset during a register access", $realtime);
    for (int late = 0; late <= 2; late += 2) begin
      old_data = 32'h600D_0001 + 32'(late);
      new_data = 32'hDEAD_BEE0 + 32'(late);
      reg_write(1024 + REG_TOP_SCRATCH, old_data);
      fork
        ring_request(2, 1024 + REG_TOP_SCRATCH, new_data, status, data, 20);
        begin
          repeat (2 + late)
            @(posedge ring_clk);
          #2.0;
          ring_rst_n = 0;
        end
      join
      if (status != -1)
        model.fail($sformatf("ring answered with status %0d across its own reset", status));
      repeat (5)
        @(posedge ring_clk);
      @(negedge ring_clk);
      ring_rst_n = 1;

      // The write may have crossed before the reset, so either value is right, but no late answer.
      ring_request(1, 1024 + REG_TOP_SCRATCH, 0, status, data, 200, late == 0);
      for (int attempt = 0; attempt < 10 && status != 0; attempt++)
        ring_request(1, 1024 + REG_TOP_SCRATCH, 0, status, data);
      if (status != 0 || (data != old_data && data != new_data))
        model.fail($sformatf("after the ring reset SCRATCH reads %08h with status %0d", data,
                             status));
      else if (data == new_data)
        $display("%t: the write cut by the ring reset was carried out", $realtime);
      else
        $display("%t: the write cut by the ring reset was dropped", $realtime);
      model.top_scratch = data;
      repeat (40)
        @(posedge ring_clk);
      reg_check(1024 + REG_TOP_SCRATCH, "SCRATCH");
    end
    finish_phase("ring reset");
  endtask

  // ------------------------------------------------------------------
  // every register through the ring, and the read-return bus across a core reset

  function automatic void ring_word(ref bit [33:0] words[$], input bit valid, input bit sop,
                                    input bit [31:0] data);
    words.push_back({valid, sop, data});
  endfunction

  function automatic void ring_idle(ref bit [33:0] words[$], input int cycles);
    for (int i = 0; i < cycles; i++)
      words.push_back({2'b00, rand32()});
  endfunction

  // Send a packet for another node, which must come out unchanged
  function automatic void ring_foreign(ref bit [33:0] words[$], ref bit [31:0] pass[$],
                                       input bit [31:0] header);
    bit [31:0] data;
    data = rand32();
    ring_word(words, 1, 1, header);
    ring_word(words, 1, 0, data);
    pass.push_back(header);
    pass.push_back(data);
  endfunction

  // Foreign packets pass through in order and unchanged, while requests for this node are
  // answered around them
  task automatic ring_mix();
    bit [33:0] words[$];
    bit [31:0] pass[$];
    bit [31:0] want[$];
    bit [31:0] got[$];
    bit [31:0] value;
    bit exact;
    int found;

    // a foreign request and a foreign response
    $display("%t: ring traffic for other nodes", $realtime);
    ring_foreign(words, pass, {4'h1, 4'h0, 8'h35, 16'h0403});
    ring_foreign(words, pass, {4'h9, 4'h0, 8'h12, 16'h0100});

    // a read, and a write right behind it that must be answered busy at once
    void'(model.reg_read_expect(16'h0100, value, exact));
    ring_word(words, 1, 1, {4'h1, 4'h0, NODE, 16'h0100});
    ring_word(words, 1, 0, rand32());
    want.push_back({4'h9, 4'h0, NODE, 16'h0100});
    want.push_back(value);
    ring_word(words, 1, 1, {4'h2, 4'h0, NODE, 16'h0203});
    ring_word(words, 1, 0, 32'h1234_5678);
    want.push_back({4'hA, 4'h2, NODE, 16'h0203});
    want.push_back(32'h0);

    // back-to-back foreign packets hold the read's answer back
    for (int i = 0; i < 12; i++)
      ring_foreign(words, pass, {4'(rand_range(1, 15)), 4'(rand32()), 8'(8'h40 + i),
                                 16'(rand32())});
    ring_idle(words, 1);
    ring_foreign(words, pass, {4'h3, 4'h0, NODE, 16'h0400});
    ring_idle(words, 20);

    // a header without its data word is dropped, and the next request works
    ring_word(words, 1, 1, {4'h1, 4'h0, NODE, 16'h0400});
    ring_idle(words, 3);
    ring_word(words, 1, 1, {4'h1, 4'h0, NODE, 16'h0800});
    ring_word(words, 1, 0, rand32());
    want.push_back({4'h9, 4'h1, NODE, 16'h0800});
    want.push_back(32'h0);
    ring_idle(words, 2);
    ring_word(words, 1, 1, {4'h1, 4'h0, NODE, 16'h0503});
    ring_word(words, 1, 0, rand32());
    want.push_back({4'h9, 4'h1, NODE, 16'h0503});
    want.push_back(32'h0);
    ring_idle(words, 20);
    void'(model.reg_read_expect(1024 + REG_TOP_SCRATCH, value, exact));
    ring_word(words, 1, 1, {4'h1, 4'h0, NODE, 16'(1024 + REG_TOP_SCRATCH)});
    ring_word(words, 1, 0, rand32());
    ring_foreign(words, pass, {4'h2, 4'h0, 8'h20, 16'h0000});
    want.push_back({4'h9, 4'h0, NODE, 16'(1024 + REG_TOP_SCRATCH)});
    want.push_back(value);
    ring_idle(words, 40);

    // drive on falling edges, collect every packet that comes out
    ring_seen_header.delete();
    ring_seen_data.delete();
    ring_collect = 1;
    foreach (words[i]) begin
      @(negedge ring_clk);
      ring_in_valid = words[i][33];
      ring_in_sop = words[i][32];
      ring_in_data = words[i][31:0];
    end
    @(negedge ring_clk);
    ring_in_valid = 0;
    ring_in_sop = 0;
    repeat (4)
      @(posedge ring_clk);
    ring_collect = 0;

    // split this node's answers from the through traffic
    got.delete();
    foreach (ring_seen_header[i]) begin
      if (ring_seen_header[i][23:16] == NODE && ring_seen_header[i][31:28] inside {4'h9, 4'hA}) begin
        found = -1;
        for (int k = 0; k < want.size(); k += 2)
          if (want[k] == ring_seen_header[i]) begin
            found = k;
            break;
          end
        if (found < 0) begin
          model.fail($sformatf("ring answer %08h %08h was not expected", ring_seen_header[i],
                               ring_seen_data[i]));
        end else begin
          if (ring_seen_data[i] !== want[found + 1])
            model.fail($sformatf("ring answer %08h has data %08h, expected %08h",
                                 ring_seen_header[i], ring_seen_data[i], want[found + 1]));
          want.delete(found + 1);
          want.delete(found);
        end
      end else begin
        got.push_back(ring_seen_header[i]);
        got.push_back(ring_seen_data[i]);
      end
    end
    for (int k = 0; k < want.size(); k += 2)
      model.fail($sformatf("no ring answer %08h", want[k]));
    if (got != pass)
      model.fail($sformatf("through traffic %0d words, expected %0d unchanged and in order",
                           got.size(), pass.size()));
  endtask

  task automatic test_registers();
    int status;
    bit [31:0] data;
    int rw_port[3];
    bit [31:0] patterns[2];
    int unlisted[3];
    patterns = '{32'hFFFF_FFFF, 32'h5A5A_A5A5};
    rw_port = '{REG_PORT_ID, REG_BUF_BASE, REG_SCRATCH};
    unlisted = '{8'h04, 8'h19, 8'hFF};

    $display("%t: register reset values", $realtime);
    check_counters(1);
    for (int p = 0; p < PORTS; p++)
      reg_check(1024 + REG_PAGE_LIMIT + p, "PAGE_LIMIT");
    reg_check(1024 + REG_TOP_SCRATCH, "SCRATCH");

    $display("%t: read and write registers", $realtime);
    foreach (patterns[k]) begin
      for (int p = 0; p < PORTS; p++)
        foreach (rw_port[i]) begin
          reg_write(p * 256 + rw_port[i], patterns[k] ^ 32'(p));
          reg_check(p * 256 + rw_port[i], "port register");
        end
      for (int p = 0; p < PORTS; p++) begin
        reg_write(1024 + REG_PAGE_LIMIT + p, patterns[k] ^ 32'(p << 3));
        reg_check(1024 + REG_PAGE_LIMIT + p, "PAGE_LIMIT");
      end
      reg_write(1024 + REG_TOP_SCRATCH, ~patterns[k]);
      reg_check(1024 + REG_TOP_SCRATCH, "SCRATCH");
    end

    // try read-only, unlisted and unmapped addresses
    for (int p = 0; p < PORTS; p++) begin
      for (int a = REG_LANDED; a <= REG_REJECTS; a++) begin
        reg_write(p * 256 + a, rand32());
        reg_check(p * 256 + a, "read-only");
      end
      reg_write(p * 256 + REG_ACTIVE, 32'hFFFF_FFFF);
      reg_check(p * 256 + REG_ACTIVE, "ACTIVE");
      foreach (unlisted[i]) begin
        reg_write(p * 256 + unlisted[i], rand32());
        reg_check(p * 256 + unlisted[i], "unlisted");
      end
    end
    for (int a = 4; a <= 10; a++) begin
      reg_write(1024 + a, rand32());
      reg_check(1024 + a, "top read-only");
    end
    foreach (unlisted[i]) begin
      reg_write(1024 + 8'h0C + unlisted[i] % 8, rand32());
      reg_check(1024 + 8'h0C + unlisted[i] % 8, "top unlisted");
    end
    for (int block = 5; block < 8; block++) begin
      reg_write(block * 256 + 3, 32'h1);
      reg_check(block * 256 + 3, "unmapped");
    end
    ring_mix();

    // run traffic with the new registers
    $display("%t: traffic with written registers", $realtime);
    for (int p = 0; p < PORTS; p++) begin
      reg_write(1024 + REG_PAGE_LIMIT + p, 1024);
      reg_write(p * 256 + REG_PORT_ID, rand32());
      reg_write(p * 256 + REG_BUF_BASE, rand32());
    end
    traffic(4'hF, 800, 2, 4000, 0);
    finish_phase("register traffic");

    // reset the core under the read-return bus
    $display("%t: read-return bus across a core reset", $realtime);
    wait_cycles(20);
    assert_core_reset();
    wait_cycles(30);
    release_core_reset();

    // a request within 31 cycles of the release is answered busy, and a retry then works
    ring_request(1, 1024 + REG_TOP_SCRATCH, 0, status, data);
    if (status != 2)
      model.fail($sformatf("ring read right after a core reset: status %0d, expected 2", status));
    reg_check(1024 + REG_TOP_SCRATCH, "SCRATCH");
    wait_cycles(600);
    finish_phase("registers", 30000, 1);
  endtask
