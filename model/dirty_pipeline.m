-- Cycle model of the dirty tracker, the map macro and the walker's map accesses.
-- One firing of "edge" is one core_clk edge, and the tracker part follows
-- quarry_dirty_tracker register for register.
-- The general scenario sends a notify to one of pages 0 to 4, or none, at each
-- edge, and makes extra map reads while the walker waits for the freeze. The
-- stream scenario sends a notify at every edge, rotating over all eight words
-- from any phase. Eight words are used because a rotation over fewer comes back
-- to a word while its clear still waits in the queue, merges, and so frees room.
-- Left out: BIST and core reset (the start state is the fill that follows them),
-- the requester and coalescer (a page copy is one read accepted at one edge after
-- the clear of its word), descriptors other than pages 1-2 and 0-1, and a second
-- capture.

const
  WORDS: 8;
  BITS: 2;
  PAGES: 16;
  QUEUE: 4;
  DESCRIPTORS: 2;
  SPAN: 2;
  NONE: PAGES;
  DESCRIPTOR_WORDS: 2;
  NO_PROBE: DESCRIPTOR_WORDS;

type
  word_t: 0..WORDS-1;
  bit_t: 0..BITS-1;
  page_t: 0..PAGES-1;
  slot_t: 0..QUEUE-1;
  count_t: 0..QUEUE;
  descriptor_t: 0..DESCRIPTORS-1;
  offset_t: 0..SPAN-1;
  notify_t: 0..PAGES;
  probe_t: 0..DESCRIPTOR_WORDS;
  bits_t: array [bit_t] of boolean;
  entry_t: record
    word: word_t;
    data: bits_t;
    mask: bits_t;
  end;
  copy_t: enum { ABSENT, FRESH, STALE };
  scenario_t: enum { GENERAL, STREAM };
  walker_t: enum { HELD, LIVE_CLEAR, LIVE_COPY, LIVE_DONE,
                   FROZEN_READ, FROZEN_WAIT, FROZEN_CLEAR, FROZEN_COPY, FROZEN_DONE };

var
  scenario: scenario_t;
  stream: page_t;

  -- tracker
  notify_valid: boolean;
  notify_page: page_t;
  queue: array [slot_t] of entry_t;
  head: slot_t;
  count: count_t;
  write_valid: boolean;
  write: entry_t;
  collision: boolean;
  collision_write: entry_t;
  read_valid: boolean;
  read_probe: boolean;
  read_word: word_t;
  result_valid: boolean;
  result_probe: boolean;
  result: bits_t;
  clear_room: boolean;
  fill_busy: boolean;
  fill_word: word_t;

  -- map macro (raw holds rdata_out)
  map: array [word_t] of bits_t;
  raw: bits_t;

  -- map as the specification orders updates, and the value each read must return
  reference: array [word_t] of bits_t;
  read_expected: bits_t;

  -- walker
  walker: walker_t;
  descriptor: descriptor_t;
  offset: offset_t;
  selected: bits_t;

  -- freeze: acknowledged once the top samples freeze_acknowledge (edge T)
  acknowledged: boolean;
  freeze_age: 0..2;

  image: array [page_t] of copy_t;

function base(d: descriptor_t): page_t;
begin
  if d = 0 then
    return 1;
  end;
  return 0;
end;

function page_of(d: descriptor_t; o: offset_t): page_t;
begin
  return (base(d) + o) % PAGES;
end;

function word_of(p: page_t): word_t;
begin
  return p / BITS;
end;

function bit_of(p: page_t): bit_t;
begin
  return p % BITS;
end;

function starts_word(d: descriptor_t; o: offset_t): boolean;
begin
  if o = 0 then
    return true;
  end;
  return word_of(page_of(d, o)) != word_of(page_of(d, o - 1));
end;

function word_mask(d: descriptor_t; o: offset_t): bits_t;
var
  mask: bits_t;
  w: word_t;
begin
  for b: bit_t do
    mask[b] := false;
  end;
  w := word_of(page_of(d, o));
  for k: offset_t do
    if k >= o & word_of(page_of(d, k)) = w then
      mask[bit_of(page_of(d, k))] := true;
    end;
  end;
  return mask;
end;

function ones(): bits_t;
var
  value: bits_t;
begin
  for b: bit_t do
    value[b] := true;
  end;
  return value;
end;

function zeros(): bits_t;
var
  value: bits_t;
begin
  for b: bit_t do
    value[b] := false;
  end;
  return value;
end;

function apply(value: bits_t; data: bits_t; mask: bits_t): bits_t;
var
  next: bits_t;
begin
  for b: bit_t do
    if mask[b] then
      next[b] := data[b];
    else
      next[b] := value[b];
    end;
  end;
  return next;
end;

