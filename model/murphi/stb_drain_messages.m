-- Vanth-STB drain messages

const
  STORES: 5;
  LINE_ENTRIES: 3;
  TAG_ENTRIES: 2;
  SLOTS: 2;

type
  granule_t: 0..1;
  store_id_t: 0..STORES;
  seq_t: 0..STORES;
  line_index_t: 0..LINE_ENTRIES-1;
  tag_index_t: 0..TAG_ENTRIES-1;
  entry_state_t: enum { FREE, OPEN, DRAINING };
  store_kind_t: enum { FULL_CLEAR, FULL_SET, PARTIAL, TAG_CLEAR, TAG_SET };
  beat_kind_t: enum { CLEAR_BEAT, SET_BEAT, TAG_BEAT };
  drain_step_t: enum { OFFER_FIRST, WAIT_CLEAR, OFFER_DATA, WAIT_DATA, OFFER_SET, WAIT_SET, WAIT_TAG };
  observed_t: enum { AT_START, CLEARED, DATA_SEEN };

  -- one granule per line, both lines in one region
  line_entry_t: record
    state: entry_state_t;
    granule: granule_t;
    has_data: boolean;
    data: store_id_t;
    held: boolean;
    tag: boolean;
    seq: seq_t;
  end;

  tag_entry_t: record
    state: entry_state_t;
    held: array [granule_t] of boolean;
    tag: array [granule_t] of boolean;
    seq: seq_t;
  end;

  line_port_t: record
    valid: boolean;
    seq: seq_t;
    granule: granule_t;
    data: store_id_t;
  end;

  tag_port_t: record
    valid: boolean;
    kind: beat_kind_t;
    seq: seq_t;
    mask: array [granule_t] of boolean;
    tags: array [granule_t] of boolean;
  end;

var
  next_store: store_id_t;
  taken: 0..STORES;
  next_seq: seq_t;
  next_leave: seq_t;
  lines: array [line_index_t] of line_entry_t;
  tag_entries: array [tag_index_t] of tag_entry_t;
  step: drain_step_t;
  line_port: line_port_t;
  tag_port: tag_port_t;

  -- reference memory and what the east side shows
  ref_data: array [granule_t] of store_id_t;
  ref_tag: array [granule_t] of boolean;
  tagged_image: array [granule_t] of array [store_id_t] of boolean;
  l1d_data: array [granule_t] of store_id_t;
  cache_tag: array [granule_t] of boolean;
  observed_seq: seq_t;
  observed: observed_t;

-- entry lookup

function open_line(g: granule_t): 0..LINE_ENTRIES;
begin
  for i: line_index_t do
    if lines[i].state = OPEN & lines[i].granule = g then return i; endif;
  endfor;
  return LINE_ENTRIES;
end;

function free_line(): 0..LINE_ENTRIES;
begin
  for i: line_index_t do
    if lines[i].state = FREE then return i; endif;
  endfor;
  return LINE_ENTRIES;
end;

function open_tag_entry(): 0..TAG_ENTRIES;
begin
  for i: tag_index_t do
    if tag_entries[i].state = OPEN then return i; endif;
  endfor;
  return TAG_ENTRIES;
end;

function free_tag_entry(): 0..TAG_ENTRIES;
begin
  for i: tag_index_t do
    if tag_entries[i].state = FREE then return i; endif;
  endfor;
  return TAG_ENTRIES;
end;

function draining_count(): 0..LINE_ENTRIES+TAG_ENTRIES;
var n: 0..LINE_ENTRIES+TAG_ENTRIES;
begin
  n := 0;
  for i: line_index_t do
    if lines[i].state = DRAINING then n := n + 1; endif;
  endfor;
  for i: tag_index_t do
    if tag_entries[i].state = DRAINING then n := n + 1; endif;
  endfor;
  return n;
end;

function line_with_seq(s: seq_t; st: entry_state_t): 0..LINE_ENTRIES;
begin
  for i: line_index_t do
    if lines[i].state = st & lines[i].seq = s then return i; endif;
  endfor;
  return LINE_ENTRIES;
end;

function tag_with_seq(s: seq_t; st: entry_state_t): 0..TAG_ENTRIES;
begin
  for i: tag_index_t do
    if tag_entries[i].state = st & tag_entries[i].seq = s then return i; endif;
  endfor;
  return TAG_ENTRIES;
end;

function store_fits(g: granule_t; k: store_kind_t): boolean;
begin
  if open_line(g) < LINE_ENTRIES then return true; endif;
  if k = TAG_CLEAR | k = TAG_SET then
    return open_tag_entry() < TAG_ENTRIES | free_tag_entry() < TAG_ENTRIES;
  endif;
  return free_line() < LINE_ENTRIES;
end;

