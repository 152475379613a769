-- Message model of dirty tracking over captures: live writes and their notifies,
-- the walker's clears, map reads and page copies, BIST, the map fill and the freeze.
-- Left out: cycle timing and the pending-word queue (the pipeline model), core reset
-- (its fill is the one that follows BIST), descriptors of other than two pages,
-- more than one copy on the spare port at a time, and headers and the drain,
-- which deliver copies in order.

const
  WORDS: 2;
  BITS: 2;
  PAGES: 4;
  DESCRIPTORS: 2;
  SPAN: 2;
  NOTIFY_DEPTH: 2;

type
  word_t: 0..WORDS-1;
  bit_t: 0..BITS-1;
  page_t: 0..PAGES-1;
  descriptor_t: 0..DESCRIPTORS-1;
  offset_t: 0..SPAN-1;
  slot_t: 0..NOTIFY_DEPTH-1;
  bits_t: array [bit_t] of boolean;
  copy_t: enum { ABSENT, FRESH, STALE };
  tracker_t: enum { RUNNING, TESTING, FILLING };
  walker_t: enum { IDLE, HELD, LIVE_CLEAR, LIVE_COPY, LIVE_DONE,
                   FROZEN_READ, FROZEN_CLEAR, FROZEN_COPY, FROZEN_DONE };

var
  base: array [descriptor_t] of page_t;

  -- cluster memory against the host's last copy
  frozen: boolean;
  image: array [page_t] of copy_t;

  -- notifies in flight to the tracker
  notify_count: 0..NOTIFY_DEPTH;
  notify_page: array [slot_t] of page_t;

  -- map
  tracker: tracker_t;
  fill_word: word_t;
  map: array [word_t] of bits_t;

  -- clear in flight to the tracker
  clear_valid: boolean;
  clear_word: word_t;
  clear_mask: bits_t;

  -- walker
  walker: walker_t;
  descriptor: descriptor_t;
  offset: offset_t;
  selected: bits_t;
  walker_acknowledge: boolean;

  -- copy on the spare port
  copy_valid: boolean;
  copy_page: page_t;
  copy_fresh: boolean;

  freeze_request: boolean;

function page_of(d: descriptor_t; o: offset_t): page_t;
begin
  return (base[d] + o) % PAGES;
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

-- pages of the descriptor from offset o to the end of its word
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

procedure next_live();
begin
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
    else
      walker := LIVE_COPY;
    end;
  end;
end;

procedure next_frozen();
begin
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
    else
      walker := FROZEN_COPY;
    end;
  end;
end;

procedure start_copy(p: page_t);
begin
  copy_valid := true;
  copy_page := p;
  copy_fresh := true;
end;

startstate "after reset"
begin
  for d: descriptor_t do
    base[d] := d;
  end;
  frozen := false;
  for p: page_t do
    image[p] := ABSENT;
  end;
  notify_count := 0;
  undefine notify_page;
  tracker := FILLING;
  fill_word := 0;
  for w: word_t do
    for b: bit_t do
      map[w][b] := false;
    end;
  end;
  clear_valid := false;
  undefine clear_word;
  undefine clear_mask;
  walker := IDLE;
  undefine descriptor;
  undefine offset;
  undefine selected;
  walker_acknowledge := false;
  copy_valid := false;
  undefine copy_page;
  undefine copy_fresh;
  freeze_request := false;
end;

-- descriptors may start anywhere, overlap and wrap
ruleset first: page_t; second: page_t do
  rule "descriptors written"
    walker = IDLE & (base[0] != first | base[1] != second)
  ==>
  begin
    base[0] := first;
    base[1] := second;
  end;
end;

-- cluster

ruleset p: page_t do
  rule "live write"
    !frozen & notify_count < NOTIFY_DEPTH
  ==>
  begin
    if image[p] = FRESH then
      image[p] := STALE;
    end;
    if copy_valid & copy_page = p then
      copy_fresh := false;
    end;
    notify_page[notify_count] := p;
    notify_count := notify_count + 1;
  end;
end;

rule "copy returns"
  copy_valid
==>
begin
  if copy_fresh then
    image[copy_page] := FRESH;
  else
    image[copy_page] := STALE;
  end;
  copy_valid := false;
  undefine copy_page;
  undefine copy_fresh;
end;

rule "clock stopped"
  freeze_request & !frozen
==>
begin
  frozen := true;
end;

-- tracker

rule "notify taken"
  notify_count > 0
==>
var
  p: page_t;
begin
  assert !walker_acknowledge "notify reaches the map after the frozen pass began";
  p := notify_page[0];
  for s: slot_t do
    if s + 1 < notify_count then
      notify_page[s] := notify_page[s + 1];
    end;
  end;
  notify_count := notify_count - 1;
  undefine notify_page[notify_count];
  if tracker = RUNNING then
    map[word_of(p)][bit_of(p)] := true;
  end;
