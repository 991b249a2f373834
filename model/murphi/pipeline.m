-- Applier and walker pipeline, cycle by cycle

const
  HANDLES: 4;
  LEVELS: 2;
  BANKS: 2;
  EVENTS: 5;
  BUFFER_DEPTH: 3;
  ADD_QUANTITY: 2;
  PROGRESS_LIMIT: 8;

  -- Each switch below selects one rule of the design.  The value given is the
  -- one the design uses, and the other value reproduces a counterexample.
  FORWARD_ISSUING: true;
  WALKER_FORWARD: true;
  CURSOR_FIXUP: true;
  BANK_STALL: true;

  -- Cycles from the walker's read of an empty level to the end of the cycle in
  -- which its clear lands in the level map.  The mark of an add lands at the
  -- end of the cycle after its writes issue.  The design has 1; 3 reproduces
  -- the counterexample.
  CLEAR_DELAY: 1;

type
  handle_t: 0..HANDLES-1;
  pointer_t: 0..HANDLES;
  level_t: 0..LEVELS-1;
  bank_t: 0..BANKS-1;
  stamp_t: 0..EVENTS;
  count_t: 0..HANDLES;
  quantity_t: 0..ADD_QUANTITY;
  position_t: 0..HANDLES-1;
  slot_t: 0..BUFFER_DEPTH-1;
  fill_t: 0..BUFFER_DEPTH;
  access_t: 0..6;
  wait_t: 0..PROGRESS_LIMIT;

  node_t: record
    valid: boolean;
    quantity: quantity_t;
    level: level_t;
    prev: pointer_t;
    next: pointer_t;
  end;

  entry_t: record
    count: count_t;
    head: pointer_t;
    tail: pointer_t;
  end;

  node_write_t: record
    handle: handle_t;
    value: node_t;
  end;

  level_write_t: record
    level: level_t;
    value: entry_t;
  end;

  node_buffer_t: record
    fill: fill_t;
    slot: array[slot_t] of node_write_t;
  end;

  level_buffer_t: record
    fill: fill_t;
    slot: array[slot_t] of level_write_t;
  end;

  kind_t: enum { ADD, REDUCE, DELETE };

  event_t: record
    kind: kind_t;
    handle: handle_t;
    level: level_t;
    stamp: stamp_t;
  end;

  phase_t: enum { A_READY, A_R2, A_W };

  queue_t: record
    length: count_t;
    slot: array[position_t] of handle_t;
  end;

  walker_state_t: enum { W_HEADER, W_ORDERS, W_END, W_DONE };

  delta_t: record
    kind: kind_t;
    handle: handle_t;
    quantity: quantity_t;
    stamp: stamp_t;
  end;

  log_index_t: 0..EVENTS-1;
  log_count_t: 0..EVENTS;

  stage_t: 1..CLEAR_DELAY;

  map_change_t: record
    valid: boolean;
    level: level_t;
  end;

var
  -- macros and posted-write buffers
  node_memory: array[handle_t] of node_t;
  level_memory: array[level_t] of entry_t;
  node_buffer: array[bank_t] of node_buffer_t;
  level_buffer: level_buffer_t;

  -- applier
  phase: phase_t;
  issued: stamp_t;
  applied: stamp_t;
  event: event_t;
  entry_read: entry_t;
  own_read: node_t;
  prev_read: node_t;
  next_read: node_t;
  second_pending: boolean;
  accepted: boolean;
  bank_accesses: array[bank_t] of access_t;
  stall: access_t;

  -- writes formed in W, issued in the next cycle
  issuing: boolean;
  issue_event: event_t;
  issue_accepted: boolean;
  issue_unlinks: boolean;
  issue_own: node_t;
  issue_node: array[handle_t] of boolean;
  issue_node_value: array[handle_t] of node_t;
  issue_level: array[level_t] of boolean;
  issue_level_value: array[level_t] of entry_t;

  -- reference book
  book: array[level_t] of queue_t;
  book_quantity: array[handle_t] of quantity_t;
  book_level: array[handle_t] of level_t;

  -- walker and its image of the current level
  walker_state: walker_state_t;
  walker_level: level_t;
  cursor: pointer_t;
  header_asof: stamp_t;
  end_asof: stamp_t;
  image: queue_t;
  image_quantity: array[handle_t] of quantity_t;
  image_asof: array[handle_t] of stamp_t;
  image_held: array[handle_t] of boolean;
  deltas: array[log_index_t] of delta_t;
  delta_count: log_count_t;

  -- level map of the levels that may hold orders, the mark of the add that
  -- issued in the last cycle, and the clears on their way, stage 1 landing next
  level_map: array[level_t] of boolean;
  map_mark: map_change_t;
  map_clear: array[stage_t] of map_change_t;

  -- progress
  idle_cycles: wait_t;

