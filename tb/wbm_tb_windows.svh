// Cedar-WBM testbench: resets asserted inside a flop's window

  // what the probes see and are asked to do
  bit window_rx_probed[PORTS];
  bit window_slot_probed[PORTS];
  bit window_count_probed[PORTS][2];
  bit window_ring_probed;
  bit window_complete[PORTS];
  bit [2:0] window_write_gray[PORTS];
  bit [2:0] window_write_bin[PORTS];
  bit [2:0] window_free_gray[PORTS];
  bit [2:0] window_free_pointer[PORTS];
  bit [2:0] window_read_pointer[PORTS];
  bit window_ring_first;
  bit window_keep_write[PORTS];
  bit window_keep_free[PORTS];
  int window_kept[PORTS];
  bit window_deposit_due[PORTS];
  bit [15:0] window_deposit[PORTS][2];
  bit window_mixing[PORTS];

  // drop counters under watch
  bit window_watch[PORTS];
  bit window_reset_seen[PORTS];
  int window_sent_at_reset[PORTS];
  bit [15:0] window_old_count[PORTS][2];
  bit [15:0] window_count_value[PORTS][2];
  int window_mixes[PORTS][2];
  bit window_dead;

  // the run, in a process of its own
  initial begin
    wait_test("reset_window");
    test_reset_window();
    end_test();
  end

  function automatic string window_count_name(int which);
    return (which == 0) ? "NO_CREDIT" : "CLOSED_DROP";
  endfunction

  function automatic int window_gray_value(bit [2:0] gray);
    return int'({gray[2], gray[2] ^ gray[1], gray[2] ^ gray[1] ^ gray[0]});
  endfunction

  function automatic int mac_sent(int p);
    case (p)
      0: return u_mac0.sent;
      1: return u_mac1.sent;
      2: return u_mac2.sent;
      default: return u_mac3.sent;
    endcase
  endfunction

  // Every probe must be bound, which only the RTL built for the reset-window check allows
  function automatic bit window_probes_found();
    string missing;
