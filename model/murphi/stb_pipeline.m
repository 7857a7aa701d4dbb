-- Vanth-STB store, load and drain pipelines

const
  STORES: 2;
  LINE_ENTRIES: 3;
  SLOTS: 2;
  DRAIN_BOUND: 40;
  -- false: a load already answered with retry for reason 1, 2, 3 or 5 reads no bank
  RETRIED_LOADS_READ_BANKS: false;
  -- true: NO_FORWARD may be written at any edge; false: it stays 0, as in release 1.0
  NO_FORWARD_WRITTEN: true;

type
  -- line g holds one modelled granule at offset g, so it lives in bank g
  granule_t: 0..1;
  byte_t: 0..1;
  value_t: 0..1;
  pipe_t: 0..1;
  line_index_t: 0..LINE_ENTRIES-1;
  order_index_t: 0..LINE_ENTRIES;
  age_t: 0..LINE_ENTRIES+1;
  entry_state_t: enum { FREE, OPEN, DRAINING };
  store_choice_t: enum { NO_STORE, FULL_CAP, PARTIAL, TAG_CLEAR, TAG_SET };
  load_choice_t: enum { NO_LOAD, PLAIN, CAP, CAP_REPLAY };
  beat_kind_t: enum { CLEAR_BEAT, SET_BEAT, TAG_BEAT };
  step_t: enum { NOTHING_SENT, CLEAR_OUT, CLEAR_DONE, DATA_OUT, DATA_DONE, SET_OUT, TAG_OUT };
  bytes_t: array [byte_t] of boolean;
  data_t: array [byte_t] of value_t;

  -- one store in the input flop or the skid slot
  store_t: record
    valid: boolean;
    granule: granule_t;
    kind: store_choice_t;
  end;

  write_stage_t: record
    valid: boolean;
    row: line_index_t;
    bytes: bytes_t;
    value: value_t;
  end;

  line_entry_t: record
    state: entry_state_t;
    granule: granule_t;
    mask: bytes_t;
    tag: boolean;
    held: boolean;
    pending: boolean;
    staged: boolean;
    staged_data: data_t;
    refused: 0..2;
    request: boolean;
  end;

  tag_entry_t: record
    state: entry_state_t;
    held: array [granule_t] of boolean;
    tag: array [granule_t] of boolean;
    request: boolean;
  end;

  -- order queue: 0..LINE_ENTRIES-1 a line entry, LINE_ENTRIES the tag entry
  order_t: record
    count: 0..LINE_ENTRIES+1;
    entry: array [order_index_t] of order_index_t;
  end;

  load_t: record
    valid: boolean;
    granule: granule_t;
    cap: boolean;
    replay: boolean;
    same_offset: boolean;
    store_in_pipe: boolean;
    -- refused by NO_FORWARD in the lookup, with the open entries that it matched
    refused: boolean;
    open_row: 0..LINE_ENTRIES;
    tag_open: boolean;
    line_age: array [line_index_t] of age_t;
    tag_age: age_t;
    -- what the answer must give, with the east image of the load's cycle
    expected: data_t;
    expected_tag: boolean;
    east: data_t;
    east_tag: boolean;
  end;

  line_port_t: record
    valid: boolean;
    granule: granule_t;
    be: bytes_t;
    data: data_t;
  end;

  tag_port_t: record
    valid: boolean;
    kind: beat_kind_t;
    mask: array [granule_t] of boolean;
    tags: array [granule_t] of boolean;
  end;

var
  taken: 0..STORES;
  input_flop: store_t;
  skid: store_t;
  write_stage: write_stage_t;
  sram: array [line_index_t] of data_t;
  lines: array [line_index_t] of line_entry_t;
  tag_entry: tag_entry_t;
  order: order_t;
  sealable: boolean;
  no_forward: boolean;
  drain_out: boolean;
  refuse_out: boolean;
  drain_cycles: 0..DRAIN_BOUND;
  step: step_t;
  line_port: line_port_t;
  tag_port: tag_port_t;
  compare_stage: array [pipe_t] of load_t;
  read_stage: array [pipe_t] of load_t;

  ref_data: array [granule_t] of data_t;
  ref_tag: array [granule_t] of boolean;
  l1d: array [granule_t] of data_t;
  cache_tag: array [granule_t] of boolean;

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

