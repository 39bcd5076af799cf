-- Page ownership protocol

const
  PORTS: 2;
  EXCHANGES: 2;
  PAGES: 3;
  SLOTS: 2;
  BURST_PAGES: 2;
  PAGE_LIMIT: 2;
  REPORT_DEPTH: 1;
  OPEN_EXCHANGES: 2;
  COMMAND_DEPTH: 1;

  -- Publishing a frame's pages at its first write, and letting an aborted
  -- exchange report its pages before its accepted frames have landed, lets
  -- a translated frame write into a page that was freed and granted again.
  PUBLISH_AT_ACCEPT: true;
  ABORT_WAITS_FOR_LANDING: true;

  -- An abort that is matched on RX_ID alone can end a newer exchange that
  -- took the same index while the old one's DONE was still on its way.
  ABORT_MATCHES_EXCHANGE: true;

  -- A back end that releases pages from before a core reset puts them on
  -- the reloaded free list a second time.
  BACKEND_DROPS_ON_RESET: true;

type
  port_t: scalarset(PORTS);
  rxid_t: scalarset(EXCHANGES);
  page_t: scalarset(PAGES);
  -- S_ID and OX_ID of a command
  tag_t: 0..1;
  sent_t: 0..3;
  pages_t: 0..BURST_PAGES;
  slot_count_t: 0..SLOTS;
  slot_t: 0..SLOTS - 1;
  held_t: 0..PAGE_LIMIT;
  report_count_t: 0..REPORT_DEPTH;
  report_t: 0..REPORT_DEPTH - 1;

  owner_kind_t: enum { FREE, MAPPED, REPORTED, BACKEND };
  owner_t: record
    kind: owner_kind_t;
    port: port_t;
    rxid: rxid_t;
    tag: tag_t;
  end;

  exchange_state_t: enum { X_IDLE, X_REQUEST, X_BURST, X_REPORT };
  exchange_t: record
    state: exchange_state_t;
    aborting: boolean;
    tag: tag_t;
    remain: pages_t;
    request: 1..BURST_PAGES;
    granted: pages_t;
    map: array [0..BURST_PAGES - 1] of page_t;
    reported: pages_t;
    initiator_live: boolean;
    crossing: boolean;
    sent: sent_t;
  end;

  frame_phase_t: enum { F_ARRIVED, F_ACCEPTED, F_WRITING };
  frame_t: record
    phase: frame_phase_t;
    rxid: rxid_t;
    tag: tag_t;
    page_slot: 0..BURST_PAGES - 1;
    crosses: boolean;
    page: array [0..1] of page_t;
  end;

  slots_t: record
    count: slot_count_t;
    frame: array [slot_t] of frame_t;
  end;

  report_kind_t: enum { R_ACCEPT, R_PAGE, R_DONE, R_ABORT_PAGE, R_ABORT_DONE };
  report_message_t: record
    kind: report_kind_t;
    rxid: rxid_t;
    tag: tag_t;
    page: page_t;
  end;
  report_queue_t: record
    count: report_count_t;
    entry: array [report_t] of report_message_t;
  end;

  command_kind_t: enum { C_WRITE, C_ABORT };
  command_t: record
    kind: command_kind_t;
    port: port_t;
    length: 1..BURST_PAGES;
    rxid: rxid_t;
    tag: tag_t;
  end;

  command_queue_t: record
    count: 0..COMMAND_DEPTH;
    entry: array [0..COMMAND_DEPTH - 1] of command_t;
  end;

  view_state_t: enum { V_NONE, V_ACTIVE, V_ABORTING };
  view_t: record
    state: view_state_t;
    tag: tag_t;
  end;

  stale_t: record
    valid: boolean;
    port: port_t;
  end;

