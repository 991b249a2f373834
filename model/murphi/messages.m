-- Delta and image messages with a late joiner

const
  HANDLES: 3;
  LEVELS: 2;
  EVENTS: 5;
  LOW_SPAN: 4;
  IMAGE_DEPTH: 3;
  DELTA_DEPTH: 2;
  ADD_QUANTITY: 2;

  -- Each switch below selects one rule of the design.  The value given is the
  -- one the design uses, and the other value reproduces a counterexample.
  END_AT_CURSOR_NULL: true;
  LATER_COPY_WINS: true;
  DELTAS_FIRST: true;
  PASS_STAMP: true;
  JOIN_AT_PASS_START: false;
  HOLD_ENDS_WITH_EVENT: true;
  STAMP_SHARES_BEAT: true;

  -- Image beats that may leave ahead of one held delta
  HOLD_BEATS: 2;

type
  handle_t: scalarset(HANDLES);
  level_t: 0..LEVELS-1;
  stamp_t: 0..EVENTS;
  low_t: 0..LOW_SPAN-1;
  upper_t: 0..EVENTS/LOW_SPAN;
  count_t: 0..HANDLES;
  quantity_t: 0..ADD_QUANTITY;
  position_t: 0..HANDLES-1;
  image_index_t: 0..IMAGE_DEPTH-1;
  image_count_t: 0..IMAGE_DEPTH;
  delta_index_t: 0..DELTA_DEPTH-1;
  delta_count_t: 0..DELTA_DEPTH;
  kept_index_t: 0..EVENTS-1;
  hold_count_t: 0..HOLD_BEATS;
  kept_count_t: 0..EVENTS;

  queue_t: record
    length: count_t;
    slot: array[position_t] of handle_t;
  end;

  order_t: record
    live: boolean;
    level: level_t;
    quantity: quantity_t;
  end;

  book_t: record
    queue: array[level_t] of queue_t;
    order: array[handle_t] of order_t;
  end;

  kind_t: enum { ADD, REDUCE, DELETE, REJECT, STAMP,
                 PASS_START, LEVEL, ORDER, LEVEL_END, PASS_END };

  -- A STAMP message is carried as the marker flag of the message it precedes
  -- in its beat, with the full stamp in stamp_full.  The truth field is the
  -- stamp the shard meant and is read only by the assertions.  A joined
  -- message is message 1 of the beat of the message queued ahead of it, and a
  -- split message had its STAMP put at the end of the beat ahead.
  message_t: record
    kind: kind_t;
    marker: boolean;
    joined: boolean;
    split: boolean;
    stamp_low: low_t;
    stamp_full: stamp_t;
    truth: stamp_t;
    level: level_t;
    handle: handle_t;
    quantity: quantity_t;
  end;

  walker_phase_t: enum { W_IDLE, W_HEADER, W_ORDERS, W_END, W_FINISH, W_DONE };

  joiner_phase_t: enum { J_OFF, J_WAIT, J_KEEP, J_PASS, J_AFTER };
  level_state_t: enum { L_UNSEEN, L_IMAGING, L_DONE, L_SKIPPED };

  delta_t: record
    kind: kind_t;
    handle: handle_t;
    quantity: quantity_t;
    stamp: stamp_t;
  end;

  kept_t: record
    length: kept_count_t;
    slot: array[kept_index_t] of delta_t;
  end;

  joiner_level_t: record
    state: level_state_t;
    header_asof: stamp_t;
    end_asof: stamp_t;
    held: array[handle_t] of boolean;
    order_asof: array[handle_t] of stamp_t;
    kept: kept_t;
  end;

var
  -- shard
  book: book_t;
  applied: stamp_t;
  delta_started: boolean;
  delta_upper: upper_t;
  image_started: boolean;
  image_upper: upper_t;

  -- walker
  walker_phase: walker_phase_t;
  walker_level: level_t;
  cursor: handle_t;
  cursor_asof: stamp_t;

  -- egress queues
  image_queue: array[image_index_t] of message_t;
  image_count: image_count_t;
  delta_queue: array[delta_index_t] of message_t;
  delta_count: delta_count_t;

  -- an event on its way through the shard, one that has been since the last
  -- delta beat left, the source of the last beat and the image beats that
  -- have passed the queued delta
  event_coming: boolean;
  waited: boolean;
  last_delta_beat: boolean;
  held_beats: hold_count_t;

  -- joiner
  joiner_phase: joiner_phase_t;
  joiner_delta_upper: upper_t;
  joiner_image_upper: upper_t;
  joiner_level: level_t;
  joiner_queue: array[level_t] of queue_t;
  joiner_quantity: array[level_t] of array[handle_t] of quantity_t;
  joiner_levels: array[level_t] of joiner_level_t;