-- Reference words

function position_of(q: queue_t; h: handle_t): count_t;
begin
  for p: position_t do
    if p < q.length then
      if q.slot[p] = h then
        return p;
      end;
    end;
  end;
  return q.length;
end;

procedure append(var q: queue_t; h: handle_t);
begin
  assert q.length < HANDLES "queue overflow";
  q.slot[q.length] := h;
  q.length := q.length + 1;
end;

procedure remove(var q: queue_t; h: handle_t);
var p: count_t;
begin
  p := position_of(q, h);
  assert p < q.length "handle not in queue";
  while p + 1 < q.length do
    q.slot[p] := q.slot[p + 1];
    p := p + 1;
  end;
  q.length := q.length - 1;
  undefine q.slot[q.length];
end;

function live(h: handle_t): boolean;
begin
  return book_quantity[h] > 0;
end;

function expected_node(h: handle_t): node_t;
var n: node_t;
var p: count_t;
var q: queue_t;
begin
  undefine n;
  n.valid := live(h);
  if live(h) then
    q := book[book_level[h]];
    p := position_of(q, h);
    n.quantity := book_quantity[h];
    n.level := book_level[h];
    if p = 0 then
      n.prev := HANDLES;
    else
      n.prev := q.slot[p - 1];
    end;
    if p + 1 = q.length then
      n.next := HANDLES;
    else
      n.next := q.slot[p + 1];
    end;
  end;
  return n;
end;

function expected_entry(l: level_t): entry_t;
var e: entry_t;
begin
  undefine e;
  e.count := book[l].length;
  if book[l].length > 0 then
    e.head := book[l].slot[0];
    e.tail := book[l].slot[book[l].length - 1];
  end;
  return e;
end;

-- Forwarded reads

function bank_of(h: handle_t): bank_t;
begin
  return h % BANKS;
end;

function read_node(h: handle_t; from_issue: boolean): node_t;
var b: bank_t;
begin
  if from_issue & issuing then
    if issue_node[h] then
      return issue_node_value[h];
    end;
  end;
  b := bank_of(h);
  for i := BUFFER_DEPTH - 1 to 0 by -1 do
    if i < node_buffer[b].fill then
      if node_buffer[b].slot[i].handle = h then
        return node_buffer[b].slot[i].value;
      end;
    end;
  end;
  return node_memory[h];
end;

function read_entry(l: level_t; from_issue: boolean): entry_t;
begin
  if from_issue & issuing then
    if issue_level[l] then
      return issue_level_value[l];
    end;
  end;
  for i := BUFFER_DEPTH - 1 to 0 by -1 do
    if i < level_buffer.fill then
      if level_buffer.slot[i].level = l then
        return level_buffer.slot[i].value;
      end;
    end;
  end;
  return level_memory[l];
end;

function checked_node(h: handle_t; from_issue: boolean): node_t;
var n: node_t;
begin
  n := read_node(h, from_issue);
  assert n = expected_node(h) "node read misses an earlier write";
  return n;
end;

function checked_entry(l: level_t; from_issue: boolean): entry_t;
var e: entry_t;
begin
  e := read_entry(l, from_issue);
  assert e = expected_entry(l) "level read misses an earlier write";
  return e;
end;

-- Writes of one event

procedure clear_issue();
begin
  issuing := false;
  undefine issue_event;
  undefine issue_accepted;
  undefine issue_unlinks;
  undefine issue_own;
  for h: handle_t do
    issue_node[h] := false;
  end;
  undefine issue_node_value;
  for l: level_t do
    issue_level[l] := false;
  end;
  undefine issue_level_value;
end;

procedure write_node(h: handle_t; n: node_t);
begin
  issue_node[h] := true;
  issue_node_value[h] := n;
  bank_accesses[bank_of(h)] := bank_accesses[bank_of(h)] + 1;
end;

procedure write_entry(l: level_t; e: entry_t);
begin
  issue_level[l] := true;
  issue_level_value[l] := e;