var
  owner: array [page_t] of owner_t;
  exchange: array [port_t] of array [rxid_t] of exchange_t;
  slots: array [port_t] of slots_t;
  reports: array [port_t] of report_queue_t;
  commands: command_queue_t;
  view: array [port_t] of array [rxid_t] of view_t;
  held: array [port_t] of held_t;
  granting: boolean;
  grant_port: port_t;
  grant_rxid: rxid_t;
  reset_taken: boolean;
  stale: array [page_t] of stale_t;

-- Frames, pages and tags

function last_page(f: frame_t): page_t;
begin
  if f.crosses then return f.page[1]; else return f.page[0]; endif;
end;

-- Frames of a burst, in the initiator's order. A two-page burst is sent
-- either page by page or as three frames, the middle one crossing.
function frames_in_burst(e: exchange_t): sent_t;
begin
  if e.granted = 1 then return 1; endif;
  if e.crossing then return 3; else return 2; endif;
end;

function published(f: frame_t): boolean;
begin
  if PUBLISH_AT_ACCEPT then
    return f.phase != F_ARRIVED;
  else
    return f.phase = F_WRITING;
  endif;
end;

function in_flight(p: port_t; pg: page_t): boolean;
begin
  for i: slot_t do
    if i < slots[p].count then
      if published(slots[p].frame[i]) then
        if slots[p].frame[i].page[0] = pg then return true; endif;
        if slots[p].frame[i].crosses & slots[p].frame[i].page[1] = pg then return true; endif;
      endif;
    endif;
  end;
  return false;
end;

function frames_of(p: port_t; x: rxid_t): boolean;
begin
  for i: slot_t do
    if i < slots[p].count then
      if slots[p].frame[i].rxid = x then return true; endif;
    endif;
  end;
  return false;
end;

-- Frames that hold up an aborted exchange's reports
function abort_waits(p: port_t; x: rxid_t): boolean;
begin
  for i: slot_t do
    if i < slots[p].count then
      if slots[p].frame[i].rxid = x then
        if slots[p].frame[i].phase = F_ARRIVED then return true; endif;
        if ABORT_WAITS_FOR_LANDING then return true; endif;
      endif;
    endif;
  end;
  return false;
end;

function owned_by(pg: page_t; p: port_t; x: rxid_t; g: tag_t): boolean;
begin
  return owner[pg].kind = MAPPED & owner[pg].port = p & owner[pg].rxid = x & owner[pg].tag = g;
end;

function open_exchanges(): 0..PORTS * EXCHANGES;
var n: 0..PORTS * EXCHANGES;
begin
  n := 0;
  for p: port_t do
    for x: rxid_t do
      if exchange[p][x].state != X_IDLE then n := n + 1; endif;
    end;
  end;
  return n;
end;

function pages_held(p: port_t): 0..PAGES;
var n: 0..PAGES;
begin
  n := 0;
  for pg: page_t do
    if owner[pg].kind != FREE then
      if owner[pg].port = p then n := n + 1; endif;
    endif;
  end;
  return n;
end;

procedure check_write(p: port_t; f: frame_t; pg: page_t);
begin
  assert owned_by(pg, p, f.rxid, f.tag) "write into a page that its exchange does not own";
end;

-- Give a new command the tag that no message of an earlier command at the
-- same index still carries, so that idle indices need no tag.
function fresh_tag(p: port_t; x: rxid_t): tag_t;
begin
  for i: slot_t do
    if i < slots[p].count then
      if slots[p].frame[i].rxid = x & slots[p].frame[i].tag = 0 then return 1; endif;
    endif;
  end;
  for i: report_t do
    if i < reports[p].count then
      if reports[p].entry[i].rxid = x & reports[p].entry[i].tag = 0 then return 1; endif;
    endif;
  end;
  if view[p][x].state != V_NONE & view[p][x].tag = 0 then return 1; endif;
  for i: 0..COMMAND_DEPTH - 1 do
    if i < commands.count then
      if commands.entry[i].kind = C_ABORT & commands.entry[i].port = p
         & commands.entry[i].rxid = x & commands.entry[i].tag = 0 then return 1; endif;
    endif;
  end;
  return 0;