-- Queue helpers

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

procedure clear_book(var b: book_t);
begin
  for l: level_t do
    b.queue[l].length := 0;
    undefine b.queue[l].slot;
  end;
  for h: handle_t do
    b.order[h].live := false;
    undefine b.order[h].level;
    undefine b.order[h].quantity;
  end;
end;

-- Stamp extension on the shard side

procedure mark(var m: message_t; var started: boolean; var upper: upper_t);
begin
  if started then
    if upper = m.truth / LOW_SPAN then
      return;
    end;
  end;
  m.marker := true;
  m.stamp_full := m.truth;
  upper := m.truth / LOW_SPAN;
  started := true;
end;

function stamped(kind: kind_t; stamp: stamp_t): message_t;
var m: message_t;
begin
  undefine m;
  m.kind := kind;
  m.marker := false;
  m.joined := false;
  m.split := false;
  m.stamp_low := stamp % LOW_SPAN;
  m.truth := stamp;
  return m;
end;

-- Beats: a message joins a lone beat at the tail of its queue.  A STAMP and
-- its message share a beat of their own, and a STAMP with no message (the pass
-- STAMP) stands alone.  Under the beat-filling rule alone, a STAMP would end
-- the open beat ahead and its message would start the next one.

procedure place(var d: message_t; last: message_t);
begin
  if d.kind = STAMP | last.joined | last.marker | last.kind = STAMP then
    return;
  end;
  if !d.marker then
    d.joined := true;
  elsif !STAMP_SHARES_BEAT then
    d.split := true;
  end;
end;

-- Shard publishing

procedure publish_delta(m: message_t);
var d: message_t;
begin
  d := m;
  mark(d, delta_started, delta_upper);
  if delta_count > 0 then
    place(d, delta_queue[delta_count - 1]);
  end;
  assert delta_count < DELTA_DEPTH "delta queue overflow";
  delta_queue[delta_count] := d;
  delta_count := delta_count + 1;
end;

procedure publish_image(m: message_t);
var d: message_t;
begin
  d := m;
  d.joined := false;
  d.split := false;
  if d.kind = PASS_START | d.kind = PASS_END then
    d.marker := false;
  else
    mark(d, image_started, image_upper);
  end;
  if image_count > 0 then
    place(d, image_queue[image_count - 1]);
  end;
  assert image_count < IMAGE_DEPTH "image queue overflow";
  image_queue[image_count] := d;
  image_count := image_count + 1;
end;

-- Cursor rule on an unlink

procedure unlink(h: handle_t);
var l: level_t;
var p: count_t;
begin
  l := book.order[h].level;
  p := position_of(book.queue[l], h);
  if walker_phase = W_ORDERS & walker_level = l & cursor = h then
    if p + 1 < book.queue[l].length then
      cursor := book.queue[l].slot[p + 1];
    else
      undefine cursor;
      walker_phase := W_END;
      cursor_asof := applied;
    end;
  end;
  remove(book.queue[l], h);
  book.order[h].live := false;
  undefine book.order[h].level;
  undefine book.order[h].quantity;
end;

-- Joiner

procedure joiner_apply(l: level_t; d: delta_t);
begin
  switch d.kind
  case ADD:
    if joiner_quantity[l][d.handle] > 0 then
      error "joiner: add of a handle it holds";
    end;
    append(joiner_queue[l], d.handle);
    joiner_quantity[l][d.handle] := d.quantity;
  case REDUCE, DELETE:
    if joiner_quantity[l][d.handle] = 0 then
      if joiner_levels[l].state = L_SKIPPED then
        -- The order was in the book when the pass began and left before the
        -- walker passed its level, so the delta has nothing to act on.
        return;
      end;
      error "joiner: delta for an order it does not hold";
    end;
    if d.kind = REDUCE & d.quantity > 0 then
      joiner_quantity[l][d.handle] := d.quantity;
    else
      remove(joiner_queue[l], d.handle);
      joiner_quantity[l][d.handle] := 0;
    end;
  else
    error "joiner: not a delta";
  end;