end;

-- Form the writes of the event in W from its read data.
procedure form_writes();
var n: node_t;
var e: entry_t;
var unlinks: boolean;
begin
  clear_issue();
  issuing := true;
  issue_event := event;
  issue_accepted := accepted;
  issue_unlinks := false;
  issue_own := own_read;
  if !accepted then
    return;
  end;

  e := entry_read;
  switch event.kind
  case ADD:
    undefine n;
    n.valid := true;
    n.quantity := ADD_QUANTITY;
    n.level := event.level;
    n.next := HANDLES;
    if e.count = 0 then
      n.prev := HANDLES;
      e.head := event.handle;
    else
      n.prev := e.tail;
      prev_read.next := event.handle;
      write_node(e.tail, prev_read);
    end;
    write_node(event.handle, n);
    e.count := e.count + 1;
    e.tail := event.handle;
    write_entry(event.level, e);
  case REDUCE, DELETE:
    unlinks := event.kind = DELETE | own_read.quantity = 1;
    if !unlinks then
      n := own_read;
      n.quantity := n.quantity - 1;
      write_node(event.handle, n);
    else
      issue_unlinks := true;
      if own_read.prev != HANDLES then
        prev_read.next := own_read.next;
        write_node(own_read.prev, prev_read);
      end;
      if own_read.next != HANDLES then
        next_read.prev := own_read.prev;
        write_node(own_read.next, next_read);
      end;
      undefine n;
      n.valid := false;
      write_node(event.handle, n);
      e.count := e.count - 1;
      if e.count = 0 then
        undefine e.head;
        undefine e.tail;
      else
        if own_read.prev = HANDLES then
          e.head := own_read.next;
        end;
        if own_read.next = HANDLES then
          e.tail := own_read.prev;
        end;
      end;
      write_entry(event.level, e);
    end;
  end;
end;

-- Reference book update and the delta the walker's level sees
procedure apply_reference();
var e: event_t;
var d: delta_t;
begin
  e := issue_event;
  applied := e.stamp;
  if e.kind = ADD then
    assert issue_accepted = !live(e.handle) "applier: accept differs from the book";
  else
    assert issue_accepted = (live(e.handle) & book_level[e.handle] = e.level) "applier: accept differs from the book";
  end;
  if !issue_accepted then
    return;
  end;

  undefine d;
  d.kind := e.kind;
  d.handle := e.handle;
  d.stamp := e.stamp;
  switch e.kind
  case ADD:
    append(book[e.level], e.handle);
    book_quantity[e.handle] := ADD_QUANTITY;
    book_level[e.handle] := e.level;
    d.quantity := ADD_QUANTITY;
  case REDUCE, DELETE:
    if e.kind = REDUCE then
      d.quantity := book_quantity[e.handle] - 1;
    end;
    if issue_unlinks then
      remove(book[e.level], e.handle);
      book_quantity[e.handle] := 0;
      undefine book_level[e.handle];
    else
      book_quantity[e.handle] := book_quantity[e.handle] - 1;
    end;
  end;

  if (walker_state = W_ORDERS | walker_state = W_END) & walker_level = e.level then
    assert delta_count < EVENTS "delta log overflow";
    deltas[delta_count] := d;
    delta_count := delta_count + 1;
  end;
end;

-- Joiner rule on the finished level image

procedure joiner_check();
var q: queue_t;
var quantity: array[handle_t] of quantity_t;
var d: delta_t;
var take: boolean;
begin
  q := image;
  quantity := image_quantity;
  for k: log_index_t do
    if k < delta_count then
      d := deltas[k];
      if image_held[d.handle] then
        take := d.stamp > image_asof[d.handle];
      else
        take := d.stamp > end_asof;
      end;
      if take then
        if d.kind = ADD then
          assert quantity[d.handle] = 0 "joiner: add of a handle it holds";
          append(q, d.handle);
          quantity[d.handle] := d.quantity;
        else
          assert quantity[d.handle] > 0 "joiner: delta for an order it does not hold";
          if d.kind = REDUCE & d.quantity > 0 then
            quantity[d.handle] := d.quantity;
          else
            remove(q, d.handle);
            quantity[d.handle] := 0;
          end;
        end;
      end;
    end;
  end;

  assert q = book[walker_level] "joiner: queue differs from the book";
  for h: handle_t do
    if live(h) & book_level[h] = walker_level then
      assert quantity[h] = book_quantity[h] "joiner: quantity differs from the book";
    else
      assert quantity[h] = 0 "joiner: holds an order the book does not";
    end;
  end;
