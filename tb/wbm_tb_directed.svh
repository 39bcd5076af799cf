// Cedar-WBM testbench: directed cases

  // A burst start at or beyond 1 MiB sets bit 8 of the exchange's start page. Only landed bytes
  // move a burst start, so the whole first MiB is landed in full frames without gaps, on index 3.
  task automatic directed_far_burst();
    wbm_exchange x;
    wbm_exchange hold[$];
    wbm_burst b;
    int far;
    int count;
    int saved_gap;
    int saved_holes;
    configure_ports();
    far = 32'h0010_0000;
    saved_gap = gap_max;
    saved_holes = u_mac0.hole_percent;
    gap_max = 0;
    mac_set_holes(0);
    $display("%t: burst start beyond 1 MiB on rxid 3", $realtime);

    // take indices 0 to 2 so that the long write gets index 3
    for (int i = 0; i < 3; i++)
      hold.push_back(new_write(0, 64, 1));
    x = new_write(0, far + 4096, 8);
    foreach (hold[i])
      wait_burst(hold[i], "far burst");
    wait_burst(x, "far burst");
    if (x.rxid != 3)
      model.fail($sformatf("far burst: the long write took rxid %0d, expected 3", x.rxid));
    foreach (hold[i])
      send(hold[i], 0, 64);

    // land every burst below 1 MiB
    count = x.bursts;
    while (x.state == X_BURST && x.burst.start < far && model.errors == 0) begin
      b = x.burst;
      for (int ro = b.start; ro < b.start + b.len; ro += 2048)
        send(x, ro, 2048);
      count++;
      wait_bursts(x, count, "far burst", 20000);
    end
    if (x.burst == null || x.burst.start != far)
      model.fail("far burst: the last burst does not start at 1 MiB");
    $display("%t: burst %0d starts at %0h", $realtime, x.bursts, x.burst.start);

    // Send a frame just below the start, which must be dropped as out of range, then finish.
    send(x, far - 2048, 2048);
    send(x, far, 2048);
    send(x, far + 2048, 2048);
    wait_ended(x, "far burst");
    foreach (hold[i])
      wait_ended(hold[i], "far burst");
    gap_max = saved_gap;
    mac_set_holes(saved_holes);
    finish_phase("far burst");
  endtask

  // Wait until every queued command has had its ACCEPT or REJECT
  task automatic wait_answered(string what, int timeout = 3000);
    bit waiting;
    for (int i = 0; i < timeout; i++) begin
      waiting = cmd_queue.size() > 0 || cmd_current != null;
      for (int p = 0; p < PORTS; p++)
        if (model.cmds[p].size() > 0)
          waiting = 1;
      if (!waiting)
        return;
      @(posedge core_clk);
    end
    model.fail($sformatf("%s: commands still unanswered after %0d cycles", what, timeout));
  endtask

  // Hold a write's answer and first burst to its quota. A quota of 9 to 15 is served as 8.
  task automatic check_quota_write(wbm_exchange x, int quota, string what);
    int served;
    int pages;
    served = (quota > 8) ? 8 : quota;
    if (quota == 0) begin
      if (x.state != X_ENDED || x.rxid >= 0)
        model.fail($sformatf("%s: port %0d write with quota 0 was not rejected", what, x.port));
      return;
    end
    if (x.rxid < 0) begin
      model.fail($sformatf("%s: port %0d write with quota %0d was rejected, expected it served as quota %0d",
                           what, x.port, quota, served));
      return;
    end
    wait_burst(x, what);
    if (x.burst == null)
      return;
    pages = (x.total + 4095) / 4096;
    if (pages > served)
      pages = served;
    if (x.burst.pages != pages || x.burst.len != ((4096 * pages < x.total) ? 4096 * pages : x.total))
      model.fail($sformatf("%s: %s quota %0d length %0d: XFER_RDY of %0d bytes in %0d pages, expected %0d pages",
                           what, x.name(), quota, x.total, x.burst.len, x.burst.pages, pages));
  endtask

  // Check every port's reject count against the model, the expected figure and the register
  task automatic check_rejects(int expected, string what);
    for (int p = 0; p < PORTS; p++) begin
      if (model.rejects[p] != expected)
        model.fail($sformatf("%s: port %0d has %0d rejects, expected %0d", what, p,
                             model.rejects[p], expected));
      reg_check(p * 256 + REG_REJECTS, $sformatf("REJECTS%0d", p));
    end
  endtask

  // Every quota from 0 to 15 on every port, with more pages to go than any quota
  task automatic test_quota();
    wbm_exchange writes[PORTS][16];
    wbm_exchange x;
    int order[$];
    int pick;
    int swap;
    int pages;
    configure_ports();
    model.exact_grants = 1;
    $display("%t: quotas 0 to 15 on every port, 17 pages each", $realtime);

    // issue the writes of each port in a shuffled quota order
    for (int p = 0; p < PORTS; p++) begin
      order.delete();
      for (int q = 0; q < 16; q++)
        order.push_back(q);
      for (int i = 15; i > 0; i--) begin
        pick = rand_range(0, i);
        swap = order[i];
        order[i] = order[pick];
        order[pick] = swap;
      end
      foreach (order[i])
        writes[p][order[i]] = new_write(p, 16 * 4096 + rand_range(1, 4096), order[i]);
    end
    wait_answered("quota answers");

    // check each answer and first burst
    for (int p = 0; p < PORTS; p++)
      for (int q = 0; q < 16; q++)
        check_quota_write(writes[p][q], q, "quota answers");
    check_rejects(1, "quota answers");
    for (int p = 0; p < PORTS; p++)
      reg_check(p * 256 + REG_ACTIVE, $sformatf("ACTIVE%0d", p));
    $display("%t: answers and first bursts checked, %0d mismatches", $realtime, model.errors);

    // land the first burst of one write over 8 on each port, whose next burst is 8 pages again
    for (int p = 0; p < PORTS; p++) begin
      x = writes[p][9 + 2 * p];
      if (x.burst != null)
        for (int ro = 0; ro < x.burst.len; ro += 2048)
          send(x, ro, 2048);
    end
    for (int p = 0; p < PORTS; p++) begin
      x = writes[p][9 + 2 * p];
      if (x.burst == null)
        continue;
      wait_bursts(x, 2, "quota second burst", 20000);
      if (x.bursts == 2 && (x.burst.start != 8 * 4096 || x.burst.pages != 8))
        model.fail($sformatf("quota second burst: %s quota %0d: burst at %0d of %0d pages, expected 32768 and 8",
                             x.name(), 9 + 2 * p, x.burst.start, x.burst.pages));
      $display("%t: port %0d quota %0d: second burst at %0d, %0d pages", $realtime, p, 9 + 2 * p,
               x.burst.start, x.burst.pages);
    end

    // end the long writes
    for (int p = 0; p < PORTS; p++)
      for (int q = 1; q < 16; q++)
        if (writes[p][q].rxid >= 0)
          abort(writes[p][q]);
    for (int p = 0; p < PORTS; p++)
      for (int q = 1; q < 16; q++)
        if (writes[p][q].rxid >= 0)
          wait_ended(writes[p][q], "quota aborts");
    finish_phase("quota long writes", 30000, 1);

    // Quotas 8 to 15 with fewer pages to go than the quota: the length decides the burst.
    $display("%t: quotas 8 to 15 on every port, 1 to 8 pages each", $realtime);
    for (int p = 0; p < PORTS; p++)
      for (int q = 8; q < 16; q++) begin
        pages = (q + p) % 8 + 1;
        writes[p][q] = new_write(p, 4096 * (pages - 1) + rand_range(1, 4096), q);
      end
    wait_answered("quota short writes");
    for (int p = 0; p < PORTS; p++)
      for (int q = 8; q < 16; q++)
        check_quota_write(writes[p][q], q, "quota short writes");

    // land the one-page write of each port, end the others
    for (int p = 0; p < PORTS; p++)
      for (int q = 8; q < 16; q++) begin
        x = writes[p][q];
        if (x.rxid < 0 || x.burst == null)
          continue;
        if (x.burst.pages == 1)
          for (int ro = 0; ro < x.total; ro += 2048)
            send(x, ro, (x.total - ro < 2048) ? x.total - ro : 2048);
        else
          abort(x);
      end
    for (int p = 0; p < PORTS; p++)
      for (int q = 8; q < 16; q++)
        if (writes[p][q].rxid >= 0)
          wait_ended(writes[p][q], "quota short writes");
    check_rejects(1, "quota short writes");
    finish_phase("quota short writes", 30000, 1);
  endtask