end;

-- Apply a delta by the rebuild rule, or drop it.
procedure joiner_rule(l: level_t; d: delta_t);
begin
  if joiner_levels[l].state = L_SKIPPED then
    joiner_apply(l, d);
  elsif d.stamp > joiner_levels[l].header_asof then
    if joiner_levels[l].held[d.handle] then
      if d.stamp > joiner_levels[l].order_asof[d.handle] then
        joiner_apply(l, d);
      end;
    elsif d.stamp > joiner_levels[l].end_asof then
      joiner_apply(l, d);
    end;
  end;
end;

procedure joiner_close(l: level_t);
begin
  for k: kept_index_t do
    if k < joiner_levels[l].kept.length then
      joiner_rule(l, joiner_levels[l].kept.slot[k]);
    end;
  end;
  joiner_levels[l].kept.length := 0;
  undefine joiner_levels[l].kept.slot;
end;

-- Levels below the next one imaged were empty when the walker passed them.
procedure joiner_skip_below(l: level_t; inclusive: boolean);
begin
  for k: level_t do
    if (k < l | (inclusive & k = l)) & joiner_levels[k].state = L_UNSEEN then
      joiner_levels[k].state := L_SKIPPED;
      joiner_close(k);
    end;
  end;
end;

function extend(upper: upper_t; m: message_t): stamp_t;
var full: 0..(EVENTS/LOW_SPAN + 1) * LOW_SPAN;
begin
  full := upper * LOW_SPAN + m.stamp_low;
  assert full = m.truth "joiner: stamp extension wrong";
  return m.truth;
end;

procedure joiner_delta(m: message_t);
var d: delta_t;
var l: level_t;
var s: stamp_t;
begin
  if joiner_phase = J_OFF then
    return;
  end;
  if m.marker then
    joiner_delta_upper := m.stamp_full / LOW_SPAN;
    if joiner_phase = J_WAIT then
      joiner_phase := J_KEEP;
    end;
  end;
  if joiner_phase = J_WAIT | m.kind = STAMP then
    return;
  end;
  if JOIN_AT_PASS_START & joiner_phase = J_KEEP then
    return;
  end;
  s := extend(joiner_delta_upper, m);
  if m.kind = REJECT then
    return;
  end;
  undefine d;
  d.kind := m.kind;
  d.handle := m.handle;
  if m.kind != DELETE then
    d.quantity := m.quantity;
  end;
  d.stamp := s;
  l := m.level;
  if joiner_levels[l].state = L_UNSEEN | joiner_levels[l].state = L_IMAGING then
    assert joiner_levels[l].kept.length < EVENTS "kept deltas overflow";
    joiner_levels[l].kept.slot[joiner_levels[l].kept.length] := d;
    joiner_levels[l].kept.length := joiner_levels[l].kept.length + 1;
  else
    joiner_rule(l, d);
  end;
end;

-- Drop the deltas kept ahead of the pass start.
procedure joiner_drop_before(start: stamp_t);
var kept: kept_t;
begin
  for l: level_t do
    kept := joiner_levels[l].kept;
    joiner_levels[l].kept.length := 0;
    undefine joiner_levels[l].kept.slot;
    for k: kept_index_t do
      if k < kept.length then
        if kept.slot[k].stamp > start then
          joiner_levels[l].kept.slot[joiner_levels[l].kept.length] := kept.slot[k];
          joiner_levels[l].kept.length := joiner_levels[l].kept.length + 1;
        end;
      end;
    end;
  end;
end;