end;

procedure start_level();
begin
  undefine cursor;
  undefine header_asof;
  undefine end_asof;
  image.length := 0;
  undefine image.slot;
  for h: handle_t do
    image_quantity[h] := 0;
    image_held[h] := false;
  end;
  undefine image_asof;
  undefine deltas;
  delta_count := 0;
end;

procedure next_level();
begin
  start_level();
  walker_state := W_HEADER;
  if walker_level = LEVELS - 1 then
    walker_level := 0;
    if issued = EVENTS & !issuing & phase = A_READY then
      walker_state := W_DONE;
    end;
  else
    walker_level := walker_level + 1;
  end;
end;

-- Level map

function no_change(): map_change_t;
var c: map_change_t;
begin
  undefine c;
  c.valid := false;
  return c;
end;

function change_of(l: level_t): map_change_t;
var c: map_change_t;
begin
  c.valid := true;
  c.level := l;
  return c;
end;

function marking(l: level_t): boolean;
begin
  if map_mark.valid then
    return map_mark.level = l;
  end;
  return false;
end;

-- Land the pending mark and the oldest clear, the mark winning over a clear
-- of its level, then move the clears on.
procedure update_map(new_mark: map_change_t; new_clear: map_change_t);
begin
  if map_clear[1].valid then
    level_map[map_clear[1].level] := false;
  end;
  if map_mark.valid then
    level_map[map_mark.level] := true;
  end;
  for k: stage_t do
    if k < CLEAR_DELAY then
      map_clear[k] := map_clear[k + 1];
    end;
  end;
  map_clear[CLEAR_DELAY] := new_clear;
  map_mark := new_mark;
end;

-- Buffers

procedure post_node(h: handle_t; n: node_t);
var b: bank_t;
begin
  b := bank_of(h);
  assert node_buffer[b].fill < BUFFER_DEPTH "posted-write buffer overflow";
  node_buffer[b].slot[node_buffer[b].fill].handle := h;
  node_buffer[b].slot[node_buffer[b].fill].value := n;
  node_buffer[b].fill := node_buffer[b].fill + 1;
end;

procedure post_entry(l: level_t; e: entry_t);
begin
  assert level_buffer.fill < BUFFER_DEPTH "posted-write buffer overflow";
  level_buffer.slot[level_buffer.fill].level := l;
  level_buffer.slot[level_buffer.fill].value := e;
  level_buffer.fill := level_buffer.fill + 1;
end;

procedure drain_node(b: bank_t);
begin
  node_memory[node_buffer[b].slot[0].handle] := node_buffer[b].slot[0].value;
  for i: slot_t do
    if i + 1 < node_buffer[b].fill then
      node_buffer[b].slot[i] := node_buffer[b].slot[i + 1];
    end;
  end;
  node_buffer[b].fill := node_buffer[b].fill - 1;
  undefine node_buffer[b].slot[node_buffer[b].fill];
end;

procedure drain_entry();
begin
  level_memory[level_buffer.slot[0].level] := level_buffer.slot[0].value;
  for i: slot_t do
    if i + 1 < level_buffer.fill then
      level_buffer.slot[i] := level_buffer.slot[i + 1];
    end;
  end;
  level_buffer.fill := level_buffer.fill - 1;
  undefine level_buffer.slot[level_buffer.fill];
end;

-- Event choice: the level of a reduce or delete is its order's level.
function event_allowed(kind: kind_t; h: handle_t; l: level_t): boolean;
begin
  if kind = ADD then
    return true;
  end;
  if live(h) then
    return l = book_level[h];
  end;
  return l = 0;
end;