function is_draining(e: order_index_t): boolean;
begin
  if e = LINE_ENTRIES then return tag_entry.state = DRAINING; endif;
  return lines[e].state = DRAINING;
end;

function draining_count(): 0..SLOTS;
var n: 0..SLOTS;
begin
  n := 0;
  for k: order_index_t do
    if k < order.count then
      if is_draining(order.entry[k]) then n := n + 1; endif;
    endif;
  endfor;
  return n;
end;

function any_byte(b: bytes_t): boolean;
begin
  return b[0] | b[1];
end;

function all_bytes(b: bytes_t): boolean;
begin
  return b[0] & b[1];
end;

function is_data_store(k: store_choice_t): boolean;
begin
  return k = FULL_CAP | k = PARTIAL;
end;

function store_writes(k: store_choice_t; b: byte_t): boolean;
begin
  if b = 0 then return is_data_store(k); endif;
  return k = FULL_CAP;
end;

-- the image starts at 1 in byte 0 and 0 in byte 1, so that either store changes it
function store_value(k: store_choice_t): value_t;
begin
  if k = PARTIAL then return 0; endif;
  return 1;
end;

function nothing_held(): boolean;
begin
  return !input_flop.valid & !skid.valid & !write_stage.valid & order.count = 0;
end;

procedure clear_load(var l: load_t);
begin
  undefine l;
  l.valid := false;
end;

procedure append_order(e: order_index_t);
begin
  order.entry[order.count] := e;
  order.count := order.count + 1;
end;

procedure pop_order();
begin
  for k: order_index_t do
    if k + 1 < order.count then order.entry[k] := order.entry[k + 1]; endif;
  endfor;
  order.count := order.count - 1;
  for k: order_index_t do
    if k >= order.count then undefine order.entry[k]; endif;
  endfor;
end;

function load_of(c: load_choice_t): boolean;
begin
  return c != NO_LOAD;
end;

function request_open(): boolean;
begin
  for i: line_index_t do
    if lines[i].state = OPEN then
      if lines[i].request then return true; endif;
    endif;
  endfor;
  if tag_entry.state = OPEN then return tag_entry.request; endif;
  return false;
end;

function any_draining(): boolean;
begin
  return draining_count() > 0;
end;

startstate "reset"
begin
  taken := 0;
  undefine input_flop; input_flop.valid := false;
  undefine skid; skid.valid := false;
  undefine write_stage; write_stage.valid := false;
  undefine sram;
  for i: line_index_t do
    undefine lines[i];
    lines[i].state := FREE;
  endfor;
  undefine tag_entry; tag_entry.state := FREE;
  undefine order; order.count := 0;
  sealable := false;
  no_forward := false;
  drain_out := false;
  refuse_out := false;
  undefine drain_cycles;
  step := NOTHING_SENT;
  undefine line_port; line_port.valid := false;
  undefine tag_port; tag_port.valid := false;
  for p: pipe_t do
    clear_load(compare_stage[p]);
    clear_load(read_stage[p]);
  endfor;
  for g: granule_t do
    for b: byte_t do ref_data[g][b] := 1 - b; l1d[g][b] := 1 - b; endfor;
    ref_tag[g] := false;
    cache_tag[g] := false;
  endfor;
endstartstate;

-- each input is one choice, so that no combination is filtered out
ruleset store_input: 0..8; load_input_0: 0..6; load_input_1: 0..2; ready_input: 0..3; seal: boolean; write_no_forward: boolean do
rule "cycle"
  (!NO_FORWARD_WRITTEN -> !write_no_forward)
  & (store_input != 0 -> taken < STORES & !skid.valid)
  & (load_input_0 != 0 -> (taken < STORES | order.count > 0) & !compare_stage[0].valid & !read_stage[0].valid)
  & (ready_input % 2 = 1 -> line_port.valid)
  & (ready_input >= 2 -> tag_port.valid)
  & (seal -> sealable)
  & (seal | !sealable | !request_open())
  & (drain_out -> !nothing_held() & store_input = 0 & load_input_0 = 0 & load_input_1 = 0
                  & ready_input = (line_port.valid ? 1 : 0) + (tag_port.valid ? 2 : 0) & seal = sealable
                  & write_no_forward = no_forward)
  & (refuse_out -> store_input = 0 & ready_input = (line_port.valid ? 1 : 0) + (tag_port.valid ? 2 : 0)
                   & seal = (request_open() & sealable) & write_no_forward)