procedure joiner_image(m: message_t);
var s: stamp_t;
var l: level_t;
var h: handle_t;
begin
  if joiner_phase = J_OFF then
    return;
  end;
  if m.kind = PASS_START & JOIN_AT_PASS_START then
    -- Without the pass STAMP the joiner can only start here and borrow the
    -- image stream's upper bits for the deltas.
    if joiner_phase = J_PASS | joiner_phase = J_AFTER then
      error "joiner: second PASS_START";
    end;
    joiner_phase := J_PASS;
    joiner_image_upper := m.stamp_full / LOW_SPAN;
    joiner_delta_upper := m.stamp_full / LOW_SPAN;
    joiner_drop_before(EVENTS);
    return;
  end;
  if m.kind = PASS_START then
    if joiner_phase = J_KEEP then
      joiner_phase := J_PASS;
      joiner_image_upper := m.stamp_full / LOW_SPAN;
      joiner_drop_before(m.stamp_full);
    elsif joiner_phase = J_WAIT then
      error "joiner: PASS_START before any delta STAMP";
    else
      error "joiner: second PASS_START";
    end;
    return;
  end;
  if joiner_phase = J_WAIT | joiner_phase = J_KEEP then
    return;
  end;
  if joiner_phase = J_AFTER then
    error "joiner: image message after PASS_END";
  end;

  if m.kind = PASS_END then
    joiner_image_upper := m.stamp_full / LOW_SPAN;
    for k: level_t do
      if joiner_levels[k].state = L_IMAGING then
        error "joiner: PASS_END inside a level";
      end;
    end;
    joiner_skip_below(LEVELS - 1, true);
    joiner_phase := J_AFTER;
    return;
  end;

  if m.marker then
    joiner_image_upper := m.stamp_full / LOW_SPAN;
  end;
  s := extend(joiner_image_upper, m);

  switch m.kind
  case LEVEL:
    l := m.level;
    if joiner_levels[l].state != L_UNSEEN then
      error "joiner: LEVEL out of order";
    end;
    for k: level_t do
      if joiner_levels[k].state = L_IMAGING then
        error "joiner: LEVEL inside a level";
      end;
    end;
    joiner_skip_below(l, false);
    joiner_levels[l].state := L_IMAGING;
    joiner_levels[l].header_asof := s;
    joiner_level := l;
  case ORDER:
    l := joiner_level;
    h := m.handle;
    if joiner_levels[l].state != L_IMAGING then
      error "joiner: ORDER outside a level";
    end;
    if joiner_quantity[l][h] > 0 then
      if LATER_COPY_WINS & joiner_levels[l].held[h] then
        -- The order left and joined the tail again while the level was
        -- imaged, so only the later copy stands.
        remove(joiner_queue[l], h);
      else
        error "joiner: ORDER for a handle it holds";
      end;
    end;
    append(joiner_queue[l], h);
    joiner_quantity[l][h] := m.quantity;
    joiner_levels[l].held[h] := true;
    joiner_levels[l].order_asof[h] := s;
  case LEVEL_END:
    l := m.level;
    if joiner_levels[l].state != L_IMAGING | joiner_level != l then
      error "joiner: LEVEL_END without its LEVEL";
    end;
    joiner_levels[l].end_asof := s;
    joiner_levels[l].state := L_DONE;
    joiner_close(l);
  else
    error "joiner: not an image message";
  end;
end;

-- Book comparison

function books_equal(): boolean;
var quantity: quantity_t;
begin
  for l: level_t do
    for h: handle_t do
      quantity := 0;
      if book.order[h].live then
        if book.order[h].level = l then
          quantity := book.order[h].quantity;
        end;
      end;
      if joiner_quantity[l][h] != quantity then
        return false;
      end;
    end;
    if book.queue[l].length != joiner_queue[l].length then
      return false;
    end;
    for p: position_t do
      if p < book.queue[l].length then
        if book.queue[l].slot[p] != joiner_queue[l].slot[p] then
          return false;
        end;
      end;
    end;
  end;
  return true;
end;

startstate
begin
  clear_book(book);
  applied := 0;
  delta_started := false;
  undefine delta_upper;
  image_started := false;
  undefine image_upper;

  walker_phase := W_IDLE;
  walker_level := 0;
  undefine cursor;
  undefine cursor_asof;

  undefine image_queue;
  image_count := 0;
  undefine delta_queue;
  delta_count := 0;

  event_coming := false;
  waited := false;
  last_delta_beat := false;
  held_beats := 0;

  joiner_phase := J_OFF;
  undefine joiner_delta_upper;
  undefine joiner_image_upper;
  undefine joiner_level;
  for l: level_t do
    joiner_queue[l].length := 0;
    undefine joiner_queue[l].slot;
    for h: handle_t do
      joiner_quantity[l][h] := 0;
    end;
  end;
  for l: level_t do
    joiner_levels[l].state := L_UNSEEN;
    undefine joiner_levels[l].header_asof;
    undefine joiner_levels[l].end_asof;
    for h: handle_t do
      joiner_levels[l].held[h] := false;
    end;
    undefine joiner_levels[l].order_asof;
    joiner_levels[l].kept.length := 0;
    undefine joiner_levels[l].kept.slot;
  end;