function all_done(): boolean;
begin
  if taken < STORES | line_port.valid | tag_port.valid then return false; endif;
  for i: line_index_t do
    if lines[i].state != FREE then return false; endif;
  endfor;
  for i: tag_index_t do
    if tag_entries[i].state != FREE then return false; endif;
  endfor;
  return true;
end;

procedure free_line_entry(i: line_index_t);
begin
  undefine lines[i];
  lines[i].state := FREE;
end;

procedure free_tag(i: tag_index_t);
begin
  undefine tag_entries[i];
  tag_entries[i].state := FREE;
end;

-- reference order of stores
procedure perform(g: granule_t; k: store_kind_t; id: store_id_t);
begin
  switch k
  case FULL_CLEAR: ref_data[g] := id; ref_tag[g] := false;
  case FULL_SET: ref_data[g] := id; ref_tag[g] := true;
  case PARTIAL: ref_data[g] := id; ref_tag[g] := false;
  case TAG_CLEAR: ref_tag[g] := false;
  case TAG_SET: ref_tag[g] := true;
  endswitch;
  if ref_tag[g] then tagged_image[g][ref_data[g]] := true; endif;
end;

startstate "reset"
begin
  next_store := 1;
  taken := 0;
  next_seq := 0;
  next_leave := 0;
  for i: line_index_t do free_line_entry(i); endfor;
  for i: tag_index_t do free_tag(i); endfor;
  step := OFFER_FIRST;
  undefine line_port;
  line_port.valid := false;
  undefine tag_port;
  tag_port.valid := false;
  for g: granule_t do
    ref_data[g] := 0;
    ref_tag[g] := false;
    for w: store_id_t do tagged_image[g][w] := false; endfor;
    l1d_data[g] := 0;
    cache_tag[g] := false;
  endfor;
  observed_seq := 0;
  observed := AT_START;
endstartstate;

-- take one store
ruleset g: granule_t; k: store_kind_t do
  rule "store"
    taken < STORES & store_fits(g, k)
  ==>
  var i: 0..LINE_ENTRIES; q: 0..TAG_ENTRIES; id: store_id_t;
  begin
    id := next_store;
    perform(g, k, id);
    i := open_line(g);
    q := open_tag_entry();
    if k = TAG_CLEAR | k = TAG_SET then
      if i < LINE_ENTRIES then
        lines[i].held := true;
        lines[i].tag := (k = TAG_SET);
        if q < TAG_ENTRIES then tag_entries[q].held[g] := false; endif;
      else
        if q = TAG_ENTRIES then
          q := free_tag_entry();
          tag_entries[q].state := OPEN;
          tag_entries[q].seq := next_seq;
          for h: granule_t do tag_entries[q].held[h] := false; tag_entries[q].tag[h] := false; endfor;
          next_seq := next_seq + 1;
        endif;
        tag_entries[q].held[g] := true;
        tag_entries[q].tag[g] := (k = TAG_SET);
      endif;
    else
      if i = LINE_ENTRIES then
        i := free_line();
        lines[i].state := OPEN;
        lines[i].granule := g;
        lines[i].seq := next_seq;
        next_seq := next_seq + 1;
      endif;
      lines[i].has_data := true;
      lines[i].data := id;
      lines[i].held := true;
      lines[i].tag := (k = FULL_SET);
      if q < TAG_ENTRIES then tag_entries[q].held[g] := false; endif;
    endif;
    next_store := (id + 1) % (STORES + 1);
    taken := taken + 1;
  end;
endruleset;

-- seal the oldest open entry
rule "seal"
  draining_count() < SLOTS & (line_with_seq(next_leave + draining_count(), OPEN) < LINE_ENTRIES
                              | tag_with_seq(next_leave + draining_count(), OPEN) < TAG_ENTRIES)
==>
var s: seq_t; i: 0..LINE_ENTRIES; q: 0..TAG_ENTRIES;
begin
  s := next_leave + draining_count();
  i := line_with_seq(s, OPEN);
  q := tag_with_seq(s, OPEN);
  if i < LINE_ENTRIES then lines[i].state := DRAINING; else tag_entries[q].state := DRAINING; endif;
end;

-- build the next beat of the oldest draining entry
rule "offer beat"
  line_with_seq(next_leave, DRAINING) < LINE_ENTRIES | tag_with_seq(next_leave, DRAINING) < TAG_ENTRIES