startstate
begin
  for h: handle_t do
    undefine node_memory[h];
    node_memory[h].valid := false;
    book_quantity[h] := 0;
    undefine book_level[h];
  end;
  for l: level_t do
    undefine level_memory[l];
    level_memory[l].count := 0;
    book[l].length := 0;
    undefine book[l].slot;
  end;
  for b: bank_t do
    node_buffer[b].fill := 0;
    undefine node_buffer[b].slot;
  end;
  level_buffer.fill := 0;
  undefine level_buffer.slot;

  phase := A_READY;
  issued := 0;
  applied := 0;
  undefine event;
  undefine entry_read;
  undefine own_read;
  undefine prev_read;
  undefine next_read;
  second_pending := false;
  undefine accepted;
  for b: bank_t do
    bank_accesses[b] := 0;
  end;
  stall := 0;
  clear_issue();

  walker_state := W_HEADER;
  walker_level := 0;
  start_level();
  for l: level_t do
    level_map[l] := false;
  end;
  map_mark := no_change();
  for k: stage_t do
    map_clear[k] := no_change();
  end;
  idle_cycles := 0;
end;

-- One clock cycle.  The ruleset picks the event that starts R1 in this cycle,
-- or none.
ruleset start: boolean; kind: kind_t; h: handle_t; l: level_t do
  rule "cycle"
    walker_state != W_DONE
    & (start -> (phase = A_READY & stall = 0 & issued < EVENTS & event_allowed(kind, h, l)))
    & (!start -> (kind = ADD & h = 0 & l = 0))
  ==>
  var node_busy: array[bank_t] of boolean;
  var level_busy: boolean;
  var walker_granted: boolean;
  var walker_node: node_t;
  var walker_entry: entry_t;
  var progress: boolean;
  var unlinked: handle_t;
  var skipped: boolean;
  var new_mark: map_change_t;
  var new_clear: map_change_t;
  begin
    progress := false;
    skipped := false;
    new_mark := no_change();
    new_clear := no_change();
    for b: bank_t do
      node_busy[b] := false;
    end;
    level_busy := false;

    -- Apply the issuing event to the reference book; an accepted add marks its level
    if issuing then
      apply_reference();
      progress := true;
      if issue_accepted & issue_event.kind = ADD then
        new_mark := change_of(issue_event.level);
      end;
    end;

    -- Read for the applier, with forwarding
    switch phase
    case A_READY:
      if start then
        issued := issued + 1;
        event.kind := kind;
        event.handle := h;
        event.level := l;
        event.stamp := issued;
        node_busy[bank_of(h)] := true;
        level_busy := true;
        entry_read := checked_entry(l, FORWARD_ISSUING);
        own_read := checked_node(h, FORWARD_ISSUING);
        for b: bank_t do
          bank_accesses[b] := 0;
        end;
        bank_accesses[bank_of(h)] := 1;
        progress := true;
      end;
    case A_R2:
      -- Decide acceptance from the R1 data, then read the tail or the
      -- neighbours.  Two neighbours in one bank push the second read to W.
      if event.kind = ADD then
        accepted := !own_read.valid;
      else
        accepted := own_read.valid;
        if accepted then
          accepted := own_read.level = event.level;
        end;
      end;
      if accepted then
        if event.kind = ADD then
          if entry_read.count > 0 then
            node_busy[bank_of(entry_read.tail)] := true;
            prev_read := checked_node(entry_read.tail, FORWARD_ISSUING);
            bank_accesses[bank_of(entry_read.tail)] := bank_accesses[bank_of(entry_read.tail)] + 1;
          end;
        elsif event.kind = DELETE | own_read.quantity = 1 then
          if own_read.prev != HANDLES then
            node_busy[bank_of(own_read.prev)] := true;
            prev_read := checked_node(own_read.prev, FORWARD_ISSUING);
            bank_accesses[bank_of(own_read.prev)] := bank_accesses[bank_of(own_read.prev)] + 1;
          end;
          if own_read.next != HANDLES then
            if own_read.prev != HANDLES & bank_of(own_read.prev) = bank_of(own_read.next) then
              second_pending := true;
            else
              node_busy[bank_of(own_read.next)] := true;
              next_read := checked_node(own_read.next, FORWARD_ISSUING);
              bank_accesses[bank_of(own_read.next)] := bank_accesses[bank_of(own_read.next)] + 1;
            end;
          end;
        end;
      end;
    case A_W:
      if second_pending then
        node_busy[bank_of(own_read.next)] := true;
        next_read := checked_node(own_read.next, FORWARD_ISSUING);
        bank_accesses[bank_of(own_read.next)] := bank_accesses[bank_of(own_read.next)] + 1;
      end;
    end;

    -- Grant the walker a macro that neither the applier nor a posted write needs,
    -- and skip a level that the map does not mark
    walker_granted := false;
    if walker_state = W_HEADER & !level_map[walker_level] then
      skipped := true;
    elsif walker_state = W_HEADER then
      walker_granted := !level_busy & level_buffer.fill = 0;
      if walker_granted then
        walker_entry := checked_entry(walker_level, WALKER_FORWARD);
      end;
    elsif walker_state = W_ORDERS then
      walker_granted := !node_busy[bank_of(cursor)] & node_buffer[bank_of(cursor)].fill = 0;
      if walker_granted then
        walker_node := checked_node(cursor, WALKER_FORWARD);
      end;
    end;

    -- Move the cursor off an order that this cycle's event unlinks.  A walker
    -- read of that order in the same cycle is discarded.
    if CURSOR_FIXUP & issuing & walker_state = W_ORDERS then
      if issue_unlinks & walker_level = issue_event.level & cursor = issue_event.handle then
        walker_granted := false;
        cursor := issue_own.next;
        if cursor = HANDLES then
          walker_state := W_END;
          end_asof := applied;
        end;
      end;
    end;

    -- Walker message
    if walker_granted then
      progress := true;
      if walker_state = W_HEADER then
        if walker_entry.count = 0 then
          new_clear := change_of(walker_level);
          next_level();
        else
          header_asof := applied;
          cursor := walker_entry.head;
          walker_state := W_ORDERS;
        end;
      else
        assert walker_node.valid & walker_node.level = walker_level "walker: read an order not on its level";
        if image_quantity[cursor] > 0 then
          -- The order left and joined the tail again during the image, so
          -- the joiner keeps only the later copy.
          remove(image, cursor);
        end;
        append(image, cursor);
        image_quantity[cursor] := walker_node.quantity;
        image_asof[cursor] := applied;
        image_held[cursor] := true;
        cursor := walker_node.next;
        if cursor = HANDLES then
          walker_state := W_END;
          end_asof := applied;
        end;
      end;
    elsif walker_state = W_END then
      progress := true;
      joiner_check();
      next_level();
    elsif skipped then
      progress := true;
      next_level();
    end;
    update_map(new_mark, new_clear);

    -- Drain posted writes into free macros
    for b: bank_t do
      if !node_busy[b] & node_buffer[b].fill > 0 then
        drain_node(b);
        progress := true;
      end;
    end;
    if !level_busy & level_buffer.fill > 0 then
      drain_entry();
      progress := true;
    end;

    -- Post the issuing writes
    if issuing then
      for k: handle_t do
        if issue_node[k] then
          post_node(k, issue_node_value[k]);
        end;
      end;
      for k: level_t do
        if issue_level[k] then
          post_entry(k, issue_level_value[k]);
        end;
      end;
      clear_issue();
    end;

    -- Advance the applier
    if stall > 0 then
      stall := stall - 1;
    end;
    switch phase
    case A_READY:
      if start then
        phase := A_R2;
      end;
    case A_R2:
      phase := A_W;
    case A_W:
      form_writes();
      -- An event with more than three accesses in one bank holds the next R1
      -- for one cycle per extra access.
      if BANK_STALL then
        for b: bank_t do
          if bank_accesses[b] > 3 + stall then
            stall := bank_accesses[b] - 3;
          end;
        end;
      end;
      phase := A_READY;
      undefine event;
      undefine entry_read;
      undefine own_read;
      undefine prev_read;
      undefine next_read;
      second_pending := false;
      undefine accepted;
      for b: bank_t do
        bank_accesses[b] := 0;
      end;
    end;

    if progress then
      idle_cycles := 0;
    else
      assert idle_cycles < PROGRESS_LIMIT "no progress";
      idle_cycles := idle_cycles + 1;
    end;
  end;
end;

rule "finished"
  walker_state = W_DONE
==>
begin
end;

-- Properties

function memory_matches_book(): boolean;
begin
  for h: handle_t do
    if read_node(h, false) != expected_node(h) then
      return false;
    end;
  end;
  for l: level_t do
    if read_entry(l, false) != expected_entry(l) then
      return false;
    end;
  end;
  return true;
end;

invariant "book in the macros equals the reference after each event"
  !issuing -> memory_matches_book();

invariant "level map marks every level that holds orders"
  forall l: level_t do
    book[l].length > 0 -> (level_map[l] | marking(l))
  end;

liveness "events complete and the pass ends"
  walker_state = W_DONE;