end;

-- Events

-- An event reaches the shard some time before it applies
rule "event arrives"
  !event_coming & applied < EVENTS
==>
begin
  event_coming := true;
  if !HOLD_ENDS_WITH_EVENT then
    waited := true;
  end;
end;

ruleset h: handle_t; l: level_t do
  rule "add"
    event_coming & delta_count < DELTA_DEPTH & !book.order[h].live
  ==>
  var m: message_t;
  begin
    applied := applied + 1;
    event_coming := false;
    append(book.queue[l], h);
    book.order[h].live := true;
    book.order[h].level := l;
    book.order[h].quantity := ADD_QUANTITY;
    m := stamped(ADD, applied);
    m.level := l;
    m.handle := h;
    m.quantity := ADD_QUANTITY;
    publish_delta(m);
  end;
end;

ruleset h: handle_t do
  rule "reduce by one"
    event_coming & delta_count < DELTA_DEPTH & book.order[h].live
  ==>
  var m: message_t;
  begin
    applied := applied + 1;
    event_coming := false;
    m := stamped(REDUCE, applied);
    m.level := book.order[h].level;
    m.handle := h;
    m.quantity := book.order[h].quantity - 1;
    if book.order[h].quantity = 1 then
      unlink(h);
    else
      book.order[h].quantity := book.order[h].quantity - 1;
    end;
    publish_delta(m);
  end;

  rule "delete"
    event_coming & delta_count < DELTA_DEPTH & book.order[h].live
  ==>
  var m: message_t;
  begin
    applied := applied + 1;
    event_coming := false;
    m := stamped(DELETE, applied);
    m.level := book.order[h].level;
    m.handle := h;
    unlink(h);
    publish_delta(m);
  end;
end;

rule "reject"
  event_coming & delta_count < DELTA_DEPTH
==>
begin
  applied := applied + 1;
  event_coming := false;
  publish_delta(stamped(REJECT, applied));
end;

-- Walker

rule "pass start"
  walker_phase = W_IDLE & image_count < IMAGE_DEPTH & delta_count < DELTA_DEPTH
==>
var m: message_t;
begin
  undefine m;
  m.kind := PASS_START;
  m.stamp_full := applied;
  m.truth := applied;
  publish_image(m);
  walker_phase := W_HEADER;
  walker_level := 0;

  -- Publish a lone STAMP with the same stamp in the delta stream.  Deltas
  -- overtake the image queue, so the joiner needs this mark to know which
  -- deltas follow the pass start.
  if PASS_STAMP then
    m.kind := STAMP;
    m.marker := true;
    m.joined := false;
    m.split := false;
    assert delta_count < DELTA_DEPTH "delta queue overflow";
    delta_queue[delta_count] := m;
    delta_count := delta_count + 1;
  end;
end;

rule "read level"
  walker_phase = W_HEADER & image_count < IMAGE_DEPTH
==>
var m: message_t;
begin
  if book.queue[walker_level].length = 0 then
    if walker_level = LEVELS - 1 then
      walker_phase := W_FINISH;
    else
      walker_level := walker_level + 1;
    end;
  else
    m := stamped(LEVEL, applied);
    m.level := walker_level;
    publish_image(m);
    cursor := book.queue[walker_level].slot[0];
    walker_phase := W_ORDERS;
  end;
end;

rule "read order"
  walker_phase = W_ORDERS & image_count < IMAGE_DEPTH
==>
var m: message_t;
var p: count_t;
begin
  m := stamped(ORDER, applied);
  m.handle := cursor;
  m.quantity := book.order[cursor].quantity;
  publish_image(m);
  p := position_of(book.queue[walker_level], cursor);
  if p + 1 < book.queue[walker_level].length then
    cursor := book.queue[walker_level].slot[p + 1];
  else
    undefine cursor;
    walker_phase := W_END;
    cursor_asof := applied;
  end;