end;

procedure clear_exchange(var e: exchange_t);
begin
  e.state := X_IDLE;
  undefine e.tag;
  e.aborting := false;
  undefine e.remain;
  undefine e.request;
  undefine e.granted;
  undefine e.map;
  undefine e.reported;
  e.initiator_live := false;
  undefine e.crossing;
  undefine e.sent;
end;

procedure push_report(p: port_t; k: report_kind_t; x: rxid_t; g: tag_t);
begin
  alias q: reports[p] do
    assert q.count < REPORT_DEPTH "report queue overflow";
    q.entry[q.count].kind := k;
    q.entry[q.count].rxid := x;
    q.entry[q.count].tag := g;
    undefine q.entry[q.count].page;
    q.count := q.count + 1;
  end;
end;

procedure remove_frame(p: port_t; i: slot_t);
begin
  alias s: slots[p] do
    for j: slot_t do
      if j >= i & j + 1 < s.count then
        s.frame[j] := s.frame[j + 1];
      endif;
    end;
    s.count := s.count - 1;
    undefine s.frame[s.count];
  end;
end;

procedure pop_command();
begin
  for i: 0..COMMAND_DEPTH - 1 do
    if i + 1 < commands.count then
      commands.entry[i] := commands.entry[i + 1];
    endif;
  end;
  commands.count := commands.count - 1;
  undefine commands.entry[commands.count];
end;

procedure clear_all();
begin
  for pg: page_t do
    owner[pg].kind := FREE;
    undefine owner[pg].port;
    undefine owner[pg].rxid;
    undefine owner[pg].tag;
  end;
  for p: port_t do
    for x: rxid_t do
      clear_exchange(exchange[p][x]);
      view[p][x].state := V_NONE;
      undefine view[p][x].tag;
    end;
    slots[p].count := 0;
    undefine slots[p].frame;
    reports[p].count := 0;
    undefine reports[p].entry;
    held[p] := 0;
  end;
  commands.count := 0;
  undefine commands.entry;
  granting := false;
  undefine grant_port;
  undefine grant_rxid;
end;

startstate "reset"
begin
  clear_all();
  for pg: page_t do
    stale[pg].valid := false;
    undefine stale[pg].port;
  end;
  reset_taken := false;
end;

-- Command processor

ruleset p: port_t; length: 1..BURST_PAGES do
  rule "send write command"
    commands.count < COMMAND_DEPTH & open_exchanges() < OPEN_EXCHANGES
  ==>
  begin
    alias c: commands.entry[commands.count] do
      c.kind := C_WRITE;
      c.port := p;
      c.length := length;
    end;
    commands.count := commands.count + 1;
  end;
end;

ruleset p: port_t; x: rxid_t do
  rule "send abort"
    commands.count < COMMAND_DEPTH & view[p][x].state = V_ACTIVE
  ==>
  begin
    alias c: commands.entry[commands.count] do
      c.kind := C_ABORT;
      c.port := p;
      c.rxid := x;
      c.tag := view[p][x].tag;
    end;
    commands.count := commands.count + 1;
    view[p][x].state := V_ABORTING;
  end;
end;

-- Command intake

ruleset p: port_t; x: rxid_t do
  rule "take write command"
    commands.count > 0 & commands.entry[0].kind = C_WRITE & commands.entry[0].port = p
    & exchange[p][x].state = X_IDLE & reports[p].count < REPORT_DEPTH
  ==>
  begin
    alias e: exchange[p][x] do
      e.tag := fresh_tag(p, x);
      e.state := X_REQUEST;
      e.remain := commands.entry[0].length;
      e.request := e.remain;
      e.granted := 0;
      push_report(p, R_ACCEPT, x, e.tag);
    end;
    pop_command();
  end;
end;