==>
var i: 0..LINE_ENTRIES; q: 0..TAG_ENTRIES;
begin
  i := line_with_seq(next_leave, DRAINING);
  q := tag_with_seq(next_leave, DRAINING);
  if i < LINE_ENTRIES then
    switch step
    case OFFER_FIRST:
      tag_port.valid := true;
      tag_port.kind := CLEAR_BEAT;
      tag_port.seq := next_leave;
      for h: granule_t do tag_port.mask[h] := (h = lines[i].granule & lines[i].held); tag_port.tags[h] := false; endfor;
      step := WAIT_CLEAR;
    case OFFER_DATA:
      line_port.valid := true;
      line_port.seq := next_leave;
      line_port.granule := lines[i].granule;
      if lines[i].has_data then line_port.data := lines[i].data; else line_port.data := 0; endif;
      step := WAIT_DATA;
    case OFFER_SET:
      tag_port.valid := true;
      tag_port.kind := SET_BEAT;
      tag_port.seq := next_leave;
      for h: granule_t do tag_port.mask[h] := (h = lines[i].granule); tag_port.tags[h] := (h = lines[i].granule); endfor;
      step := WAIT_SET;
    else
    endswitch;
  elsif step = OFFER_FIRST then
    tag_port.valid := true;
    tag_port.kind := TAG_BEAT;
    tag_port.seq := next_leave;
    for h: granule_t do
      tag_port.mask[h] := tag_entries[q].held[h];
      tag_port.tags[h] := tag_entries[q].held[h] & tag_entries[q].tag[h];
    endfor;
    step := WAIT_TAG;
  endif;
end;

-- tag cache takes a beat
rule "tag cache ready"
  tag_port.valid
==>
var i: 0..LINE_ENTRIES; q: 0..TAG_ENTRIES;
begin
  if observed = DATA_SEEN & tag_port.kind != SET_BEAT & tag_port.seq = observed_seq + 1 then
    observed_seq := observed_seq + 1;
    observed := AT_START;
  endif;
  assert tag_port.seq = observed_seq "tag beat out of entry order";
  switch tag_port.kind
  case CLEAR_BEAT:
    assert observed = AT_START "clear beat not expected";
    observed := CLEARED;
  case SET_BEAT:
    assert observed = DATA_SEEN "set beat not expected";
    observed := AT_START;
    observed_seq := observed_seq + 1;
  case TAG_BEAT:
    assert observed = AT_START "tag entry beat not expected";
    observed_seq := observed_seq + 1;
  endswitch;
  for h: granule_t do
    if tag_port.mask[h] then cache_tag[h] := tag_port.tags[h]; endif;
  endfor;

  i := line_with_seq(next_leave, DRAINING);
  q := tag_with_seq(next_leave, DRAINING);
  switch step
  case WAIT_CLEAR: step := OFFER_DATA;
  case WAIT_SET:
    free_line_entry(i);
    next_leave := next_leave + 1;
    step := OFFER_FIRST;
  case WAIT_TAG:
    free_tag(q);
    next_leave := next_leave + 1;
    step := OFFER_FIRST;
  else
    error "tag port accepted in a step without a tag beat";
  endswitch;
  undefine tag_port;
  tag_port.valid := false;
end;

-- L1D takes a beat
rule "L1D ready"
  line_port.valid
==>
var i: 0..LINE_ENTRIES;
begin
  assert line_port.seq = observed_seq & observed = CLEARED "data beat not expected";
  observed := DATA_SEEN;
  if line_port.data != 0 then
    assert !cache_tag[line_port.granule] "data beat over a set tag";
    l1d_data[line_port.granule] := line_port.data;
  endif;

  i := line_with_seq(next_leave, DRAINING);
  assert step = WAIT_DATA "line port accepted in a step without a data beat";
  if lines[i].held & lines[i].tag then
    step := OFFER_SET;
  else
    free_line_entry(i);
    next_leave := next_leave + 1;
    step := OFFER_FIRST;
  endif;
  undefine line_port;
  line_port.valid := false;
end;

rule "idle"
  all_done()
==>
begin
end;

invariant "no set tag on data the tagged store did not write"
  forall g: granule_t do cache_tag[g] -> tagged_image[g][l1d_data[g]] endforall;

invariant "final images equal the order of stores"
  all_done() -> forall g: granule_t do l1d_data[g] = ref_data[g] & cache_tag[g] = ref_tag[g] endforall;

invariant "at most one open holder per granule"
  forall g: granule_t do
    !((open_line(g) < LINE_ENTRIES & lines[open_line(g)].held)
      & (open_tag_entry() < TAG_ENTRIES & tag_entries[open_tag_entry()].held[g]))
  endforall;

invariant "draining entries are older than open ones"
  forall i: line_index_t do
    lines[i].state = OPEN -> lines[i].seq >= next_leave + draining_count()
  endforall
  & forall q: tag_index_t do
    tag_entries[q].state = OPEN -> tag_entries[q].seq >= next_leave + draining_count()
  endforall;

liveness "every store is taken and every entry leaves"
  all_done();