end;

rule "end level"
  walker_phase = W_END & image_count < IMAGE_DEPTH
==>
var m: message_t;
begin
  if END_AT_CURSOR_NULL then
    m := stamped(LEVEL_END, cursor_asof);
  else
    m := stamped(LEVEL_END, applied);
  end;
  m.level := walker_level;
  publish_image(m);
  undefine cursor_asof;
  if walker_level = LEVELS - 1 then
    walker_phase := W_FINISH;
  else
    walker_level := walker_level + 1;
    walker_phase := W_HEADER;
  end;
end;

rule "pass end"
  walker_phase = W_FINISH & image_count < IMAGE_DEPTH
==>
var m: message_t;
begin
  undefine m;
  m.kind := PASS_END;
  m.stamp_full := applied;
  m.truth := applied;
  publish_image(m);
  walker_phase := W_DONE;
  walker_level := 0;
end;

-- Egress

rule "send delta beat"
  delta_count > 0
==>
var n: delta_count_t;
begin
  assert !delta_queue[0].split "egress: STAMP in another beat than its message";
  n := 1;
  if delta_count > 1 then
    if delta_queue[1].joined then
      n := 2;
    end;
  end;
  joiner_delta(delta_queue[0]);
  if n = 2 then
    joiner_delta(delta_queue[1]);
  end;
  for i: delta_index_t do
    if i + n < delta_count then
      delta_queue[i] := delta_queue[i + n];
    end;
  end;
  delta_count := delta_count - n;
  for i: delta_index_t do
    if i >= delta_count then
      undefine delta_queue[i];
    end;
  end;
  last_delta_beat := true;
  if !HOLD_ENDS_WITH_EVENT then
    waited := event_coming;
  end;
  held_beats := 0;
end;

-- A lone delta beat that never left may let image beats ahead while the shard
-- waits for the next delta to join it.  Before the review the hold lasted
-- while any event had been on its way since the last delta beat left.
function hold_allowed(): boolean;
begin
  if !last_delta_beat | delta_count != 1 | held_beats = HOLD_BEATS then
    return false;
  end;
  if delta_queue[0].marker | delta_queue[0].kind = STAMP then
    return false;
  end;
  if HOLD_ENDS_WITH_EVENT then
    return event_coming;
  end;
  return event_coming | waited;
end;

-- Deltas first: an image beat leaves only while no delta is queued, or while
-- the lone delta beat is held.
rule "send image beat"
  image_count > 0 & (!DELTAS_FIRST | delta_count = 0 | hold_allowed())
==>
var n: image_count_t;
begin
  if DELTAS_FIRST & delta_count > 0 then
    assert event_coming "egress: image beat ahead of a delta with no event on its way";
    held_beats := held_beats + 1;
  end;
  assert !image_queue[0].split "egress: STAMP in another beat than its message";
  n := 1;
  if image_count > 1 then
    if image_queue[1].joined then
      n := 2;
    end;
  end;
  joiner_image(image_queue[0]);
  if n = 2 then
    joiner_image(image_queue[1]);
  end;
  for i: image_index_t do
    if i + n < image_count then
      image_queue[i] := image_queue[i + n];
    end;
  end;
  image_count := image_count - n;
  for i: image_index_t do
    if i >= image_count then
      undefine image_queue[i];
    end;
  end;
  last_delta_beat := false;
end;

-- A joiner starts to listen before any event, or when its shard is quiet
-- after the last event, in both cases before the pass starts.
rule "joiner starts to listen"
  joiner_phase = J_OFF & walker_phase = W_IDLE & !event_coming & (applied = 0 | applied = EVENTS)
==>
begin
  joiner_phase := J_WAIT;
end;

rule "finished"
  applied = EVENTS & !event_coming & walker_phase = W_DONE & image_count = 0 & delta_count = 0
==>
begin
end;

-- Properties

invariant "joiner book equals the shard's after PASS_END"
  (joiner_phase = J_AFTER & delta_count = 0) -> books_equal();

liveness "events apply and the pass ends"
  applied = EVENTS & walker_phase = W_DONE & image_count = 0 & delta_count = 0;
