-- Release check and free list pipeline

const
  PAGES: 8;
  WORDS: 4;
  ENTRIES: 2;
  PORTS: 2;
  RELEASE_DEPTH: 2;

  -- Prefetching a word that the tail has not written yet hands out the
  -- stale page that the memory still holds there.
  PREFETCH_WRITTEN_ONLY: true;

  -- Without the lap bit, a tail one lap ahead on the head's word sends the
  -- pop to the combining register, whose entry belongs to the next lap.
  COMBINE_CHECKS_LAP: true;

  -- Without the park register, a release that hits an in-flight page puts
  -- that page on the list while a frame still writes into it.
  PARK_IN_FLIGHT: true;

type
  page_t: scalarset(PAGES);
  port_t: scalarset(PORTS);
  word_t: 0..WORDS - 1;
  entry_t: 0..ENTRIES - 1;
  lap_t: 0..1;
  count_t: 0..PAGES;

  pointer_t: record
    lap: lap_t;
    word: word_t;
    entry: entry_t;
  end;

  release_t: record
    port: port_t;
    page: page_t;
  end;

  park_t: record
    valid: boolean;
    page: page_t;
  end;

  prefetch_t: record
    valid: boolean;
    data: array [entry_t] of page_t;
  end;

  where_t: enum { G_LIST, G_PLACING, G_HELD, G_RELEASING };
  ghost_t: record
    where: where_t;
    port: port_t;
    early: boolean;
  end;

var
  memory: array [word_t] of array [entry_t] of page_t;
  combine: array [entry_t] of page_t;
  head: pointer_t;
  tail: pointer_t;
  free_count: count_t;
  prefetch: prefetch_t;
  queue_count: 0..RELEASE_DEPTH;
  queue: array [0..RELEASE_DEPTH - 1] of release_t;
  park: array [port_t] of park_t;
  ghost: array [page_t] of ghost_t;
  early_pending: boolean;

-- Pointers

function position(w: word_t; e: entry_t): 0..PAGES - 1;
begin
  return w * ENTRIES + e;
end;

-- A position holds a free page when it lies between head and tail.
function live(w: word_t; e: entry_t): boolean;
begin
  return (position(w, e) + PAGES - position(head.word, head.entry)) % PAGES < free_count;
end;

function in_combine(w: word_t; e: entry_t): boolean;
begin
  return w = tail.word & e < tail.entry;
end;

procedure advance(var pointer: pointer_t);
begin
  if pointer.entry < ENTRIES - 1 then
    pointer.entry := pointer.entry + 1;
  else
    pointer.entry := 0;
    if pointer.word < WORDS - 1 then
      pointer.word := pointer.word + 1;
    else
      pointer.word := 0;
      pointer.lap := 1 - pointer.lap;
    endif;
  endif;
end;

function head_on_tail_word(): boolean;
begin
  if COMBINE_CHECKS_LAP then
    return head.word = tail.word & head.lap = tail.lap;
  else
    return head.word = tail.word & tail.entry > 0;
  endif;
end;

function head_word_written(): boolean;
begin
  if PREFETCH_WRITTEN_ONLY then
    return !(head.word = tail.word & head.lap = tail.lap);
  else
    return free_count > 0;
  endif;
end;

function placing(p: port_t; pg: page_t): boolean;
begin
  return ghost[pg].where = G_PLACING & ghost[pg].port = p;
end;

-- Entries that hold no free page are left undefined, so that a pop that
-- reads one fails and old contents do not multiply the states.
procedure forget_stale();
begin
  for w: word_t do
    for e: entry_t do
      if !live(w, e) | in_combine(w, e) then
        undefine memory[w][e];
      endif;
    end;
  end;
  for e: entry_t do
    if e >= tail.entry | !live(tail.word, e) then
      undefine combine[e];
    endif;
  end;
  if prefetch.valid then
    for e: entry_t do
      if e < head.entry then
        undefine prefetch.data[e];
      endif;
    end;
  else
    undefine prefetch.data;
  endif;
end;

startstate "after free list reload"
var w: word_t;
var e: entry_t;
begin
  w := 0;
  e := 0;
  for pg: page_t do
    memory[w][e] := pg;
    ghost[pg].where := G_LIST;
    undefine ghost[pg].port;
    ghost[pg].early := false;
    if e = ENTRIES - 1 then
      e := 0;
      if w < WORDS - 1 then w := w + 1; endif;
    else
      e := e + 1;
    endif;
  end;
  undefine combine;
  head.lap := 0;
  head.word := 0;
  head.entry := 0;
  tail.lap := 1;
  tail.word := 0;
  tail.entry := 0;
  free_count := PAGES;
  prefetch.valid := false;
  undefine prefetch.data;
  queue_count := 0;
  undefine queue;
  for p: port_t do
    park[p].valid := false;
    undefine park[p].page;
  end;
  early_pending := false;
end;

-- Back end and partitions