-- A write that finds no free index gets REJECT, which carries no page.
ruleset p: port_t do
  rule "reject write command"
    commands.count > 0 & commands.entry[0].kind = C_WRITE & commands.entry[0].port = p
    & forall x: rxid_t do exchange[p][x].state != X_IDLE endforall
  ==>
  begin
    pop_command();
  end;
end;

ruleset p: port_t do
  rule "take abort"
    commands.count > 0 & commands.entry[0].kind = C_ABORT & commands.entry[0].port = p
  ==>
  var x: rxid_t;
  var matches: boolean;
  begin
    x := commands.entry[0].rxid;
    alias e: exchange[p][x] do
      matches := e.state != X_IDLE & !e.aborting;
      if ABORT_MATCHES_EXCHANGE then
        matches := matches & e.tag = commands.entry[0].tag;
      endif;
      if matches then
        assert e.tag = commands.entry[0].tag "abort ended an exchange that it did not name";
        e.aborting := true;
        e.initiator_live := false;
        undefine e.sent;
      endif;
    end;
    pop_command();
  end;
end;

-- Page grants

-- A grant may end after any page, which covers every smaller quota, an
-- empty free list and a port at its page limit.
ruleset p: port_t; x: rxid_t; pg: page_t; last: boolean do
  rule "grant page"
    exchange[p][x].state = X_REQUEST & owner[pg].kind = FREE & held[p] < PAGE_LIMIT
    & (!granting | (grant_port = p & grant_rxid = x))
    & exchange[p][x].granted < exchange[p][x].request
    & (last | exchange[p][x].granted + 1 < exchange[p][x].request)
  ==>
  begin
    alias e: exchange[p][x] do
      owner[pg].kind := MAPPED;
      owner[pg].port := p;
      owner[pg].rxid := x;
      owner[pg].tag := e.tag;
      e.map[e.granted] := pg;
      e.granted := e.granted + 1;
      held[p] := held[p] + 1;
      if last then
        granting := false;
        undefine grant_port;
        undefine grant_rxid;
        e.remain := e.remain - e.granted;
        if e.aborting then
          e.state := X_REPORT;
          e.reported := 0;
        else
          e.state := X_BURST;
          e.initiator_live := true;
          e.sent := 0;
        endif;
      else
        granting := true;
        grant_port := p;
        grant_rxid := x;
      endif;
    end;
  end;
end;

-- Initiator frames

ruleset p: port_t; x: rxid_t; crossing: boolean do
  rule "frame arrives"
    exchange[p][x].initiator_live & slots[p].count < SLOTS
    & (exchange[p][x].sent = 0 & exchange[p][x].granted = 2 | !crossing)
  ==>
  begin
    alias e: exchange[p][x]; f: slots[p].frame[slots[p].count] do
      if e.sent = 0 & e.granted = 2 then
        e.crossing := crossing;
      endif;
      f.phase := F_ARRIVED;
      f.rxid := x;
      f.tag := e.tag;
      f.page_slot := 0;
      f.crosses := false;
      if e.granted = 2 then
        if e.crossing then
          f.crosses := e.sent = 1;
          if e.sent = 2 then f.page_slot := 1; endif;
        else
          f.page_slot := e.sent;
        endif;
      endif;
      undefine f.page;
      e.sent := e.sent + 1;
      if e.sent = frames_in_burst(e) then
        e.initiator_live := false;
        undefine e.crossing;
        undefine e.sent;
      endif;
    end;
    slots[p].count := slots[p].count + 1;
  end;
end;

-- Translation

ruleset p: port_t; i: slot_t do
  rule "translate frame"
    i < slots[p].count & slots[p].frame[i].phase = F_ARRIVED
    & (i = 0 | slots[p].frame[i - 1].phase != F_ARRIVED)
  ==>
  begin
    alias f: slots[p].frame[i] do
    alias e: exchange[p][f.rxid] do
      if e.state != X_IDLE & !e.aborting & e.tag = f.tag then
        assert e.state = X_BURST "frame for an exchange that has no burst";
        f.phase := F_ACCEPTED;
        f.page[0] := e.map[f.page_slot];
        if f.crosses then
          f.page[1] := e.map[f.page_slot + 1];
        endif;
      else
        remove_frame(p, i);
      endif;
    end;
    end;
  end;