-- a masked write followed by another, as one
function merge(first: entry_t; data: bits_t; mask: bits_t): entry_t;
var
  next: entry_t;
begin
  next.word := first.word;
  for b: bit_t do
    next.mask[b] := first.mask[b] | mask[b];
    if mask[b] then
      next.data[b] := data[b];
    else
      next.data[b] := first.data[b];
    end;
  end;
  return next;
end;

function pending(s: slot_t): boolean;
begin
  return (s + QUEUE - head) % QUEUE < count;
end;

-- map word with the write stage and the queue applied
function logical(w: word_t): bits_t;
var
  value: bits_t;
begin
  value := map[w];
  if write_valid then
    if write.word = w then
      value := apply(value, write.data, write.mask);
    end;
  end;
  for s: slot_t do
    if pending(s) then
      if queue[s].word = w then
        value := apply(value, queue[s].data, queue[s].mask);
      end;
    end;
  end;
  return value;
end;

-- forwarding stage: macro output, then the write at the read edge, the write
-- stage and the one queue entry of the word
function forwarded(): bits_t;
var
  value: bits_t;
begin
  value := raw;
  if collision then
    value := apply(value, collision_write.data, collision_write.mask);
  end;
  if write_valid then
    if write.word = read_word then
      value := apply(value, write.data, write.mask);
    end;
  end;
  for s: slot_t do
    if pending(s) then
      if queue[s].word = read_word then
        value := apply(value, queue[s].data, queue[s].mask);
      end;
    end;
  end;
  return value;
end;

function consistent(): boolean;
var
  value: bits_t;
begin
  for w: word_t do
    value := logical(w);
    if value != reference[w] then
      return false;
    end;
  end;
  return true;
end;

-- extra map reads while live writes go on, checked and dropped
function probe_allowed(): boolean;
begin
  return scenario = GENERAL & walker = LIVE_DONE;
end;

function stream_page(k: page_t): page_t;
begin
  return (k % WORDS) * BITS + (k / WORDS) % BITS;
end;

function wants_port(): boolean;
begin
  if walker = LIVE_COPY then
    return true;
  end;
  if walker = FROZEN_COPY then
    return selected[bit_of(page_of(descriptor, offset))];
  end;
  return false;
end;

-- live writes stop at edge T, the one at which the top samples the acknowledge
function notify_allowed(n: notify_t): boolean;
begin
  if acknowledged then
    return n = NONE;
  end;
  if scenario = STREAM then
    return n = stream_page(stream);
  end;
  return n = NONE | n <= 4;
end;

procedure reset_state(s: scenario_t);
begin
  scenario := s;
  if s = STREAM then
    stream := 0;
  else
    undefine stream;
  end;
  notify_valid := false;
  undefine notify_page;
  undefine queue;
  head := 0;
  count := 0;
  write_valid := false;
  undefine write;
  collision := false;
  undefine collision_write;
  read_valid := false;
  read_probe := false;
  undefine read_word;
  result_valid := false;
  result_probe := false;
  undefine result;
  clear_room := false;
  fill_busy := true;
  fill_word := 0;
  for w: word_t do
    map[w] := zeros();
  end;
  undefine raw;
  undefine reference;
  undefine read_expected;
  walker := HELD;
  undefine descriptor;
  undefine offset;
  undefine selected;
  acknowledged := false;
  undefine freeze_age;
  for p: page_t do
    image[p] := ABSENT;
  end;
end;

startstate "general"
begin
  reset_state(GENERAL);
end;

ruleset phase: page_t do
  startstate "stream"
  begin
    reset_state(STREAM);
    stream := phase;
  end;
end;