`ifndef WINDOW_CHECK
    model.fail("reset_window: the bench was built without the register probes (make reset-window)");
    return 0;
`endif
    missing = "";
    for (int p = 0; p < PORTS; p++) begin
      if (!window_rx_probed[p])
        missing = {missing, $sformatf(" u_port%0d.u_landing.u_rx_side", p)};
      if (!window_slot_probed[p])
        missing = {missing, $sformatf(" u_port%0d.u_landing.u_slot_crossing", p)};
      for (int which = 0; which < 2; which++)
        if (!window_count_probed[p][which])
          missing = {missing, $sformatf(" u_port%0d %s crossing", p, window_count_name(which))};
    end
    if (!window_ring_probed)
      missing = {missing, " u_ring_node"};
    if (missing != "") begin
      model.fail({"reset_window: no register probe in", missing,
                  ", so the window model can't run (the run needs the RTL)"});
      return 0;
    end
    return 1;
  endfunction

  // ------------------------------------------------------------------
  // drop counters across a receive reset

  // The old count, 0, or no more than the frames started since the reset
  function automatic bit window_count_allowed(int p, int which, bit [15:0] value);
    if (value == window_old_count[p][which] || value == 16'h0)
      return 1;
    return window_reset_seen[p] && int'(value) <= mac_sent(p) - window_sent_at_reset[p];
  endfunction

  function automatic int window_sent_since(int p);
    return window_reset_seen[p] ? mac_sent(p) - window_sent_at_reset[p] : 0;
  endfunction

  function automatic void window_count_changed(int p, int which, bit [15:0] value);
    window_count_value[p][which] = value;
    if (window_watch[p] && !window_count_allowed(p, which, value))
      model.fail($sformatf("port %0d %s count register holds %04h, a count the port never had (old %04h, %0d frames since the reset)",
                           p, window_count_name(which), value, window_old_count[p][which],
                           window_sent_since(p)));
  endfunction

  function automatic void window_mixed(int p, int which, bit [15:0] old_value,
                                       bit [15:0] new_value, bit [15:0] mix);
    window_mixes[p][which]++;
    $display("%t: port %0d %s crossing captured %04h from a change %04h to %04h", $realtime, p,
             window_count_name(which), mix, old_value, new_value);
  endfunction

  function automatic void window_check_read(int p, int which, int status, bit [31:0] data,
                                            string when);
    if (status != 0)
      model.fail($sformatf("port %0d %s read %s: status %0d", p, window_count_name(which), when,
                           status));
    else if (data[31:16] != 0 || !window_count_allowed(p, which, data[15:0]))
      model.fail($sformatf("port %0d %s reads %04h %s, expected %04h, 0 or at most %0d", p,
                           window_count_name(which), data, when, window_old_count[p][which],
                           window_sent_since(p)));
    else
      $display("%t: port %0d %s reads %04h %s", $realtime, p, window_count_name(which), data,
               when);
  endfunction

  task automatic window_read_counters(int p, string when);
    int status;
    bit [31:0] data;
    for (int which = 0; which < 2; which++) begin
      ring_request(1, p * 256 + REG_NO_CREDIT + which, 0, status, data);
      window_check_read(p, which, status, data, when);
    end
  endtask

  task automatic window_assert_rx_reset(int p);
    rx_rst_n[p] = 0;
    model.rx_reset_asserted(p);
    model.rx_closed_window[p] = 1;
    window_reset_seen[p] = 1;
    window_sent_at_reset[p] = mac_sent(p);
    $display("%t: rx%0d reset asserted", $realtime, p);
  endtask

  // Release as a receive reset in traffic does, the MAC's next frame on the first edge after it
  task automatic window_release_rx_reset(int p);
    wbm_frame f;
    repeat (rand_range(2, 12))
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

  // Assert the receive reset 50 ps before the edge at which the read's request leaves the first
  // synchronizer stage. The count register takes a mix from the first stage two edges later, and
  // the port registers sample it for this read on the edge after that.
  task automatic window_reset_under_read(int p);
    int waited;
    waited = 0;
    do begin
      @(posedge core_clk);
      #0.1;
      waited++;
    end while (!window_ring_first && waited < 400);
    if (!window_ring_first) begin
      model.fail($sformatf("rx%0d reset under a read: the request never reached the core side", p));
      return;
    end
    #(core_period - 0.15);
    window_assert_rx_reset(p);
  endtask

  // Load both counters with counts whose Gray codes have several bits set, then cut a read
  // of one of them with the receive reset
  task automatic window_counter_round(int p, int timed);
    int status;
    bit [31:0] data;
    int mixes[2];
    string what;
    what = $sformatf("rx%0d reset under a %s read", p, window_count_name(timed));
    $display("%t: %s", $realtime, what);

    // deposit the counts
    window_deposit[p][0] = 16'h8000;
    window_deposit[p][1] = 16'h5555;
    window_deposit_due[p] = 1;
    for (int i = 0; i < 100 && window_deposit_due[p]; i++)
      @(posedge core_clk);
    wait_cycles(6);
    for (int which = 0; which < 2; which++) begin
      if (window_count_value[p][which] != window_deposit[p][which])
        model.fail($sformatf("%s: %s count register holds %04h after a deposit of %04h", what,
                             window_count_name(which), window_count_value[p][which],
                             window_deposit[p][which]));
      window_old_count[p][which] = window_deposit[p][which];
      mixes[which] = window_mixes[p][which];
    end

    // watch the count registers from here on
    window_reset_seen[p] = 0;
    window_watch[p] = 1;
    window_mixing[p] = 1;
    window_read_counters(p, "before the reset");
    fork
      begin
        ring_request(1, p * 256 + REG_NO_CREDIT + timed, 0, status, data);
        window_check_read(p, timed, status, data, "under the reset");
      end
      window_reset_under_read(p);
    join
    window_read_counters(p, "in the reset");
    window_release_rx_reset(p);
    wait_cycles(150);
    model.rx_closed_window[p] = 0;
    window_read_counters(p, "after the reset");
    repeat (2)
      window_read_counters(p, "later");
    window_mixing[p] = 0;
    window_watch[p] = 0;

    // the reset must have moved both Gray codes by more than one bit
    for (int which = 0; which < 2; which++)
      if (window_mixes[p][which] == mixes[which])
        model.fail($sformatf("%s: no change of several bits reached the %s crossing", what,
                             window_count_name(which)));
    finish_phase(what);
  endtask

  // ------------------------------------------------------------------
  // frame-store pointers across a reset of one side

  // The port is open again once the MAC holds four credits and a new exchange lands with no
  // frame dropped as CLOSED_DROP. Six frames need credits back while they are sent.
  task automatic window_check_open(int p, string what);
    wbm_exchange x;
    int status;
    bit [31:0] closed_before;
    bit [31:0] closed_after;
    string pointers;
    for (int i = 0; i < 3000 && mac_credits(p) != 4; i++)
      @(posedge core_clk);
    pointers = $sformatf("write_bin %0d write_gray %03b (%0d), free_pointer %0d free_gray %03b (%0d)",
                         window_write_bin[p], window_write_gray[p],
                         window_gray_value(window_write_gray[p]), window_free_pointer[p],
                         window_free_gray[p], window_gray_value(window_free_gray[p]));
    if (mac_credits(p) != 4) begin
      model.fail($sformatf("%s: port %0d did not open after the flush, the MAC holds %0d of 4 credits; %s",
                           what, p, mac_credits(p), pointers));
      window_dead = 1;
      return;
    end
    ring_access(1, p * 256 + REG_CLOSED_DROP, 0, status, closed_before);
    x = new_write(p, 6 * 256, 1);
    wait_burst(x, what);
    for (int k = 0; k < 6; k++)
      send(x, 256 * k, 256);
    wait_ended(x, what, 4000);
    ring_access(1, p * 256 + REG_CLOSED_DROP, 0, status, closed_after);
    if (closed_after != closed_before)
      model.fail($sformatf("%s: %0d frames of a new exchange on port %0d were dropped as CLOSED_DROP; %s",
                           what, closed_after - closed_before, p, pointers));
    if (x.state != X_ENDED || closed_after != closed_before) begin
      window_dead = 1;
      return;
    end
    $display("%t: %s: port %0d open again with 4 credits, a new exchange landed; %s", $realtime,
             what, p, pointers);
  endtask

  // A receive reset at an edge at which a frame ends. Asserted after the edge, every flop takes
  // its D from before the reset, and write_gray is then put back: the outcome of an assertion
  // inside the window in which write_gray alone kept its old value. Asserted before the edge,
  // the simulator resolves every flop to its old value.
  task automatic window_rx_round(int p, bit late);
    bit found;
    string side;
    string what;
    side = late ? "after" : "before";
    what = $sformatf("rx%0d reset 50 ps %s a frame's last edge", p, side);
    $display("%t: %s", $realtime, what);
    found = 0;
    for (int i = 0; i < 20000 && !found; i++) begin
      rx_edge(p);
      #(rx_period - 0.05);
      found = window_complete[p];
    end
    if (!found) begin
      model.fail($sformatf("%s: no frame ended on port %0d", what, p));
      return;
    end
    traffic_paused[p] = 1;
    window_keep_write[p] = 1;
    if (late)
      #0.1;
    window_assert_rx_reset(p);
    window_release_rx_reset(p);
    abort_port(p, what);
    window_check_open(p, what);
    traffic_paused[p] = 0;
  endtask

  // Assert the core reset as assert_core_reset does, at a chosen time
  task automatic window_assert_core_reset();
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

  // A core reset at an edge while a frame of the port lands, its slot not yet done. Asserted
  // before the edge, the flush steps the free pointer at that edge and free_gray is put back;
  // asserted after it, every flop keeps its value there and the flush steps a cycle later.
  task automatic window_core_round(int p, bit late);
    wbm_exchange x;
    string side;
    string what;
    side = late ? "after" : "before";
    what = $sformatf("core reset 50 ps %s an edge of a port %0d landing", side, p);
    $display("%t: %s", $realtime, what);
    x = new_write(p, 4096, 1);
    wait_burst(x, what);
    bw_hold_low[p] = 1;
    send(x, 0, 1024);
    wait_presented(p, what);
    for (int i = 0; i < 2000 && !mac_idle(p); i++)
      @(posedge core_clk);
    wait_cycles(rand_range(2, 20));
    #(core_period - 0.05);
    $display("%t: port %0d landing, free_pointer %0d read_pointer %0d", $realtime, p,
             window_free_pointer[p], window_read_pointer[p]);
    window_keep_free[p] = 1;
    if (late)
      #0.1;
    window_assert_core_reset();
    wait_cycles(rand_range(10, 60));
    for (int q = 0; q < PORTS; q++)
      mac_clear(q);
    bw_hold_low[p] = 0;
    release_core_reset();
    configure_ports();
    model.settle_optional();
    for (int q = 0; q < PORTS; q++)
      if (model.maybe_closed[q] > 0)
        settle_closed(q);
    window_check_open(p, what);
  endtask

  // ------------------------------------------------------------------
  // the run

  task automatic test_reset_window();
    string part;
    int rx_ports[4];
    bit rx_late[4];
    int core_ports[4];
    bit core_late[4];
    if (!$value$plusargs("window=%s", part))
      part = "all";
    if (!window_probes_found())
      return;
    configure_ports();

    // drop counters
    if (part == "all" || part == "counters") begin
      window_counter_round(1, 0);
      window_counter_round(2, 1);
    end

    // receive resets at frame ends, in traffic on every port
    rx_ports = '{0, 1, 2, 3};
    rx_late = '{1, 0, 1, 1};
    if (part == "all" || part == "rx") begin
      gap_max = 2;
      fork
        traffic(4'hF, 200000, 3, 6000, 0);
      join_none
      foreach (rx_ports[i]) begin
        wait_cycles(rand_range(100, 400));
        window_rx_round(rx_ports[i], rx_late[i]);
        if (window_dead)
          return;
      end
      traffic_stop = 1;
      wait_traffic();
      for (int p = 0; p < PORTS; p++)
        traffic_paused[p] = 1;
      for (int p = 0; p < PORTS; p++)
        abort_port(p, "end of the receive resets");
      for (int p = 0; p < PORTS; p++) begin
        traffic_paused[p] = 0;
        traffic_xch[p].delete();
      end
      finish_phase("receive resets at frame ends");
    end

    // core resets in landings
    core_ports = '{1, 3, 0, 2};
    core_late = '{0, 1, 0, 0};
    if (part == "all" || part == "core") begin
      foreach (core_ports[i]) begin
        window_core_round(core_ports[i], core_late[i]);
        if (window_dead)
          return;
      end
      finish_phase("core resets in landings");
    end
    $display("%t: reset window: %0d pointer registers put back, counter mixes %0d %0d %0d %0d",
             $realtime, window_kept[0] + window_kept[1] + window_kept[2] + window_kept[3],
             window_mixes[1][0], window_mixes[1][1], window_mixes[2][0], window_mixes[2][1]);
  endtask