end;

-- Buffer writes

ruleset p: port_t do
  rule "first write"
    slots[p].count > 0 & slots[p].frame[0].phase = F_ACCEPTED
  ==>
  begin
    check_write(p, slots[p].frame[0], slots[p].frame[0].page[0]);
    slots[p].frame[0].phase := F_WRITING;
  end;

  rule "last write accepted"
    slots[p].count > 0 & slots[p].frame[0].phase = F_WRITING
  ==>
  begin
    check_write(p, slots[p].frame[0], last_page(slots[p].frame[0]));
    remove_frame(p, 0);
  end;
end;

-- Reports

ruleset p: port_t; x: rxid_t do
  rule "burst landed"
    exchange[p][x].state = X_BURST & !exchange[p][x].aborting
    & !exchange[p][x].initiator_live & !frames_of(p, x)
  ==>
  begin
    exchange[p][x].state := X_REPORT;
    exchange[p][x].reported := 0;
  end;

  rule "aborted burst drained"
    exchange[p][x].state = X_BURST & exchange[p][x].aborting & !abort_waits(p, x)
  ==>
  begin
    exchange[p][x].state := X_REPORT;
    exchange[p][x].reported := 0;
  end;

  rule "report page"
    exchange[p][x].state = X_REPORT & reports[p].count < REPORT_DEPTH
    & exchange[p][x].reported < exchange[p][x].granted
    & !in_flight(p, exchange[p][x].map[exchange[p][x].reported])
    & !(exchange[p][x].aborting & abort_waits(p, x))
  ==>
  var pg: page_t;
  begin
    alias e: exchange[p][x] do
      pg := e.map[e.reported];
      assert owned_by(pg, p, x, e.tag) "report of a page that the exchange does not own";
      owner[pg].kind := REPORTED;
      undefine owner[pg].rxid;
      undefine owner[pg].tag;
      if e.aborting then
        push_report(p, R_ABORT_PAGE, x, e.tag);
      else
        push_report(p, R_PAGE, x, e.tag);
      endif;
      reports[p].entry[reports[p].count - 1].page := pg;
      e.reported := e.reported + 1;
    end;
  end;

  rule "burst reported"
    exchange[p][x].state = X_REPORT & reports[p].count < REPORT_DEPTH
    & exchange[p][x].reported = exchange[p][x].granted
    & !(exchange[p][x].aborting & abort_waits(p, x))
  ==>
  var g: tag_t;
  var remain: pages_t;
  begin
    alias e: exchange[p][x] do
      g := e.tag;
      if e.aborting then
        push_report(p, R_ABORT_DONE, x, g);
        clear_exchange(e);
      elsif e.remain = 0 then
        push_report(p, R_DONE, x, g);
        clear_exchange(e);
      else
        remain := e.remain;
        clear_exchange(e);
        e.state := X_REQUEST;
        e.remain := remain;
        e.request := remain;
        e.granted := 0;
        e.tag := g;
      endif;
    end;
  end;
end;

-- Report delivery