end;

rule "clear taken"
  clear_valid
==>
begin
  assert tracker = RUNNING "clear while the map is tested or filled";
  for b: bit_t do
    if clear_mask[b] then
      map[clear_word][b] := false;
    end;
  end;
  clear_valid := false;
  undefine clear_word;
  undefine clear_mask;
end;

rule "fill write"
  tracker = FILLING
==>
begin
  for b: bit_t do
    map[fill_word][b] := true;
  end;
  if fill_word = WORDS - 1 then
    tracker := RUNNING;
    undefine fill_word;
  else
    fill_word := fill_word + 1;
  end;
end;

-- a start of either kind while the other runs is refused and changes nothing
rule "bist start"
  tracker = RUNNING & walker = IDLE
==>
begin
  tracker := TESTING;
  for w: word_t do
    for b: bit_t do
      map[w][b] := false;
    end;
  end;
end;

rule "bist finished"
  tracker = TESTING
==>
begin
  tracker := FILLING;
  fill_word := 0;
end;

-- walker

rule "capture start"
  walker = IDLE & tracker != TESTING
==>
begin
  for p: page_t do
    image[p] := ABSENT;
  end;
  descriptor := 0;
  offset := 0;
  if tracker = FILLING then
    walker := HELD;
  else
    walker := LIVE_CLEAR;
  end;
end;

rule "held start taken"
  walker = HELD & tracker = RUNNING
==>
begin
  walker := LIVE_CLEAR;
end;

rule "live clear"
  walker = LIVE_CLEAR & !clear_valid
==>
begin
  clear_valid := true;
  clear_word := word_of(page_of(descriptor, offset));
  clear_mask := word_mask(descriptor, offset);
  walker := LIVE_COPY;
end;

rule "live clear skipped"
  walker = LIVE_CLEAR
==>
begin
  walker := LIVE_COPY;
end;

rule "live copy"
  walker = LIVE_COPY & !copy_valid & !clear_valid
==>
begin
  start_copy(page_of(descriptor, offset));
  next_live();
end;

rule "live done"
  walker = LIVE_DONE & !freeze_request
==>
begin
  freeze_request := true;
end;

-- the pipeline model shows that every notify sampled by the acknowledge is in the map by then
rule "acknowledge reaches walker"
  walker = LIVE_DONE & frozen & notify_count = 0
==>
begin
  walker_acknowledge := true;
  descriptor := 0;
  offset := 0;
  walker := FROZEN_READ;
end;

-- a read returns the map with every clear taken before it
rule "frozen read"
  walker = FROZEN_READ & !clear_valid
==>
var
  mask: bits_t;
  found: boolean;
begin
  mask := word_mask(descriptor, offset);
  found := false;
  for b: bit_t do
    selected[b] := mask[b] & map[word_of(page_of(descriptor, offset))][b];
    found := found | selected[b];
  end;
  if found then
    walker := FROZEN_CLEAR;
  else
    walker := FROZEN_COPY;
  end;
end;

rule "frozen clear"
  walker = FROZEN_CLEAR & !clear_valid
==>
begin
  clear_valid := true;
  clear_word := word_of(page_of(descriptor, offset));
  clear_mask := selected;
  walker := FROZEN_COPY;
end;

rule "frozen copy"
  walker = FROZEN_COPY & !copy_valid & !clear_valid
  & selected[bit_of(page_of(descriptor, offset))]
==>
begin
  start_copy(page_of(descriptor, offset));
  next_frozen();
end;

rule "frozen page clean"
  walker = FROZEN_COPY & !selected[bit_of(page_of(descriptor, offset))]
==>
begin
  next_frozen();
end;

rule "capture done"
  walker = FROZEN_DONE & !copy_valid
==>
begin
  for d: descriptor_t do
    for o: offset_t do
      assert image[page_of(d, o)] = FRESH "host image differs from memory at freeze";
    end;
  end;
  for p: page_t do
    image[p] := ABSENT;
  end;
  walker := IDLE;
  walker_acknowledge := false;
  freeze_request := false;
  frozen := false;
end;

-- ownership
invariant "test excludes capture"
  tracker = TESTING -> walker = IDLE;

invariant "copies only during a capture"
  copy_valid -> walker != IDLE;

invariant "clears only during a capture"
  clear_valid -> walker != IDLE & walker != HELD;

invariant "writes stop at freeze"
  walker_acknowledge -> frozen & notify_count = 0;

liveness "capture finishes"
  walker = IDLE;

cover "live copy made stale"
  walker = FROZEN_COPY & copy_valid;

cover "start held by the fill"
  walker = HELD;

cover "overlapping descriptors"
  walker = FROZEN_DONE & base[0] = base[1];
