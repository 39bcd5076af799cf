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
