// Cedar-WBM testbench: stalled transfer-ready and buffer ports

  // The top takes at most one command every two cycles and a partition one every three to
  // seven, so a command waits behind at most the two held ahead of it, about 16 cycles. Allow
  // 64 cycles to take a command and 64 more to answer a write, whatever the MAC or the buffer
  // port of any exchange is doing.
  localparam int INTAKE_BOUND = 64;

  // ABORT_DONE waits for the XFER_RDY of its exchange, held this long on its last word
  localparam int XRDY_HOLD = 150;

  // command watch
  bit intake_watch;
  string intake_stall;
  wbm_command intake_current;
  longint intake_since;
  bit intake_told;
  wbm_command answer_told[PORTS];
  int intake_wait_max;
  int answer_wait_max;

  // XFER_RDY watch of one exchange
  wbm_exchange xrdy_watch;
  int xrdy_taken;
  longint xrdy_first_edge;
  longint xrdy_last_edge;
  longint xrdy_held_edge;
  longint xrdy_abort_edge;
  longint xrdy_done_edge;
  int xrdy_early_pages;
  int xrdy_early_rounds;

  // frames ended on each buffer port since the core reset
  int bw_frame_ends[PORTS];

  initial begin
    intake_watch = 0;
    intake_current = null;
    xrdy_watch = null;
    for (int p = 0; p < PORTS; p++) begin
      answer_told[p] = null;
      bw_frame_ends[p] = 0;
    end
  end

  always @(posedge core_clk)
    for (int p = 0; p < PORTS; p++)
      if (core_rst_n !== 1'b1 || !model.reset_applied)
        bw_frame_ends[p] = 0;
      else if (bw_valid[p] === 1'b1 && bw_ready[p] === 1'b1 && bw_last[p] === 1'b1)
        bw_frame_ends[p]++;

  // Sample at the falling edge, where every handshake that the next rising edge completes is
  // already set up, and model.cycle names the rising edge before it.
  always @(negedge core_clk) begin
    wbm_command head;
    longint age;
    if (intake_watch && core_rst_n === 1'b1) begin

      // time at the top
      if (cmd_current != intake_current) begin
        intake_current = cmd_current;
        intake_since = model.cycle;
        intake_told = 0;
      end
      if (intake_current != null) begin
        age = model.cycle + 1 - intake_since;
        if (age > intake_wait_max)
          intake_wait_max = int'(age);
        if (age > INTAKE_BOUND && !intake_told) begin
          model.fail($sformatf("command for port %0d (op %0d oxid %04h) not taken in %0d cycles while %s",
                               intake_current.port, intake_current.op, intake_current.oxid,
                               INTAKE_BOUND, intake_stall));
          intake_told = 1;
        end
      end

      // time to ACCEPT or REJECT
      for (int p = 0; p < PORTS; p++) begin
        if (model.cmds[p].size() == 0)
          continue;
        head = model.cmds[p][0];
        age = model.cycle - head.cycle;
        if (age > answer_wait_max)
          answer_wait_max = int'(age);
        if (age > INTAKE_BOUND && answer_told[p] != head) begin
          model.fail($sformatf("command for port %0d (op %0d oxid %04h len %0d) not answered in %0d cycles after it was taken, while %s",
                               p, head.op, head.oxid, head.len, INTAKE_BOUND, intake_stall));
          answer_told[p] = head;
        end
      end
    end
  end

  always @(negedge core_clk) begin
    int p;
    if (xrdy_watch != null && core_rst_n === 1'b1) begin
      p = xrdy_watch.port;

      // words of the XFER_RDY, taken at the next edge
      if (xrdy_valid[p] === 1'b1 && xrdy_first_edge < 0)
        xrdy_first_edge = model.cycle + 1;
      if (xrdy_valid[p] === 1'b1 && xrdy_last[p] === 1'b1 && xrdy_held_edge < 0)
        xrdy_held_edge = model.cycle + 1;
      if (xrdy_valid[p] === 1'b1 && xrdy_ready[p] === 1'b1 && xrdy_last_edge < 0) begin
        xrdy_taken++;

        // Hold ready low from the edge after the eighth word is taken.
        if (xrdy_taken == 8)
          xrdy_hold_low[p] = 1;
        if (xrdy_last[p] === 1'b1)
          xrdy_last_edge = model.cycle + 1;
      end

      // the abort and its reports, taken at the next edge
      if (cmd_valid && cmd_ready === 1'b1 && cmd_current != null && cmd_current.op == OP_ABORT
          && cmd_current.port == p && cmd_current.rxid == xrdy_watch.rxid)
        xrdy_abort_edge = model.cycle + 1;
      if (rsp_valid === 1'b1 && rsp_ready === 1'b1 && int'(rsp_port) == p
          && int'(rsp_rxid) == xrdy_watch.rxid && xrdy_done_edge < 0) begin
        if (int'(rsp_kind) == RSP_ABORT_PAGE && xrdy_last_edge < 0)
          xrdy_early_pages++;
        if (int'(rsp_kind) == RSP_ABORT_DONE) begin
          xrdy_done_edge = model.cycle + 1;
          if (xrdy_last_edge < 0 || xrdy_last_edge >= xrdy_done_edge) begin
            model.fail($sformatf("port %0d rxid %0d ABORT_DONE at edge %0d before the last XFER_RDY word is taken (word 0 at %0d, abort taken at %0d, last word presented at %0d, %0d ABORT_PAGE before it)",
                                 p, xrdy_watch.rxid, xrdy_done_edge, xrdy_first_edge,
                                 xrdy_abort_edge, xrdy_held_edge, xrdy_early_pages));
            xrdy_early_rounds++;
          end
        end
      end
    end
  end

  // ------------------------------------------------------------------
  // abort while the last XFER_RDY word waits for the MAC

  // Take the abort at edge first + offset, where first is the edge that presents word 0. For
  // offset 0 the abort must be sent before word 0 can be seen, so that edge is predicted from
  // the round before, as the lag from the write's intake to word 0.
  task automatic abort_xrdy_round(int p, int offset, inout longint lag, output int taken);
    wbm_exchange x;
    longint first;
    bit sent;
    x = new_write(p, 8192, 2);
    xrdy_watch = x;
    xrdy_taken = 0;
    xrdy_first_edge = -1;
    xrdy_last_edge = -1;
    xrdy_held_edge = -1;
    xrdy_abort_edge = -1;
    xrdy_done_edge = -1;
    xrdy_early_pages = 0;
    sent = 0;
    for (int i = 0; i < 3000; i++) begin
      @(negedge core_clk);

      // send the abort so that the top takes it two edges later
      first = xrdy_first_edge;
      if (first < 0 && lag >= 0 && x.rxid >= 0 && cmd_queue.size() == 0 && cmd_current == null)
        first = x.pending_cycle + lag;
      if (!sent && first >= 0 && x.rxid >= 0 && model.cycle >= first + offset - 2) begin
        abort(x);
        sent = 1;
      end

      // give the last word once the abort has had time to end
      if (xrdy_hold_low[p] && xrdy_held_edge >= 0 && xrdy_abort_edge >= 0
          && model.cycle >= xrdy_held_edge + XRDY_HOLD && model.cycle >= xrdy_abort_edge + XRDY_HOLD) begin
        if (xrdy_valid[p] !== 1'b1 || xrdy_last[p] !== 1'b1)
          model.fail($sformatf("port %0d: the last XFER_RDY word is not presented while ready is held low",
                               p));
        xrdy_hold_low[p] = 0;
      end
      if (x.state == X_ENDED && xrdy_last_edge >= 0)
        break;
    end
    xrdy_hold_low[p] = 0;
    if (x.state != X_ENDED || xrdy_last_edge < 0)
      model.fail($sformatf("port %0d: aborted write %s did not end (state %0d, last word taken %0d)",
                           p, x.name(), x.state, xrdy_last_edge >= 0));
    if (xrdy_first_edge >= 0)
      lag = xrdy_first_edge - x.pending_cycle;
    taken = (xrdy_abort_edge >= 0 && xrdy_first_edge >= 0) ? int'(xrdy_abort_edge - xrdy_first_edge)
                                                            : -1;
    $display("%t: abort at word 0 + %0d (aimed at + %0d): ABORT_DONE at + %0d, last word taken at + %0d",
             $realtime, taken, offset, xrdy_done_edge - xrdy_first_edge,
             xrdy_last_edge - xrdy_first_edge);
    xrdy_watch = null;
    wait_cycles(20);
  endtask

  task automatic test_abort_xrdy();
    int p;
    int taken;
    longint lag;
    bit covered[40];
    int rounds;
    p = 0;
    lag = -1;
    rounds = 0;
    xrdy_early_rounds = 0;
    foreach (covered[i])
      covered[i] = 0;
    xrdy_ready_percent[p] = 50;
    $display("%t: abort of a write on port %0d while its XFER_RDY is being sent", $realtime, p);

    // aim at each edge from word 0 to 39 edges after it, the first edges last
    for (int offset = 39; offset >= 0; offset--)
      for (int attempt = 0; attempt < 3 && !covered[offset]; attempt++) begin
        abort_xrdy_round(p, offset, lag, taken);
        rounds++;
        if (taken >= 0 && taken < 40)
          covered[taken] = 1;
      end
    foreach (covered[i])
      if (!covered[i])
        model.fail($sformatf("no abort was taken at word 0 + %0d", i));
    $display("%t: ABORT_DONE came before the last XFER_RDY word in %0d of %0d rounds", $realtime,
             xrdy_early_rounds, rounds);
    xrdy_ready_percent[p] = 100;
    finish_phase("abort during XFER_RDY");
  endtask

  // ------------------------------------------------------------------
  // command intake while one exchange waits for its MAC or buffer port

  function automatic void reject_write(int p);
    queue_command(OP_WRITE, p, 16'(rand32()), 24'(rand32()), 0, 2, 0, null);
  endfunction

  task automatic watch_intake(string stall);
    intake_stall = stall;
    intake_current = null;
    intake_wait_max = 0;
    answer_wait_max = 0;
    for (int p = 0; p < PORTS; p++)
      answer_told[p] = null;
    intake_watch = 1;
  endtask

  // End the watch, and tell what still waits
  function automatic bit intake_result(string what);
    int waiting[PORTS];
    int unanswered;
    intake_watch = 0;
    for (int p = 0; p < PORTS; p++)
      waiting[p] = 0;
    foreach (cmd_queue[i])
      waiting[cmd_queue[i].port]++;
    if (cmd_current != null)
      waiting[cmd_current.port]++;
    unanswered = 0;
    for (int p = 0; p < PORTS; p++)
      unanswered += model.cmds[p].size();
    $display("%t: %s: commands waited at most %0d cycles to be taken and %0d to be answered",
             $realtime, what, intake_wait_max, answer_wait_max);
    if (waiting.sum() == 0 && unanswered == 0)
      return 1;
    $display("%t: %s: unanswered after intake %0d, not taken for ports 0 to 3: %0d %0d %0d %0d",
             $realtime, what, unanswered, waiting[0], waiting[1], waiting[2], waiting[3]);
    return 0;
  endfunction

  task automatic land_writes(wbm_exchange group[$], string what);
    foreach (group[i]) begin
      wait_burst(group[i], what);
      send(group[i], 0, group[i].total);
    end
    foreach (group[i])
      wait_ended(group[i], what);
  endtask

  // Case A: the MAC holds the XFER_RDY of one write while more writes come for its port
  task automatic stall_xrdy_round(int p);
    wbm_exchange x;
    wbm_exchange queued[$];
    wbm_exchange others[$];
    string what;
    what = $sformatf("XFER_RDY stall on port %0d", p);
    $display("%t: %s, 14 more writes for it and writes for the other ports", $realtime, what);
    xrdy_hold_low[p] = 1;
    x = new_write(p, rand_range(1, 12288), 2);
    for (int i = 0; i < 3000 && xrdy_valid[p] !== 1'b1; i++)
      @(posedge core_clk);
    if (xrdy_valid[p] !== 1'b1)
      model.fail($sformatf("%s: no XFER_RDY presented", what));
    watch_intake($sformatf("mac%0d_xrdy_ready is held low", p));
    for (int i = 0; i < 14; i++) begin
      queued.push_back(new_write(p, rand_range(1, 12288), 2));
      wait_cycles(rand_range(1, 4));
    end
    for (int q = 0; q < PORTS; q++)
      if (q != p) begin
        reject_write(q);
        others.push_back(new_write(q, rand_range(1, 2048), 1));
      end
    wait_answered(what, 1000);

    // Land the other ports' writes while the MAC still holds its ready low. Release it first
    // where commands are stuck, so that the run can go on.
    if (!intake_result(what)) begin
      xrdy_hold_low[p] = 0;
      wait_answered(what);
    end else if (xrdy_valid[p] !== 1'b1 || x.burst != null) begin
      model.fail($sformatf("%s: the held XFER_RDY is no longer presented", what));
    end
    land_writes(others, what);

    // let the XFER_RDY frames go, then end every write of the port
    xrdy_hold_low[p] = 0;
    wait_burst(x, what);
    foreach (queued[i])
      wait_burst(queued[i], what);
    abort(x);
    foreach (queued[i])
      abort(queued[i]);
    wait_ended(x, what);
    foreach (queued[i])
      wait_ended(queued[i], what);
    finish_phase(what);
  endtask

  // Case B: the buffer port holds the landings of a write while its abort and more writes come
  task automatic stall_buffer_round(int p, bit second);
    wbm_exchange x;
    wbm_exchange own;
    wbm_exchange others[$];
    string what;
    string behind;
    what = $sformatf("buffer stall on port %0d", p);
    behind = second ? "a rejected and an accepted write" : "a rejected write";
    $display("%t: %s, its abort and %s behind it", $realtime, what, behind);
    x = new_write(p, 16384, 4);
    wait_burst(x, what);
    bw_hold_low[p] = 1;
    for (int i = 0; i < 3; i++)
      send(x, 2048 * i, 2048);
    wait_presented(p, what);
    wait_cycles(200);
    watch_intake($sformatf("bw%0d_ready is held low", p));
    abort(x);
    reject_write(p);
    own = null;
    if (second)
      own = new_write(p, rand_range(1, 8192), 2);
    for (int q = 0; q < PORTS; q++)
      if (q != p) begin
        reject_write(q);
        others.push_back(new_write(q, rand_range(1, 2048), 1));
      end
    wait_answered(what, 1000);

    // land the other ports' writes while the buffer port still holds its ready low
    if (!intake_result(what)) begin
      bw_hold_low[p] = 0;
      wait_answered(what);
    end else if (x.state == X_ENDED) begin
      model.fail($sformatf("%s: the abort ended while its frames had not landed", what));
    end
    land_writes(others, what);

    // let the landings go, then end the port's own write
    bw_hold_low[p] = 0;
    wait_ended(x, what);
    if (own != null) begin
      wait_burst(own, what);
      abort(own);
      wait_ended(own, what);
    end
    finish_phase(what);
  endtask

  // Place a frame of x and a frame of other behind the held buffer port, the frame of x in
  // landing context target. The write path fills its contexts in turn from context 0 at the
  // core reset, and every last beat taken moves it on. Land a leading frame of other first
  // where that order would put the first frame in the wrong context. A receive reset restarts
  // the order, and intake_stall has none.
  task automatic hold_two_frames(int p, wbm_exchange x, wbm_exchange other, int other_ro, int lead,
                                 int tail, int target, bit aborted_first, string what);
    int first_context;
    first_context = aborted_first ? target : 1 - target;
    if (lead > 0) begin
      send(other, other_ro, lead);
      for (int i = 0; i < 3000 && bw_frame_ends[p] % 2 != first_context; i++)
        @(posedge core_clk);
    end
    if (bw_frame_ends[p] % 2 != first_context)
      model.fail($sformatf("%s: the leading frame of the other write did not land", what));

    // place both frames behind the held buffer port
    bw_hold_low[p] = 1;
    if (aborted_first) begin
      send(x, 0, rand_range(1, 2048));
      send(other, other_ro + lead, tail);
    end else begin
      send(other, other_ro + lead, tail);
      send(x, 0, rand_range(1, 2048));
    end
    for (int i = 0; i < 3000 && !mac_idle(p); i++)
      @(posedge core_clk);
    wait_presented(p, what);
    wait_cycles(100);
    if (bw_frame_ends[p] % 2 != first_context)
      model.fail($sformatf("%s: a frame ended on bw%0d while its ready was held low", what, p));
  endtask

  // Case C: the buffer port holds one frame of each of two writes, and one write is aborted
  task automatic stall_context_round(int p, int target, bit aborted_first);
    wbm_exchange x;
    wbm_exchange other;
    wbm_exchange own;
    wbm_exchange others[$];
    int first_context;
    int lead;
    int tail;
    string placement;
    string what;
    if (aborted_first)
      placement = "ahead of";
    else
      placement = "behind";
    what = $sformatf("buffer stall on port %0d, aborted frame in context %0d %s the other", p,
                     target, placement);
    $display("%t: %s", $realtime, what);

    // open both writes
    first_context = aborted_first ? target : 1 - target;
    lead = (bw_frame_ends[p] % 2 != first_context) ? rand_range(1, 1024) : 0;
    tail = rand_range(1, 2048);
    x = new_write(p, 8192, 2);
    other = new_write(p, lead + tail, 1);
    wait_burst(x, what);
    wait_burst(other, what);
    hold_two_frames(p, x, other, 0, lead, tail, target, aborted_first, what);

    // abort, then commands for every port while both frames wait
    watch_intake($sformatf("bw%0d_ready is held low with an aborted frame in context %0d", p,
                           target));
    abort(x);
    reject_write(p);
    own = new_write(p, rand_range(1, 8192), 2);
    for (int q = 0; q < PORTS; q++)
      if (q != p) begin
        reject_write(q);
        others.push_back(new_write(q, rand_range(1, 2048), 1));
      end
    wait_answered(what, 1000);
    if (!intake_result(what)) begin
      bw_hold_low[p] = 0;
      wait_answered(what);
    end else if (x.state == X_ENDED) begin
      model.fail($sformatf("%s: the abort ended while its frame had not landed", what));
    end else if (bw_valid[p] !== 1'b1) begin
      model.fail($sformatf("%s: nothing is presented on bw%0d while its ready is held low", what,
                           p));
    end
    land_writes(others, what);

    // land both frames, then end the port's own write
    bw_hold_low[p] = 0;
    wait_ended(other, what);
    wait_ended(x, what);
    wait_burst(own, what);
    abort(own);
    wait_ended(own, what);
    finish_phase(what);
  endtask

  // Case C on one exchange index. The aborted write takes the lowest free index, so every index
  // below the one under test must be held by an open write. The other write gives the second
  // frame and stays open.
  task automatic stall_index_round(int p, int index, int target, bit aborted_first,
                                   inout wbm_exchange other, inout int other_ro);
    wbm_exchange x;
    wbm_exchange own;
    int lead;
    int tail;
    string placement;
    string what;
    placement = aborted_first ? "ahead of" : "behind";

    // open the write to abort, and the other one where no lower index holds it
    x = new_write(p, 8192, 2);
    if (other == null) begin
      wait_answered("index sweep");
      other = new_write(p, 8192, 2);
      other_ro = 0;
      wait_burst(other, "index sweep");
    end
    wait_burst(x, "index sweep");
    what = $sformatf("buffer stall on port %0d, aborted rxid %0d in context %0d %s rxid %0d", p,
                     x.rxid, target, placement, other.rxid);
    $display("%t: %s", $realtime, what);
    if (x.rxid != index)
      model.fail($sformatf("%s: the write took rxid %0d, expected %0d", what, x.rxid, index));

    // place both frames
    lead = (bw_frame_ends[p] % 2 != (aborted_first ? target : 1 - target)) ? rand_range(1, 512) : 0;
    tail = rand_range(1, 1024);
    hold_two_frames(p, x, other, other_ro, lead, tail, target, aborted_first, what);
    other_ro += lead + tail;

    // abort, then commands for every port while both frames wait
    watch_intake($sformatf("bw%0d_ready is held low with aborted rxid %0d in context %0d", p,
                           index, target));
    abort(x);
    reject_write(p);
    own = new_write(p, rand_range(1, 8192), 2);
    for (int q = 0; q < PORTS; q++)
      if (q != p)
        reject_write(q);
    wait_answered(what, 1000);
    if (!intake_result(what)) begin
      bw_hold_low[p] = 0;
      wait_answered(what);
    end else if (x.state == X_ENDED) begin
      model.fail($sformatf("%s: the abort ended while its frame had not landed", what));
    end else if (bw_valid[p] !== 1'b1) begin
      model.fail($sformatf("%s: nothing is presented on bw%0d while its ready is held low", what,
                           p));
    end

    // land both frames, then end the aborted write and the port's own write
    bw_hold_low[p] = 0;
    wait_ended(x, what);
    if (own.state != X_ENDED) begin
      wait_burst(own, what);
      abort(own);
      wait_ended(own, what);
    end
    wait_landed();
  endtask

  // Abort a write with a frame in each landing context on every exchange index of the port.
  // Run from the top index down, so that the write to abort takes the lowest free index.
  task automatic stall_index_sweep(int p);
    wbm_exchange holders[$];
    wbm_exchange other;
    int other_ro;
    string what;
    what = $sformatf("index sweep on port %0d", p);
    $display("%t: %s, rxid %0d down to 0", $realtime, what, EXCHANGES - 1);

    // hold every index but the top one
    for (int i = 0; i < EXCHANGES - 1; i++)
      holders.push_back(new_write(p, 8192, 2));
    foreach (holders[i]) begin
      wait_burst(holders[i], what);
      if (holders[i].rxid != i)
        model.fail($sformatf("%s: holder %0d took rxid %0d", what, i, holders[i].rxid));
    end

    // abort on each index, then free the index below it
    for (int index = EXCHANGES - 1; index >= 0; index--) begin
      other = (index > 0) ? holders[index - 1] : null;
      other_ro = 0;
      stall_index_round(p, index, 1, index % 2, other, other_ro);
      stall_index_round(p, index, 0, !(index % 2), other, other_ro);
      abort(other);
      wait_ended(other, what);
    end
    finish_phase(what);
  endtask

  task automatic test_intake_stall();
    for (int p = PORTS - 1; p >= 0; p--)
      stall_xrdy_round(p);
    for (int p = PORTS - 1; p >= 0; p--)
      stall_buffer_round(p, p % 2);
    for (int p = PORTS - 1; p >= 1; p--) begin
      stall_context_round(p, 1, p % 2);
      stall_context_round(p, 0, !(p % 2));
    end
    stall_index_sweep(0);
  endtask

  initial begin
    wait_test("abort_xrdy");
    test_abort_xrdy();
    end_test();
  end

  initial begin
    wait_test("intake_stall");
    test_intake_stall();
    end_test();
  end