==>
var
  dr_accept: boolean;
  tg_accept: boolean;
  freed: age_t;
  bank_load: array [granule_t] of 0..2;
  bank_taken: array [granule_t] of boolean;
  slot: array [0..SLOTS-1] of order_index_t;
  slot_valid: array [0..SLOTS-1] of boolean;
  want: array [0..SLOTS-1] of boolean;
  read_granted: array [0..SLOTS-1] of boolean;
  refused: boolean;
  youngest: array [pipe_t] of 0..LINE_ENTRIES;
  retry: array [pipe_t] of boolean;
  mask: array [pipe_t] of bytes_t;
  holder_age: age_t;
  holds_any: boolean;
  status_tag: array [pipe_t] of boolean;
  has_status: array [pipe_t] of boolean;
  next_compare: array [pipe_t] of load_t;
  g: granule_t;
  e: order_index_t;
  target: 0..LINE_ENTRIES;
  moves: boolean;
  incoming: store_t;
  choice: load_choice_t;
  lg: granule_t;
  new_step: step_t;
  head: order_index_t;
  store: store_choice_t;
  store_granule: granule_t;
  load_0: load_choice_t;
  load_granule_0: granule_t;
  load_1: load_choice_t;
  load_granule_1: granule_t;
begin
  -- decode the inputs of this cycle
  store := NO_STORE;
  store_granule := 0;
  if store_input != 0 then
    store_granule := (store_input - 1) / 4;
    switch (store_input - 1) % 4
    case 0: store := FULL_CAP;
    case 1: store := PARTIAL;
    case 2: store := TAG_CLEAR;
    else store := TAG_SET;
    endswitch;
  endif;
  load_0 := NO_LOAD;
  load_granule_0 := 0;
  if load_input_0 != 0 then
    load_granule_0 := (load_input_0 - 1) / 3;
    switch (load_input_0 - 1) % 3
    case 0: load_0 := PLAIN;
    case 1: load_0 := CAP;
    else load_0 := CAP_REPLAY;
    endswitch;
  endif;
  load_1 := NO_LOAD;
  load_granule_1 := 0;

  -- take beats at the east ports
  dr_accept := line_port.valid & ready_input % 2 = 1;
  tg_accept := tag_port.valid & ready_input >= 2;
  if dr_accept then
    for b: byte_t do
      if line_port.be[b] then
        assert !cache_tag[line_port.granule] "data beat accepted over a set tag";
        l1d[line_port.granule][b] := line_port.data[b];
      endif;
    endfor;
  endif;
  if tg_accept then
    for h: granule_t do
      if tag_port.mask[h] then cache_tag[h] := tag_port.tags[h]; endif;
    endfor;
  endif;

  -- find the staging slots
  for s: 0..SLOTS-1 do
    slot_valid[s] := s < order.count;
    if slot_valid[s] then
      slot_valid[s] := is_draining(order.entry[s]);
    endif;
    if slot_valid[s] then slot[s] := order.entry[s]; else slot[s] := 0; endif;
  endfor;

  -- classify the loads in their read cycle
  for h: granule_t do bank_load[h] := 2; bank_taken[h] := false; endfor;
  for p: pipe_t do
    youngest[p] := LINE_ENTRIES;
    for b: byte_t do mask[p][b] := false; endfor;
    retry[p] := false;
    has_status[p] := false;
    status_tag[p] := false;
    if read_stage[p].valid then
      g := read_stage[p].granule;
      for i: line_index_t do
        if read_stage[p].line_age[i] <= LINE_ENTRIES then
          if youngest[p] = LINE_ENTRIES then
            youngest[p] := i;
          elsif read_stage[p].line_age[i] > read_stage[p].line_age[youngest[p]] then
            youngest[p] := i;
          endif;
        endif;
      endfor;
      if youngest[p] < LINE_ENTRIES then mask[p] := lines[youngest[p]].mask; endif;
      retry[p] := read_stage[p].store_in_pipe | read_stage[p].same_offset | read_stage[p].refused;

      -- older line match with a byte that the youngest lacks
      for i: line_index_t do
        if read_stage[p].line_age[i] <= LINE_ENTRIES & i != youngest[p] then
          for b: byte_t do
            if lines[i].mask[b] & !mask[p][b] then retry[p] := true; endif;
          endfor;
        endif;
      endfor;

      -- youngest tag holder
      holder_age := 0;
      holds_any := false;
      for i: line_index_t do
        if read_stage[p].line_age[i] <= LINE_ENTRIES then
          if any_byte(lines[i].mask) then holds_any := true; endif;
          if lines[i].held then
            holds_any := true;
            if !has_status[p] | read_stage[p].line_age[i] > holder_age then
              has_status[p] := true; holder_age := read_stage[p].line_age[i]; status_tag[p] := lines[i].tag;
            endif;
          endif;
        endif;
      endfor;
      if read_stage[p].tag_age <= LINE_ENTRIES then
        if tag_entry.held[g] then
          holds_any := true;
          if !has_status[p] | read_stage[p].tag_age > holder_age then
            has_status[p] := true; holder_age := read_stage[p].tag_age; status_tag[p] := tag_entry.tag[g];
          endif;
        endif;
      endif;

      -- capability rule
      if read_stage[p].cap & holds_any & !(all_bytes(mask[p]) & has_status[p]) then retry[p] := true; endif;

      -- bank request
      if any_byte(mask[p]) & !read_stage[p].same_offset & (RETRIED_LOADS_READ_BANKS | !retry[p]) then
        bank_load[g] := p;
      endif;
      assert !(read_stage[p].refused & bank_load[g] = p) "load refused by NO_FORWARD reads a bank";

      -- make the open entries that a refused load matched eligible
      if read_stage[p].refused then
        if read_stage[p].open_row < LINE_ENTRIES then
          if lines[read_stage[p].open_row].state = OPEN then lines[read_stage[p].open_row].request := true; endif;
        endif;
        if read_stage[p].tag_open & tag_entry.state = OPEN then tag_entry.request := true; endif;
      endif;
    endif;
  endfor;

  -- pipe 1 is modelled by the bank that its load reads, on the offset that pipe 0 leaves
  if load_input_1 != 0 then
    if bank_load[load_input_1 - 1] = 2 then bank_load[load_input_1 - 1] := 1; endif;
  endif;

  -- drain reads, slot 0 first
  for s: 0..SLOTS-1 do
    want[s] := false;
    read_granted[s] := false;
    if slot_valid[s] & slot[s] < LINE_ENTRIES then
      want[s] := any_byte(lines[slot[s]].mask) & !lines[slot[s]].staged & !lines[slot[s]].pending;
    endif;
  endfor;
  refused := false;
  if want[0] then
    g := lines[slot[0]].granule;
    if bank_load[g] = 2 then
      read_granted[0] := true;
    elsif lines[slot[0]].refused = 2 & (bank_load[g] = 1 | !read_stage[0].replay) then
      read_granted[0] := true;
      bank_taken[g] := true;
    else
      refused := true;
    endif;
  endif;
  if want[1] then
    g := lines[slot[1]].granule;
    read_granted[1] := bank_load[g] = 2 & !(read_granted[0] & lines[slot[0]].granule = g);
  endif;

  -- answer the loads in their read cycle
  for p: pipe_t do
    if read_stage[p].valid then
      g := read_stage[p].granule;
      if bank_taken[g] & bank_load[g] = p then retry[p] := true; endif;

      -- a replay that is refused anyway must not hold the bank the drain waits for
      if refused & bank_load[lines[slot[0]].granule] = p & read_stage[p].replay & retry[p] then
        error "replayed load holds the bank that the oldest staged line waits for, and is retried anyway";
      endif;

      if !retry[p] then
        for b: byte_t do
          if mask[p][b] then
            assert sram[youngest[p]][b] = read_stage[p].expected[b] "forwarded byte is not the newest store";
          else
            assert read_stage[p].east[b] = read_stage[p].expected[b] "L1D byte under an empty mask is stale";
          endif;
        endfor;
        if has_status[p] then
          assert status_tag[p] = read_stage[p].expected_tag "forwarded tag is not the newest";
        else
          assert read_stage[p].east_tag = read_stage[p].expected_tag "tag cache tag under status 0 is stale";
        endif;
        if read_stage[p].cap then
          assert (all_bytes(mask[p]) & has_status[p]) | (!any_byte(mask[p]) & !has_status[p]) "capability answer is neither whole nor empty";
        endif;
      endif;
    endif;
  endfor;

  -- stage the granules that the drain read
  for s: 0..SLOTS-1 do
    if read_granted[s] then
      lines[slot[s]].staged := true;
      for b: byte_t do
        if lines[slot[s]].mask[b] then lines[slot[s]].staged_data[b] := sram[slot[s]][b]; endif;
      endfor;
      lines[slot[s]].refused := 0;
    endif;
  endfor;
  if refused then
    if lines[slot[0]].refused < 2 then lines[slot[0]].refused := lines[slot[0]].refused + 1; endif;
  endif;

  -- compare loads with entries and the store pipe
  for p: pipe_t do
    clear_load(next_compare[p]);
    if compare_stage[p].valid then
      next_compare[p] := compare_stage[p];
      g := compare_stage[p].granule;
      next_compare[p].store_in_pipe := (input_flop.valid & input_flop.granule = g) | (skid.valid & skid.granule = g);
      for i: line_index_t do next_compare[p].line_age[i] := LINE_ENTRIES + 1; endfor;
      next_compare[p].tag_age := LINE_ENTRIES + 1;
      for k: order_index_t do
        if k < order.count then
          e := order.entry[k];
          if e = LINE_ENTRIES then
            next_compare[p].tag_age := k;
          elsif lines[e].granule = g then
            next_compare[p].line_age[e] := k;
          endif;
        endif;
      endfor;

      -- refuse a load with a line match or a tag holder while NO_FORWARD is 1
      next_compare[p].refused := false;
      if no_forward then
        for i: line_index_t do
          if next_compare[p].line_age[i] <= LINE_ENTRIES then next_compare[p].refused := true; endif;
        endfor;
        if next_compare[p].tag_age <= LINE_ENTRIES then
          if tag_entry.held[g] then next_compare[p].refused := true; endif;
        endif;
      endif;
      if next_compare[p].refused then
        next_compare[p].open_row := open_line(g);
        next_compare[p].tag_open := tag_entry.state = OPEN;
      else
        undefine next_compare[p].open_row;
        undefine next_compare[p].tag_open;
      endif;
    endif;
  endfor;

  -- retire the last beat of the oldest entry
  freed := LINE_ENTRIES + 1;
  new_step := step;
  if tg_accept then
    switch step
    case CLEAR_OUT: new_step := CLEAR_DONE;
    case SET_OUT: freed := order.entry[0];
    case TAG_OUT: freed := order.entry[0];
    else error "tag beat accepted with none outstanding";
    endswitch;
    undefine tag_port; tag_port.valid := false;
  endif;
  if dr_accept then
    assert step = DATA_OUT "data beat accepted with none outstanding";
    if lines[order.entry[0]].held & lines[order.entry[0]].tag then
      new_step := DATA_DONE;
    else
      freed := order.entry[0];
    endif;
    undefine line_port; line_port.valid := false;
  endif;

  -- build the next beat; the entry fields are those before this edge
  head := 0;
  if freed <= LINE_ENTRIES then
    new_step := NOTHING_SENT;
    head := 1;
  endif;
  if head < order.count & !line_port.valid & !tag_port.valid then
    e := order.entry[head];
    if is_draining(e) then
      if e = LINE_ENTRIES then
        if new_step = NOTHING_SENT then
          tag_port.valid := true;
          tag_port.kind := TAG_BEAT;
          for h: granule_t do
            tag_port.mask[h] := tag_entry.held[h];
            tag_port.tags[h] := tag_entry.held[h] & tag_entry.tag[h];
          endfor;
          new_step := TAG_OUT;
        endif;
      else
        switch new_step
        case NOTHING_SENT:
          if (lines[e].staged | !any_byte(lines[e].mask)) & !lines[e].pending then
            tag_port.valid := true;
            tag_port.kind := CLEAR_BEAT;
            for h: granule_t do tag_port.mask[h] := h = lines[e].granule & lines[e].held; tag_port.tags[h] := false; endfor;
            new_step := CLEAR_OUT;
          endif;
        case CLEAR_DONE:
          line_port.valid := true;
          line_port.granule := lines[e].granule;
          line_port.be := lines[e].mask;
          for b: byte_t do
            if lines[e].mask[b] then line_port.data[b] := lines[e].staged_data[b]; else line_port.data[b] := 0; endif;
          endfor;
          new_step := DATA_OUT;
        case DATA_DONE:
          tag_port.valid := true;
          tag_port.kind := SET_BEAT;
          for h: granule_t do tag_port.mask[h] := h = lines[e].granule; tag_port.tags[h] := h = lines[e].granule; endfor;
          new_step := SET_OUT;
        else
        endswitch;
      endif;
    endif;
  endif;
  step := new_step;

  -- compare the store in the input flop, and write the bank
  moves := !input_flop.valid;
  target := LINE_ENTRIES;
  if write_stage.valid then
    for b: byte_t do
      if write_stage.bytes[b] then sram[write_stage.row][b] := write_stage.value; endif;
    endfor;
    lines[write_stage.row].pending := false;
  endif;
  undefine write_stage; write_stage.valid := false;
  if input_flop.valid then
    g := input_flop.granule;
    target := open_line(g);
    if is_data_store(input_flop.kind) then
      if target = LINE_ENTRIES then
        target := free_line();
        if target < LINE_ENTRIES then
          lines[target].state := OPEN;
          lines[target].granule := g;
          lines[target].tag := false;
          lines[target].held := false;
          lines[target].pending := false;
          lines[target].request := false;
          for b: byte_t do lines[target].mask[b] := false; endfor;
          append_order(target);
        endif;
      endif;
      if target < LINE_ENTRIES then
        moves := true;
        for b: byte_t do
          if store_writes(input_flop.kind, b) then lines[target].mask[b] := true; endif;
        endfor;
        lines[target].held := true;
        lines[target].tag := input_flop.kind = FULL_CAP;
        lines[target].pending := true;
        write_stage.valid := true;
        write_stage.row := target;
        for b: byte_t do write_stage.bytes[b] := store_writes(input_flop.kind, b); endfor;
        write_stage.value := store_value(input_flop.kind);
        if tag_entry.state = OPEN then tag_entry.held[g] := false; endif;
      endif;
    else
      if target < LINE_ENTRIES then
        moves := true;
        lines[target].held := true;
        lines[target].tag := input_flop.kind = TAG_SET;
        if tag_entry.state = OPEN then tag_entry.held[g] := false; endif;
      elsif tag_entry.state = OPEN then
        moves := true;
        tag_entry.held[g] := true;
        tag_entry.tag[g] := input_flop.kind = TAG_SET;
      elsif tag_entry.state = FREE then
        moves := true;
        tag_entry.state := OPEN;
        tag_entry.request := false;
        for h: granule_t do tag_entry.held[h] := false; tag_entry.tag[h] := false; endfor;
        tag_entry.held[g] := true;
        tag_entry.tag[g] := input_flop.kind = TAG_SET;
        append_order(LINE_ENTRIES);
      endif;
    endif;
  endif;

  -- free the entry whose last beat was taken
  if freed <= LINE_ENTRIES then
    if freed = LINE_ENTRIES then
      tag_entry.state := FREE;
    else
      lines[freed].state := FREE;
    endif;
    pop_order();
  endif;

  -- seal the oldest open entry
  if seal then
    e := order.entry[draining_count()];
    if e = LINE_ENTRIES then
      tag_entry.state := DRAINING;
      undefine tag_entry.request;
    else
      lines[e].state := DRAINING;
      lines[e].staged := false;
      lines[e].refused := 0;
      undefine lines[e].request;
    endif;
  endif;

  -- present new loads, with what they must see
  for p: pipe_t do
    if p = 0 then choice := load_0; lg := load_granule_0; else choice := load_1; lg := load_granule_1; endif;
    read_stage[p] := next_compare[p];
    clear_load(compare_stage[p]);
    if load_of(choice) then
      compare_stage[p].valid := true;
      compare_stage[p].granule := lg;
      compare_stage[p].cap := choice = CAP | choice = CAP_REPLAY;
      compare_stage[p].replay := choice = CAP_REPLAY;
      compare_stage[p].same_offset := p = 1 & load_of(load_0) & load_granule_0 = lg;
      compare_stage[p].expected := ref_data[lg];
      compare_stage[p].expected_tag := ref_tag[lg];
      compare_stage[p].east := l1d[lg];
      compare_stage[p].east_tag := cache_tag[lg];
    endif;
  endfor;

  -- take a store
  incoming.valid := store != NO_STORE;
  if incoming.valid then
    incoming.granule := store_granule;
    incoming.kind := store;
    taken := taken + 1;
    for b: byte_t do
      if store_writes(store, b) then ref_data[store_granule][b] := store_value(store); endif;
    endfor;
    if is_data_store(store) then ref_tag[store_granule] := store = FULL_CAP; else ref_tag[store_granule] := store = TAG_SET; endif;
  else
    undefine incoming;
    incoming.valid := false;
  endif;
  if moves then
    if skid.valid then
      input_flop := skid;
      undefine skid; skid.valid := false;
    else
      input_flop := incoming;
    endif;
  elsif incoming.valid then
    skid := incoming;
  endif;

  sealable := draining_count() < SLOTS & draining_count() < order.count;
  if drain_out then
    assert drain_cycles < DRAIN_BOUND "entries still held after the drain bound with readies at 1";
    drain_cycles := drain_cycles + 1;
  endif;
  if refuse_out & (request_open() | any_draining() | (read_stage[0].valid & read_stage[0].refused)) then
    assert drain_cycles < DRAIN_BOUND "loads still refused by NO_FORWARD after the drain bound";
    drain_cycles := drain_cycles + 1;
  endif;

  -- a write performed at this edge applies to loads in their lookup from the next cycle
  no_forward := write_no_forward;

  -- forget rows and fields that no load will read
  for i: line_index_t do
    if lines[i].state = FREE then
      if !((read_stage[0].valid & read_stage[0].line_age[i] <= LINE_ENTRIES)
           | (read_stage[1].valid & read_stage[1].line_age[i] <= LINE_ENTRIES)) then
        undefine lines[i];
        lines[i].state := FREE;
        undefine sram[i];
      endif;
    elsif lines[i].state = OPEN then
      undefine lines[i].staged;
      undefine lines[i].staged_data;
      undefine lines[i].refused;
    endif;
    for b: byte_t do
      if !isundefined(lines[i].mask[b]) then
        if !lines[i].mask[b] then undefine sram[i][b]; undefine lines[i].staged_data[b]; endif;
      endif;
    endfor;
  endfor;
  if tag_entry.state = FREE then
    if !((read_stage[0].valid & read_stage[0].tag_age <= LINE_ENTRIES)
         | (read_stage[1].valid & read_stage[1].tag_age <= LINE_ENTRIES)) then
      undefine tag_entry;
      tag_entry.state := FREE;
    endif;
  else
    for h: granule_t do
      if !tag_entry.held[h] then undefine tag_entry.tag[h]; endif;
    endfor;
  endif;