ruleset p: port_t do
  rule "deliver report"
    reports[p].count > 0
  ==>
  var m: report_message_t;
  begin
    m := reports[p].entry[0];
    switch m.kind
    case R_ACCEPT:
      assert view[p][m.rxid].state = V_NONE "ACCEPT for an index that is in use";
      view[p][m.rxid].state := V_ACTIVE;
      view[p][m.rxid].tag := m.tag;
    case R_PAGE:
      assert view[p][m.rxid].state != V_NONE & view[p][m.rxid].tag = m.tag "PAGE for an unknown exchange";
      assert owner[m.page].kind = REPORTED & owner[m.page].port = p "PAGE for a page that was not reported";
      owner[m.page].kind := BACKEND;
    case R_ABORT_PAGE:
      assert view[p][m.rxid].state = V_ABORTING & view[p][m.rxid].tag = m.tag "ABORT_PAGE for an exchange that was not aborted";
      assert owner[m.page].kind = REPORTED & owner[m.page].port = p "ABORT_PAGE for a page that was not reported";
      owner[m.page].kind := BACKEND;
    case R_DONE:
      assert view[p][m.rxid].state != V_NONE & view[p][m.rxid].tag = m.tag "DONE for an unknown exchange";
      view[p][m.rxid].state := V_NONE;
      undefine view[p][m.rxid].tag;
    case R_ABORT_DONE:
      assert view[p][m.rxid].state = V_ABORTING & view[p][m.rxid].tag = m.tag "ABORT_DONE for an exchange that was not aborted";
      view[p][m.rxid].state := V_NONE;
      undefine view[p][m.rxid].tag;
    endswitch;
    for i: report_t do
      if i + 1 < reports[p].count then
        reports[p].entry[i] := reports[p].entry[i + 1];
      endif;
    end;
    reports[p].count := reports[p].count - 1;
    undefine reports[p].entry[reports[p].count];
  end;
end;

-- Releases

ruleset p: port_t; pg: page_t do
  rule "release page"
    owner[pg].kind = BACKEND & owner[pg].port = p
  ==>
  begin
    assert !in_flight(p, pg) "release of a page that is still being placed";
    assert held[p] > 0 "release below a held count of zero";
    held[p] := held[p] - 1;
    owner[pg].kind := FREE;
    undefine owner[pg].port;
  end;
end;

ruleset pg: page_t do
  rule "release page from before reset"
    stale[pg].valid
  ==>
  var p: port_t;
  begin
    p := stale[pg].port;
    if held[p] > 0 then
      assert owner[pg].kind != FREE "page put on the free list twice";
      assert false "release of a page that is in use";
    endif;
    stale[pg].valid := false;
    undefine stale[pg].port;
  end;
end;

-- Core reset

-- Reset is taken once, so that after it the liveness check cannot be met
-- by resetting again.
rule "core reset"
  !reset_taken
==>
begin
  if !BACKEND_DROPS_ON_RESET then
    for pg: page_t do
      if owner[pg].kind = BACKEND then
        stale[pg].valid := true;
        stale[pg].port := owner[pg].port;
      endif;
    end;
  endif;
  clear_all();
  reset_taken := true;
end;

-- Properties

invariant "held count matches the pages a port holds"
  forall p: port_t do
    held[p] = pages_held(p)
  endforall;

invariant "a page is mapped by at most one exchange"
  forall p: port_t do forall x: rxid_t do
    (exchange[p][x].state = X_BURST | exchange[p][x].state = X_REPORT) ->
      forall i: 0..BURST_PAGES - 1 do
        (i < exchange[p][x].granted
         & !(exchange[p][x].state = X_REPORT & i < exchange[p][x].reported)) ->
          owned_by(exchange[p][x].map[i], p, x, exchange[p][x].tag)
      endforall
  endforall endforall;

invariant "no frame of an earlier command waits behind a reissued index"
  forall p: port_t do forall i: slot_t do
    (i < slots[p].count & slots[p].frame[i].phase = F_ARRIVED) ->
      exchange[p][slots[p].frame[i].rxid].state = X_IDLE
      | exchange[p][slots[p].frame[i].rxid].tag = slots[p].frame[i].tag
  endforall endforall;

liveness "every page returns to the free list"
  forall pg: page_t do owner[pg].kind = FREE endforall
  & forall p: port_t do forall x: rxid_t do exchange[p][x].state = X_IDLE endforall endforall
  & forall p: port_t do slots[p].count = 0 & reports[p].count = 0 endforall
  & commands.count = 0;