ruleset n: notify_t; free: boolean; ack: boolean; probe: probe_t do
  rule "edge"
    notify_allowed(n)
    & (free | wants_port())
    & (!ack | (walker = LIVE_DONE & !acknowledged))
    & (probe = NO_PROBE | probe_allowed())
  ==>
  var
    clear_go: boolean;
    clear_word: word_t;
    clear_mask: bits_t;
    read_go: boolean;
    read_at: word_t;
    copy_go: boolean;
    copy_page: page_t;
    forward: bits_t;
    next_queue: array [slot_t] of entry_t;
    next_head: slot_t;
    next_count: count_t;
    next_write_valid: boolean;
    next_write: entry_t;
    next_map: array [word_t] of bits_t;
    next_reference: array [word_t] of bits_t;
    update_word: word_t;
    update_data: bits_t;
    update_mask: bits_t;
    updates: 0..2;
    first_word: word_t;
    first_data: bits_t;
    first_mask: bits_t;
    hits: 0..QUEUE;
    moving: boolean;
    found: boolean;
    wanted: bits_t;
  begin
    -- walker outputs in this cycle
    clear_go := false;
    undefine clear_word;
    undefine clear_mask;
    if walker = LIVE_CLEAR & clear_room then
      clear_go := true;
      clear_word := word_of(page_of(descriptor, offset));
      clear_mask := word_mask(descriptor, offset);
    end;
    if walker = FROZEN_CLEAR & clear_room then
      clear_go := true;
      clear_word := word_of(page_of(descriptor, offset));
      clear_mask := selected;
    end;
    read_go := walker = FROZEN_READ | probe != NO_PROBE;
    undefine read_at;
    if walker = FROZEN_READ then
      read_at := word_of(page_of(descriptor, offset));
    elsif probe != NO_PROBE then
      read_at := probe;
    end;
    copy_go := free & wants_port();
    undefine copy_page;
    if copy_go then
      copy_page := page_of(descriptor, offset);
    end;

    -- walker
    switch walker
    case HELD:
      if !fill_busy then
        walker := LIVE_CLEAR;
        descriptor := 0;
        offset := 0;
      end;
    case LIVE_CLEAR:
      walker := LIVE_COPY;
    case LIVE_COPY:
      if copy_go then
        if offset = SPAN - 1 then
          if descriptor = DESCRIPTORS - 1 then
            walker := LIVE_DONE;
            undefine descriptor;
            undefine offset;
          else
            descriptor := descriptor + 1;
            offset := 0;
            walker := LIVE_CLEAR;
          end;
        else
          offset := offset + 1;
          if starts_word(descriptor, offset) then
            walker := LIVE_CLEAR;
          end;
        end;
      end;
    case LIVE_DONE:
      -- the walker's acknowledge register rose at F, so its first read is sampled at F + 2
      if !isundefined(freeze_age) then
        if freeze_age = 2 then
          walker := FROZEN_READ;
          descriptor := 0;
          offset := 0;
        end;
      end;
    case FROZEN_READ:
      walker := FROZEN_WAIT;
    case FROZEN_WAIT:
      if result_valid & !result_probe then
        found := false;
        wanted := word_mask(descriptor, offset);
        for b: bit_t do
          selected[b] := result[b] & wanted[b];
          found := found | selected[b];
        end;
        if found then
          walker := FROZEN_CLEAR;
        else
          walker := FROZEN_COPY;
        end;
      end;
    case FROZEN_CLEAR:
      if clear_go then
        walker := FROZEN_COPY;
      end;
    case FROZEN_COPY:
      if copy_go | !wants_port() then
        if offset = SPAN - 1 then
          undefine selected;
          if descriptor = DESCRIPTORS - 1 then
            walker := FROZEN_DONE;
            undefine descriptor;
            undefine offset;
          else
            descriptor := descriptor + 1;
            offset := 0;
            walker := FROZEN_READ;
          end;
        else
          offset := offset + 1;
          if starts_word(descriptor, offset) then
            undefine selected;
            walker := FROZEN_READ;
          end;
        end;
      end;
    case FROZEN_DONE:
      for d: descriptor_t do
        for o: offset_t do
          assert image[page_of(d, o)] = FRESH "host image differs from memory at freeze";
        end;
      end;
    end;

    -- forwarding stage
    undefine forward;
    if read_valid then
      forward := forwarded();
      assert forward = read_expected "map read misses an update or applies one out of order";
    end;

    -- macro: a read and a write of one word at one edge return the old word
    next_map := map;
    if write_valid then
      next_map[write.word] := apply(map[write.word], write.data, write.mask);
    end;

    -- updates of this cycle: the registered notify is older than the clear
    updates := 0;
    undefine first_word;
    undefine first_data;
    undefine first_mask;
    undefine update_word;
    undefine update_data;
    undefine update_mask;
    if notify_valid then
      updates := 1;
      first_word := word_of(notify_page);
      first_data := zeros();
      first_data[bit_of(notify_page)] := true;
      first_mask := first_data;
    end;
    if clear_go then
      if updates = 1 & first_word = clear_word then
        for b: bit_t do
          if clear_mask[b] then
            first_data[b] := false;
            first_mask[b] := true;
          end;
        end;
      elsif updates = 1 then
        updates := 2;
        update_word := clear_word;
        update_data := zeros();
        update_mask := clear_mask;
      else
        updates := 1;
        first_word := clear_word;
        first_data := zeros();
        first_mask := clear_mask;
      end;
    end;

    -- reference map in specification order
    next_reference := reference;
    if fill_busy & fill_word = WORDS - 1 then
      for w: word_t do
        next_reference[w] := ones();
      end;
    end;
    if !fill_busy & notify_valid then
      next_reference[word_of(notify_page)][bit_of(notify_page)] := true;
    end;
    if !fill_busy & clear_go then
      for b: bit_t do
        if clear_mask[b] then
          next_reference[clear_word][b] := false;
        end;
      end;
    end;

    -- queue: merge into the entry of the word, the head included, else allocate
    next_queue := queue;
    next_head := head;
    next_count := count;
    assert !(fill_busy & clear_go) "clear during the map fill";
    for u: 1..2 do
      if u <= updates then
        if u = 2 then
          first_word := update_word;
          first_data := update_data;
          first_mask := update_mask;
        end;
        hits := 0;
        for s: slot_t do
          if pending(s) then
            if queue[s].word = first_word then
              hits := hits + 1;
              next_queue[s] := merge(next_queue[s], first_data, first_mask);
            end;
          end;
        end;
        assert hits <= 1 "two queue entries for one word";
        if hits = 0 then
          assert next_count < QUEUE "pending-word queue overflow";
          next_queue[(head + next_count) % QUEUE].word := first_word;
          next_queue[(head + next_count) % QUEUE].data := first_data;
          next_queue[(head + next_count) % QUEUE].mask := first_mask;
          next_count := next_count + 1;
        end;
      end;
    end;
    -- the fill takes the write stage, and the entry leaving the queue is dropped
    moving := count >= 1;
    next_write_valid := moving | fill_busy;
    if moving then
      next_write := next_queue[head];
      undefine next_queue[head];
      next_head := (head + 1) % QUEUE;
      next_count := next_count - 1;
    else
      undefine next_write;
    end;
    if fill_busy then
      next_write.word := fill_word;
      next_write.data := ones();
      next_write.mask := ones();
    end;

    -- registers of the read path
    if read_go then
      raw := map[read_at];
      collision := write_valid & write.word = read_at;
    else
      undefine raw;
      collision := false;
    end;
    if collision then
      collision_write := write;
    else
      undefine collision_write;
    end;
    result_valid := read_valid;
    result_probe := read_probe;
    read_probe := probe != NO_PROBE;
    if read_valid then
      result := forward;
    else
      undefine result;
    end;
    read_valid := read_go;
    if read_go then
      read_word := read_at;
      read_expected := next_reference[read_at];
    else
      undefine read_word;
      undefine read_expected;
    end;

    map := next_map;
    reference := next_reference;
    queue := next_queue;
    head := next_head;
    count := next_count;
    write_valid := next_write_valid;
    write := next_write;
    clear_room := count <= QUEUE - 2 & !(fill_busy & fill_word != WORDS - 1);

    -- notify input register, fill
    notify_valid := n != NONE;
    if notify_valid then
      notify_page := n;
    else
      undefine notify_page;
    end;
    if fill_busy then
      if fill_word = WORDS - 1 then
        fill_busy := false;
        undefine fill_word;
      else
        fill_word := fill_word + 1;
      end;
    end;

    -- cluster memory: a write is seen by a read accepted at its notify edge
    if n != NONE then
      if image[n] = FRESH then
        image[n] := STALE;
      end;
    end;
    if copy_go then
      image[copy_page] := FRESH;
    end;
    if scenario = STREAM then
      if acknowledged | ack then
        undefine stream;
      else
        stream := (stream + 1) % PAGES;
      end;
    end;

    -- freeze acknowledge: two top registers, then the walker's own (edge F = T + 2)
    if ack then
      acknowledged := true;
      freeze_age := 0;
    elsif !isundefined(freeze_age) then
      if freeze_age = 2 then
        undefine freeze_age;
      else
        freeze_age := freeze_age + 1;
      end;
    end;
  end;
end;

invariant "no notify lost outside the fill"
  !fill_busy -> consistent();

invariant "one queue entry per word"
  forall s: slot_t do forall t: slot_t do
    (s != t & pending(s) & pending(t)) -> queue[s].word != queue[t].word
  end end;

-- the two-free rule with a write every cycle never fills the fourth entry
invariant "at most three entries pending"
  count <= QUEUE - 1;

-- the live pass never waits for room, and the frozen pass finds it at once
invariant "frozen clears never wait"
  walker = FROZEN_CLEAR -> clear_room;

-- under the stream the queue stays full until the freeze, so the walker
-- finishes only because it skips its live clears
liveness "capture completes under the notify stream"
  scenario = GENERAL | walker = FROZEN_DONE;

cover "clear skipped for want of room"
  walker = LIVE_CLEAR & !clear_room;

cover "three entries pending"
  count = QUEUE - 1;

cover "read collides with a write"
  collision;

cover "read forwarded from the queue"
  read_valid & exists s: slot_t do pending(s) & queue[s].word = read_word end;

cover "frozen pass recopies"
  walker = FROZEN_COPY & wants_port();

cover "stream capture completes"
  scenario = STREAM & walker = FROZEN_DONE;