end;
endruleset;

invariant "a line has at most one open entry"
  forall i: line_index_t do forall j: line_index_t do
    (i != j & lines[i].state = OPEN & lines[j].state = OPEN) -> lines[i].granule != lines[j].granule
  endforall endforall;

invariant "at most one open holder per granule"
  forall g: granule_t do
    !(open_line(g) < LINE_ENTRIES & tag_entry.state = OPEN & tag_entry.held[g])
  endforall;

invariant "every valid byte has its tag held"
  forall i: line_index_t do
    lines[i].state != FREE & any_byte(lines[i].mask) -> lines[i].held
  endforall;

invariant "draining entries are older than open ones"
  forall k: order_index_t do
    (k < order.count & k >= draining_count()) -> !is_draining(order.entry[k])
  endforall;

invariant "set tag only on data that the tagged store wrote"
  forall g: granule_t do
    cache_tag[g] -> (order.count > 0 | input_flop.valid | skid.valid | (l1d[g][0] = ref_data[g][0] & l1d[g][1] = ref_data[g][1] & ref_tag[g]))
  endforall;

invariant "final images equal the order of stores"
  nothing_held() -> forall g: granule_t do
    l1d[g][0] = ref_data[g][0] & l1d[g][1] = ref_data[g][1] & cache_tag[g] = ref_tag[g]
  endforall;

-- hold readies at 1 from here on and offer nothing more
rule "drain out"
  !drain_out & !refuse_out
==>
begin
  drain_out := true;
  drain_cycles := 0;
end;

-- hold readies and NO_FORWARD at 1 and offer no more stores; loads go on, and
-- entries drain only when a refused load made them eligible
rule "refuse out"
  NO_FORWARD_WRITTEN & !drain_out & !refuse_out
==>
begin
  refuse_out := true;
  drain_cycles := 0;
end;