ruleset pg: page_t do
  rule "placement ends"
    ghost[pg].where = G_PLACING
  ==>
  begin
    if ghost[pg].early then
      ghost[pg].where := G_RELEASING;
    else
      ghost[pg].where := G_HELD;
    endif;
  end;

  rule "back end releases"
    ghost[pg].where = G_HELD & queue_count < RELEASE_DEPTH
  ==>
  begin
    queue[queue_count].port := ghost[pg].port;
    queue[queue_count].page := pg;
    queue_count := queue_count + 1;
    ghost[pg].where := G_RELEASING;
  end;

  -- Only one early release is outstanding, so that no park register
  -- overflows and drops a page.
  rule "faulty back end releases early"
    ghost[pg].where = G_PLACING & !ghost[pg].early & !early_pending
    & queue_count < RELEASE_DEPTH
  ==>
  begin
    queue[queue_count].port := ghost[pg].port;
    queue[queue_count].page := pg;
    queue_count := queue_count + 1;
    ghost[pg].early := true;
    early_pending := true;
  end;
end;

-- Clock cycle

ruleset pop_wanted: boolean; grant_port: port_t; unpark_port: port_t do
  rule "clock"
    true
  ==>
  var push_valid: boolean;
  var push_page: page_t;
  var pop_valid: boolean;
  var pop_page: page_t;
  var read_valid: boolean;
  var read_data: array [entry_t] of page_t;
  var old_head: pointer_t;
  var old_tail: pointer_t;
  var old_count: count_t;
  var release: release_t;
  begin
    push_valid := false;
    undefine push_page;
    pop_valid := false;
    undefine pop_page;
    old_head := head;
    old_tail := tail;
    old_count := free_count;

    -- Check the release at the queue head against in-flight pages
    if queue_count > 0 then
      release := queue[0];
      if PARK_IN_FLIGHT & placing(release.port, release.page) then
        assert !park[release.port].valid "release dropped at a full park register";
        park[release.port].valid := true;
        park[release.port].page := release.page;
      else
        push_valid := true;
        push_page := release.page;
      endif;
      for i: 0..RELEASE_DEPTH - 1 do
        if i + 1 < queue_count then queue[i] := queue[i + 1]; endif;
      end;
      queue_count := queue_count - 1;
      undefine queue[queue_count];
    endif;

    -- Push a parked page once it has left the in-flight entries
    if !push_valid & park[unpark_port].valid then
      if !placing(unpark_port, park[unpark_port].page) then
        push_valid := true;
        push_page := park[unpark_port].page;
        park[unpark_port].valid := false;
        undefine park[unpark_port].page;
      endif;
    endif;

    -- Pop a page for a grant
    if pop_wanted & old_count > 0 then
      if head_on_tail_word() then
        pop_valid := true;
        if !isundefined(combine[old_head.entry]) then
          pop_page := combine[old_head.entry];
        endif;
      elsif prefetch.valid then
        pop_valid := true;
        if !isundefined(prefetch.data[old_head.entry]) then
          pop_page := prefetch.data[old_head.entry];
        endif;
      endif;
    endif;

    -- Read the next word for the prefetch register
    read_valid := !prefetch.valid & head_word_written();
    if read_valid then
      read_data := memory[old_head.word];
    else
      undefine read_data;
    endif;

    -- Hand the popped page to the grant
    if pop_valid then
      assert !isundefined(pop_page) "popped an entry that holds no free page";
      assert ghost[pop_page].where = G_LIST "popped a page that is not free";
      ghost[pop_page].where := G_PLACING;
      ghost[pop_page].port := grant_port;
      advance(head);
      free_count := free_count - 1;
      if head.entry = 0 then
        prefetch.valid := false;
        undefine prefetch.data;
        read_valid := false;
      endif;
    endif;

    -- Write the pushed page through the combining register
    if push_valid then
      assert ghost[push_page].where != G_LIST "page put on the free list twice";
      assert ghost[push_page].where = G_RELEASING "page put on the free list while a frame writes into it";
      if ghost[push_page].early then
        early_pending := false;
      endif;
      ghost[push_page].where := G_LIST;
      undefine ghost[push_page].port;
      ghost[push_page].early := false;
      combine[old_tail.entry] := push_page;
      if old_tail.entry = ENTRIES - 1 then
        memory[old_tail.word] := combine;
      endif;
      advance(tail);
      free_count := free_count + 1;
    endif;

    -- Capture the word that was read
    if read_valid then
      prefetch.valid := true;
      prefetch.data := read_data;
    endif;

    forget_stale();
  end;
end;

-- Properties

function pages_on_list(): count_t;
var n: count_t;
begin
  n := 0;
  for pg: page_t do
    if ghost[pg].where = G_LIST then n := n + 1; endif;
  end;
  return n;
end;

function listed(pg: page_t): boolean;
begin
  for w: word_t do
    for e: entry_t do
      if live(w, e) then
        if in_combine(w, e) then
          if combine[e] = pg then return true; endif;
        else
          if memory[w][e] = pg then return true; endif;
        endif;
      endif;
    end;
  end;
  return false;
end;

invariant "free count matches the pages on the list"
  free_count = pages_on_list();

invariant "free count matches the pointers"
  free_count = (position(tail.word, tail.entry) + 2 * PAGES - position(head.word, head.entry)
                + (tail.lap + 2 - head.lap) % 2 * PAGES) % (2 * PAGES);

-- Every free page sits at exactly one position, because the positions and
-- the free pages are equal in number.
invariant "each free page is on the list once"
  forall pg: page_t do ghost[pg].where = G_LIST -> listed(pg) endforall;

liveness "every page returns to the free list"
  forall pg: page_t do ghost[pg].where = G_LIST endforall;
