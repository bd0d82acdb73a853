const
  -- a nonzero variant removes or changes one rule (Quiberon-CRU model
  -- checking, Counterexamples)
  VARIANT: 0;

  -- configurations, each small enough for the time limit: 0 a two-beat home
  -- line that relocates to a split line, 1 a split line that relocates to one
  -- beat, 2 one beat to a zero line, 3 a zero line to two beats, 4 poisoned
  -- beats, 5 decompressor back-pressure and notices of another line
  CONFIG: 0;

  ENTRIES: 2;
  RELOCATIONS: CONFIG = 5 ? 0 : 1;
  WRITES: CONFIG >= 4 ? 0 : 1;
  POISONS: CONFIG = 4 ? 1 : 0;
  OTHER_LINE: CONFIG = 5 ? 1 : 0;
  BACKPRESSURE: CONFIG = 5 ? 1 : 0;
  PLAN_FIRST: CONFIG = 1 ? 3 : ((CONFIG = 2 | CONFIG = 4) ? 1 : (CONFIG = 3 ? 2 : 0));
  PLAN_LAST: CONFIG = 0 ? 0 : (CONFIG = 1 ? 3 : (CONFIG = 2 ? 1 : (CONFIG = 5 ? 3 : 2)));
  CREDITS: 1;
  OUTPUT: 3;
  BOUND: 8;

type
  entry_t: 0..ENTRIES-1;
  slot_t: 0..1;
  line_t: 0..1;
  layout_t: 0..RELOCATIONS;
  word_t: -1..RELOCATIONS;
  guess_t: -1..RELOCATIONS;
  version_t: 0..WRITES;
  value_t: -1..WRITES;
  count_t: 0..2;
  age_t: 0..BOUND+1;
  wait_t: 0..3;
  credit_t: 0..CREDITS;
  output_t: 0..OUTPUT;
  plan_t: PLAN_FIRST..PLAN_LAST;
  entry_set: array [entry_t] of boolean;
  shape_t: enum { zero, one, two, split };
  state_t: enum { free, lookup, held, waiting, serve, replay, issue, data, complete, drain };
  notice_t: enum { none, post, retire, start, land };
  kind_t: enum { speculative, verified, metadata };
  verdict_t: enum { confirm, cancel, proceed };
  return_t: enum { no_return, part0, part1, meta };
  command_state_t: enum { closed, pending, issued };

  entry_r: record
    state: state_t;
    since: version_t;
    count: count_t;
    drop: boolean;
    verified: boolean;
    unverified: boolean;
    done: boolean;
    poison: boolean;
    part: boolean;
    half: boolean;
    owner: boolean;
    meta_send: boolean;
    meta_open: boolean;
    stale: boolean;
    loc: word_t;
    slot: slot_t;
    wait_owner: entry_t;
    value: value_t;
    first_poison: boolean;
  end;

  intake_r: record
    valid: boolean;
    replay: boolean;
    entry: entry_t;
    since: version_t;
    age: age_t;
  end;

  l1_r: record
    valid: boolean;
    replay: boolean;
    entry: entry_t;
    since: version_t;
    age: age_t;
    clean: boolean;
    held: boolean;
    hit: boolean;
    word: word_t;
  end;

  stage_r: record
    valid: boolean;
    entry: entry_t;
    age: age_t;
    marked: boolean;
    hit: boolean;
    word: word_t;
    guess: guess_t;
    speculated: boolean;
  end;

  command_r: record
    valid: boolean;
    kind: kind_t;
    entry: entry_t;
    part: slot_t;
    beats: count_t;
    layout: word_t;
    age: age_t;
  end;

  verdict_r: record
    valid: boolean;
    entry: entry_t;
    kind: verdict_t;
  end;

  return_r: record
    valid: boolean;
    meta: boolean;
    entry: entry_t;
    beat: slot_t;
    poison: boolean;
    value: value_t;
    word: word_t;
  end;

  unit_r: record
    -- intake
    nt: notice_t;
    nt_line: line_t;
    reloc_valid: boolean;
    write_valid: boolean;
    write_line: line_t;
    ready: boolean;
    free_count: 0..ENTRIES;
    skid_valid: boolean;
    skid_since: version_t;
    i1: intake_r;
    l1: l1_r;

    -- metadata cache, one set of one way
    refill_valid: boolean;
    refill_word: word_t;
    mark_valid: boolean;
    way_valid: boolean;
    way_word: word_t;
    late_land: boolean;

    -- locator
    l2: stage_r;
    l3: stage_r;
    v1: stage_r;
    v2: stage_r;
    search: entry_set;

    -- read table
    entry: array [entry_t] of entry_r;
    split_busy: array [slot_t] of boolean;
    split_owner: array [slot_t] of entry_t;
    table_refill: word_t;
    serve_valid: boolean;
    serve_entry: entry_t;
    check_valid: boolean;
    check_entry: entry_t;
    check_ok: boolean;
    rp_valid: boolean;
    rp_entry: entry_t;
    rp_pointer: entry_t;

    -- issue
    credit_pulse: boolean;
    credits: credit_t;
    pick_valid: boolean;
    pick_entry: entry_t;
    pick_pointer: entry_t;
    page_ok: boolean;
    cmd: command_r;
    vrd: verdict_r;

    -- return
    ret: return_r;
    r2_straight: boolean;
    r2_hold: boolean;
    hold_valid: boolean;
    hold_entry: entry_t;
    hold_pointer: entry_t;
    read_valid: boolean;
    read_entry: entry_t;
    out_count: output_t;
  end;

  data_command_r: record
    state: command_state_t;
    beats: count_t;
    value: value_t;
    age: age_t;
    wait: wait_t;
  end;

  meta_command_r: record
    state: command_state_t;
    word: word_t;
  end;

  input_r: record
    notice: notice_t;
    notice_line: line_t;
    request: boolean;
    dc_ready: boolean;
  end;

var
  plan: plan_t;
  step: 0..1;
  input: input_r;
  u: unit_r;

  data_command: array [entry_t] of array [slot_t] of data_command_r;
  meta_command: array [entry_t] of meta_command_r;
  burst_valid: boolean;
  burst_entry: entry_t;
  burst_part: slot_t;
  poisons: 0..POISONS;

  version: version_t;
  writing: array [line_t] of boolean;
  dram_layout: layout_t;
  relocating: boolean;

-- line placement
-- each plan gives the line's shape before and after the relocation, and
-- whether the codes of lines 0 to L all equal the line's own code, which is
-- what the refill check of a proceeded read compares
function plan_shape(chosen: plan_t; layout: layout_t): shape_t;
begin
  switch chosen
  case 0:
    return layout = 0 ? two : split;
  case 1:
    return layout = 0 ? one : zero;
  case 2:
    return layout = 0 ? zero : two;
  else
    return layout = 0 ? split : one;
  end;
end;

function plan_uniform(chosen: plan_t; layout: layout_t): boolean;
begin
  switch chosen
  case 0:
    return layout = 0;
  case 1:
    return layout = 0;
  case 2:
    return false;
  else
    return layout = 1;
  end;
end;

function shape(word: word_t): shape_t;
begin
  return word < 0 ? one : plan_shape(plan, word);
end;

function uniform(word: word_t): boolean;
begin
  return word >= 0 & plan_uniform(plan, word);
end;

-- a shape that some plan of the configuration gives the line
function planned(wanted: shape_t): boolean;
begin
  return exists chosen: plan_t do
           exists layout: layout_t do plan_shape(chosen, layout) = wanted end
         end;
end;

-- a plan with a prediction that passes the refill check
function planned_uniform(): boolean;
begin
  return exists chosen: plan_t do
           exists layout: layout_t do
             plan_uniform(chosen, layout)
             & (plan_shape(chosen, layout) = one | plan_shape(chosen, layout) = two)
           end
         end;
end;

function speculable(guess: guess_t): boolean;
begin
  return guess >= 0 & (shape(guess) = one | shape(guess) = two);
end;

function command_beats(word: word_t): count_t;
begin
  return shape(word) = two ? 2 : 1;
end;

-- dram contents
function line_value(layout: word_t): value_t;
begin
  if layout = dram_layout & !relocating & !writing[0] then
    return version;
  else
    return -1;
  end;
end;

function combine(first: value_t; second: value_t): value_t;
begin
  return first = second ? first : -1;
end;

function lowest(bits: entry_set): entry_t;
begin
  for i: entry_t do
    if bits[i] then
      return i;
    end;
  end;
  return 0;
end;

function any(bits: entry_set): boolean;
begin
  return exists i: entry_t do bits[i] end;
end;

function rotate(bits: entry_set; pointer: entry_t): entry_t;
begin
  for i: entry_t do
    if bits[i] & i >= pointer then
      return i;
    end;
  end;
  return lowest(bits);
end;

function next_entry(e: entry_t): entry_t;
begin
  return e = ENTRIES-1 ? 0 : e + 1;
end;

-- a line complete and verified is not marked, unless a poisoned refill
-- completed it while its beats still drain
function live(x: entry_r): boolean;
begin
  return x.state != free & x.state != drain
         & (x.state != complete | (x.poison & x.count != 0));
end;

procedure clear_entry(var x: entry_r);
begin
  x.state := free;
  undefine x.since;
  x.count := 0;
  x.drop := false;
  x.verified := false;
  x.unverified := false;
  x.done := false;
  x.poison := false;
  x.part := false;
  x.half := false;
  x.owner := false;
  x.meta_send := false;
  x.meta_open := false;
  x.stale := false;
  undefine x.loc;
  undefine x.slot;
  undefine x.wait_owner;
  undefine x.value;
  x.first_poison := false;
end;

procedure clear_stage(var s: stage_r);
begin
  s.valid := false;
  undefine s.entry;
  undefine s.age;
  undefine s.marked;
  undefine s.hit;
  undefine s.word;
  undefine s.guess;
  undefine s.speculated;
end;

procedure close_data(var c: data_command_r);
begin
  c.state := closed;
  undefine c.beats;
  undefine c.value;
  undefine c.age;
  undefine c.wait;
end;

function zero_value(word: word_t): value_t;
begin
  return word = dram_layout ? version : -1;
end;

function serve_ok(refill: word_t; loc: word_t): boolean;
begin
  return refill = loc & uniform(loc);
end;

procedure clear_input();
begin
  step := 0;
  undefine input.notice;
  undefine input.notice_line;
  undefine input.request;
  undefine input.dc_ready;
end;

-- a line as it enters the output stage, which counts as its delivery
procedure deliver(var x: entry_r; count: count_t; poison: boolean; var value: value_t);
begin
  if x.state = free | x.state = drain then
    error "line delivered twice";
  end;
  if count != 0 then
    error "line delivered with beats in DRAM";
  end;
  if poison then
    if poisons = POISONS then
      error "line poisoned without a poisoned beat";
    end;
  elsif isundefined(value) then
    error "line delivered without its data";
  elsif value < 0 then
    error "corrupt line delivered";
  elsif value < x.since then
    error "line older than its read delivered";
  end;
end;

ruleset chosen: plan_t do
  startstate "plan"
  begin
    plan := chosen;
    clear_input();
    for e: entry_t do
      clear_entry(u.entry[e]);
      for q: slot_t do
        close_data(data_command[e][q]);
      end;
      meta_command[e].state := closed;
      undefine meta_command[e].word;
      u.search[e] := false;
    end;
    u.nt := none;
    undefine u.nt_line;
    u.reloc_valid := false;
    u.write_valid := false;
    undefine u.write_line;
    u.ready := false;
    u.free_count := 0;
    u.skid_valid := false;
    undefine u.skid_since;
    u.i1.valid := false;
    undefine u.i1.replay;
    undefine u.i1.entry;
    undefine u.i1.since;
    undefine u.i1.age;
    u.l1.valid := false;
    undefine u.l1.replay;
    undefine u.l1.entry;
    undefine u.l1.since;
    undefine u.l1.age;
    undefine u.l1.clean;
    undefine u.l1.held;
    undefine u.l1.hit;
    undefine u.l1.word;
    u.refill_valid := false;
    undefine u.refill_word;
    u.mark_valid := false;
    u.way_valid := false;
    undefine u.way_word;
    u.late_land := false;
    clear_stage(u.l2);
    clear_stage(u.l3);
    clear_stage(u.v1);
    clear_stage(u.v2);
    for s: slot_t do
      u.split_busy[s] := false;
      undefine u.split_owner[s];
    end;
    undefine u.table_refill;
    u.serve_valid := false;
    undefine u.serve_entry;
    u.check_valid := false;
    undefine u.check_entry;
    undefine u.check_ok;
    u.rp_valid := false;
    undefine u.rp_entry;
    u.rp_pointer := 0;
    u.credit_pulse := false;
    u.credits := 0;
    u.pick_valid := false;
    undefine u.pick_entry;
    u.pick_pointer := 0;
    u.page_ok := false;
    u.cmd.valid := false;
    undefine u.cmd.kind;
    undefine u.cmd.entry;
    undefine u.cmd.part;
    undefine u.cmd.beats;
    undefine u.cmd.layout;
    undefine u.cmd.age;
    u.vrd.valid := false;
    undefine u.vrd.entry;
    undefine u.vrd.kind;
    u.ret.valid := false;
    undefine u.ret.meta;
    undefine u.ret.entry;
    undefine u.ret.beat;
    undefine u.ret.poison;
    undefine u.ret.value;
    undefine u.ret.word;
    u.r2_straight := false;
    u.r2_hold := false;
    u.hold_valid := false;
    undefine u.hold_entry;
    u.hold_pointer := 0;
    u.read_valid := false;
    undefine u.read_entry;
    u.out_count := 0;

    burst_valid := false;
    undefine burst_entry;
    undefine burst_part;
    poisons := POISONS;
    version := 0;
    for l: line_t do
      writing[l] := false;
    end;
    dram_layout := 0;
    relocating := false;
  end;
end;

-- inputs of one cycle, chosen in a step of their own because every rule
-- instance costs a copy of the state, and no credit input because the
-- scheduler returns each credit as soon as the unit can hold it
ruleset notice: notice_t; notice_line: line_t; request: boolean; dc_ready: boolean do
  rule "inputs"
    step = 0
    & (notice = none -> notice_line = 0)
    & (notice_line = 1 -> OTHER_LINE = 1)
    & (notice = post -> (!writing[0] & !writing[1] & (notice_line = 0 -> version < WRITES)))
    & (notice = retire -> writing[notice_line])
    & (notice = start -> (notice_line = 0 & !relocating & dram_layout < RELOCATIONS))
    & (notice = land -> (notice_line = 0 & relocating))
    & (request -> u.ready)
    & (dc_ready -> u.out_count > 0)
    & ((BACKPRESSURE = 0 & u.out_count > 0) -> dc_ready)
  ==>
  begin
    input.notice := notice;
    if notice = post | notice = retire then
      input.notice_line := notice_line;
    end;
    input.request := request;
    input.dc_ready := dc_ready;
    step := 1;
  end;
end;

-- one clock edge after the inputs of the cycle before it, with the beat
-- that the scheduler returns in that cycle
ruleset guess: guess_t; returned: return_t; returned_entry: entry_t; poisoned: boolean do
rule "edge"
  step = 1
  & (guess >= 0 -> (u.l1.valid & !u.l1.held & (u.l1.clean | (VARIANT = 15 & u.l1.replay))
                    & speculable(guess)))
  & (returned = no_return -> (returned_entry = 0 & !poisoned & !burst_valid))
  & (returned = part0 -> (data_command[returned_entry][0].state = issued
                          & (!burst_valid | (burst_entry = returned_entry & burst_part = 0))))
  & (returned = part1 -> (data_command[returned_entry][1].state = issued
                          & (!burst_valid | (burst_entry = returned_entry & burst_part = 1))))
  & (returned = meta -> (meta_command[returned_entry].state = issued & !burst_valid))
  & (poisoned -> poisons > 0)
==>
var notice: notice_t;
var notice_line: line_t;
var credit, request, dc_ready: boolean;
var p: unit_r;
var part: slot_t;
var beat: slot_t;
var beat_value: value_t;
var beat_word: word_t;
var notice_start, notice_land, notice_post, notice_retire, marks, late_marks, land_clear: boolean;
var mark, meta_mark, owner_live, free_left, replay_left, serve_next: entry_set;
var meta_request, data_request, candidates: entry_set;
var ret_data, ret_meta, stale_back, meta_fresh, meta_poisoned, rf_valid: boolean;
var keep, ret_complete, ret_split, ret_two, line_poison: boolean;
var leave, arrive, out_room, straight, hold_write, hold_read: boolean;
var result_marked, result_confirm, speculated_open, owner_found, new_owner: boolean;
var owner_index: entry_t;
var spec_grant, pick_meta, pick_data, pick_ready, pick_split, pick_part: boolean;
var needs_page, other_send, repick, split_take, split_done, release: boolean;
var take_slot: slot_t;
var new_in_l1, rp_ready, match, lookup_hit: boolean;
var promised, free_now, free_next: -1..ENTRIES+3;
var alloc, result, taken, data_back, meta_back, finished, stored, sent_data, sent_meta_here: boolean;
var delivered, wake, wake_poison, served, replaced, mismatch, discard, release_held: boolean;
var count: -1..4;
var credits: -1..CREDITS+1;
var output: -1..OUTPUT+2;
begin
  p := u;
  notice := input.notice;
  notice_line := (notice = post | notice = retire) ? input.notice_line : 0;
  credit := p.credits + (p.credit_pulse ? 1 : 0) < CREDITS;
  request := input.request;
  dc_ready := input.dc_ready;
  clear_input();

  -- scheduler returns a beat read before any notice of this cycle
  beat := 0;
  undefine beat_value;
  undefine beat_word;
  if returned = part0 | returned = part1 then
    part := returned = part0 ? 0 : 1;
    beat := burst_valid ? 1 : 0;
    alias command: data_command[returned_entry][part] do
      beat_value := command.value;
      command.beats := command.beats - 1;
      if command.beats = 0 then
        close_data(command);
        burst_valid := false;
        undefine burst_entry;
        undefine burst_part;
      else
        burst_valid := true;
        burst_entry := returned_entry;
        burst_part := part;
      end;
    end;
  elsif returned = meta then
    beat_word := poisoned ? -1 : meta_command[returned_entry].word;
    meta_command[returned_entry].state := closed;
    undefine meta_command[returned_entry].word;
  end;
  if poisoned then
    poisons := poisons - 1;
  end;

  -- engine posts a notice before it changes dram
  if notice = post then
    writing[notice_line] := true;
    if notice_line = 0 then
      version := version + 1;
    end;
  elsif notice = retire then
    writing[notice_line] := false;
  elsif notice = start then
    relocating := true;
  elsif notice = land then
    relocating := false;
    dram_layout := dram_layout + 1;
  end;
  if (notice = post & notice_line = 0) | notice = start then
    for x: entry_t do
      for q: slot_t do
        if data_command[x][q].state != closed then
          data_command[x][q].value := -1;
        end;
      end;
      if notice = start & meta_command[x].state != closed then
        meta_command[x].word := -1;
      end;
    end;
  end;

  -- scheduler takes the command and samples the verdict, where a cancel
  -- frees its ID only for a later cycle
  for x: entry_t do
    alias command: data_command[x][0] do
      if command.state = pending then
        command.age := command.age = BOUND+1 ? BOUND+1 : command.age + 1;
        command.wait := command.wait = 3 ? 3 : command.wait + 1;
      end;
    end;
  end;
  if p.cmd.valid then
    if p.cmd.kind = metadata then
      if meta_command[p.cmd.entry].state != closed then
        error "two open commands with one ID";
      end;
    elsif data_command[p.cmd.entry][p.cmd.part].state != closed then
      error "two open commands with one ID";
    end;
  end;
  if p.vrd.valid then
    alias command: data_command[p.vrd.entry][0] do
      if command.state != pending then
        error "verdict for an ID that the scheduler does not hold";
      end;
      if command.wait != 2 then
        error "verdict not two cycles after its command";
      end;
      if command.age > BOUND then
        error "verdict more than 8 cycles after its request";
      end;
      if p.vrd.kind = cancel then
        close_data(command);
      else
        command.state := issued;
        undefine command.age;
        undefine command.wait;
      end;
    end;
  end;
  for x: entry_t do
    if data_command[x][0].state = pending then
      if data_command[x][0].wait >= 2 then
        error "speculative command without its verdict";
      end;
    end;
  end;
  if p.cmd.valid then
    if p.cmd.kind = metadata then
      meta_command[p.cmd.entry].state := issued;
      meta_command[p.cmd.entry].word := relocating ? -1 : dram_layout;
    else
      alias command: data_command[p.cmd.entry][p.cmd.part] do
        command.beats := p.cmd.beats;
        command.value := line_value(p.cmd.layout);
        if p.cmd.kind = speculative then
          command.state := pending;
          command.age := p.cmd.age = BOUND+1 ? BOUND+1 : p.cmd.age + 1;
          command.wait := 0;
        else
          command.state := issued;
        end;
      end;
    end;
  end;

  -- notice register N and the marks it makes this cycle
  notice_start := p.nt = start;
  notice_land := p.nt = land;
  notice_post := p.nt = post & p.nt_line = 0;
  notice_retire := p.nt = retire & p.nt_line = 0;
  marks := (notice_start & VARIANT != 1) | notice_post;
  late_marks := marks & VARIANT != 7;
  for x: entry_t do
    mark[x] := marks & live(p.entry[x]);
    if VARIANT = 11 & notice_start & p.entry[x].done & p.entry[x].state != waiting then
      mark[x] := false;
    end;
    meta_mark[x] := notice_start & p.entry[x].state != free;
  end;
  if VARIANT = 2 then
    land_clear := false;
  elsif VARIANT = 12 then
    land_clear := p.late_land;
  else
    land_clear := notice_land;
  end;

  -- return port register R1
  ret_data := p.ret.valid & !p.ret.meta;
  ret_meta := p.ret.valid & p.ret.meta;
  stale_back := false;
  if ret_meta then
    if VARIANT = 4 then
      stale_back := p.entry[p.ret.entry].drop;
    else
      stale_back := p.entry[p.ret.entry].stale;
    end;
  end;
  if VARIANT = 13 then
    meta_fresh := ret_meta & !stale_back;
    meta_poisoned := false;
  else
    meta_fresh := ret_meta & !stale_back & !p.ret.poison;
    meta_poisoned := ret_meta & !stale_back & p.ret.poison;
  end;
  rf_valid := meta_fresh & !notice_start;

  keep := false;
  ret_complete := false;
  ret_split := false;
  ret_two := false;
  line_poison := false;
  if ret_data then
    alias target: p.entry[p.ret.entry] do
      if target.count = 0 then
        error "data beat for an ID with no beats in DRAM";
      end;
      keep := !target.drop;
      if keep then
        ret_split := shape(target.loc) = split;
        ret_two := shape(target.loc) = two;
        if ret_split then
          ret_complete := target.half;
        elsif ret_two then
          ret_complete := p.ret.beat = 1;
        else
          ret_complete := true;
        end;
      end;
    end;
  end;

  -- output stage and hold buffer port
  leave := p.out_count > 0 & dc_ready;
  arrive := p.r2_straight | p.read_valid;
  if VARIANT = 16 then
    out_room := !p.read_valid & p.out_count <= 2;
  else
    out_room := !p.read_valid & p.out_count + (p.r2_straight ? 1 : 0) <= 2;
  end;
  straight := false;
  if ret_complete then
    straight := p.entry[p.ret.entry].verified & out_room & !mark[p.ret.entry];
  end;
  hold_write := ret_complete & !straight;
  hold_read := p.hold_valid & (!p.r2_hold | VARIANT = 20) & p.out_count + (arrive ? 1 : 0) <= 2;
  if ret_complete then
    if p.entry[p.ret.entry].verified & out_room then
      hold_read := false;
    end;
  end;

  -- lookup result at V2, with a mark that N makes now
  result_marked := false;
  result_confirm := false;
  speculated_open := false;
  owner_found := false;
  new_owner := false;
  owner_index := 0;
  if p.v2.valid then
    result_marked := p.v2.marked | late_marks;
    if p.v2.speculated then
      result_confirm := p.v2.hit & !result_marked;
      if result_confirm then
        result_confirm := p.v2.word = p.v2.guess;
      end;
      speculated_open := !result_marked & (result_confirm | !p.v2.hit);
    end;
    for x: entry_t do
      owner_live[x] := p.search[x] & p.entry[x].owner;
      if ret_meta & p.ret.entry = x & !stale_back & VARIANT != 18 then
        owner_live[x] := false;
      end;
    end;
    owner_found := any(owner_live);
    owner_index := lowest(owner_live);
    new_owner := !result_marked & !p.v2.hit & !owner_found;
  end;

  -- command channel
  spec_grant := p.l3.valid & p.credits > 0;
  if spec_grant then
    spec_grant := p.l3.guess >= 0;
  end;
  for x: entry_t do
    alias was: p.entry[x] do
      meta_request[x] := was.meta_send & !was.meta_open;
      data_request[x] := false;
      if was.state = issue then
        data_request[x] := was.part
                           | ((was.count = 0 | VARIANT = 14)
                              & (shape(was.loc) != split | !p.split_busy[0] | !p.split_busy[1]));
      end;
    end;
  end;
  pick_meta := false;
  pick_data := false;
  pick_split := false;
  pick_part := false;
  if p.pick_valid then
    pick_meta := meta_request[p.pick_entry];
    pick_data := data_request[p.pick_entry];
    if pick_data then
      pick_split := shape(p.entry[p.pick_entry].loc) = split;
      pick_part := p.entry[p.pick_entry].part;
    end;
  end;
  pick_ready := pick_meta | pick_data;
  needs_page := pick_meta | (pick_split & !pick_part);
  other_send := pick_ready & p.credits > 0 & !spec_grant & (p.page_ok | !needs_page);
  repick := !pick_ready | (other_send & !(!pick_meta & pick_split & !pick_part));
  split_take := other_send & !pick_meta & pick_split & !pick_part;
  take_slot := p.split_busy[0] ? 1 : 0;
  split_done := ret_complete & ret_split;

  -- intake register I1 and its ordering match
  new_in_l1 := p.l1.valid & !p.l1.replay;
  for x: entry_t do
    free_left[x] := p.entry[x].state = free & !(new_in_l1 & p.l1.entry = x);
  end;
  rp_ready := !p.skid_valid;
  match := false;
  if p.i1.valid & !(VARIANT = 19 & p.i1.replay) then
    match := (p.reloc_valid & !notice_land)
             | (p.write_valid & p.nt != retire & p.write_line = 0)
             | ((notice_start | notice_post) & VARIANT != 9);
  end;
  lookup_hit := (p.way_valid | p.mark_valid) & !land_clear & !p.refill_valid;

  -- read-table entries
  for x: entry_t do
    alias old: p.entry[x]; new: u.entry[x] do
      alloc := p.l1.valid & p.l1.entry = x;
      result := p.v2.valid & p.v2.entry = x;
      taken := p.rp_valid & rp_ready & p.rp_entry = x;
      data_back := ret_data & p.ret.entry = x;
      meta_back := ret_meta & p.ret.entry = x;
      finished := ret_complete & p.ret.entry = x;
      stored := keep & p.ret.entry = x & ret_split & !old.half;
      sent_data := other_send & !pick_meta & p.pick_entry = x;
      sent_meta_here := other_send & pick_meta & p.pick_entry = x;
      delivered := finished & straight;
      if p.read_valid then
        delivered := delivered | p.read_entry = x;
      end;
      wake := false;
      wake_poison := false;
      if old.state = waiting then
        wake := meta_fresh & old.wait_owner = p.ret.entry;
        wake_poison := meta_poisoned & old.wait_owner = p.ret.entry;
      end;
      served := false;
      if p.check_valid then
        served := p.check_entry = x & old.state = serve;
      end;
      replaced := old.state = serve & meta_fresh & !served;
      if p.serve_valid then
        replaced := replaced & p.serve_entry != x;
      end;
      mismatch := false;
      if result & !result_marked & p.v2.hit & old.unverified then
        mismatch := old.loc != p.v2.word;
      end;
      discard := mark[x] | mismatch | (wake_poison & !mark[x]);
      release_held := (notice_land | notice_retire) & old.state = held;

      if result & old.state != lookup then
        error "lookup result for an entry that is not in lookup";
      end;
      if alloc & !p.l1.replay & old.state != free then
        error "new read given an entry in use";
      end;
      if alloc & p.l1.replay & old.state != lookup then
        error "replay for an entry that is not in lookup";
      end;

      -- beats in dram
      count := old.count;
      if data_back then
        count := old.count - 1;
      end;
      if sent_data then
        if VARIANT = 17 then
          count := old.count + command_beats(old.loc);
        else
          count := count + command_beats(old.loc);
        end;
        new.part := shape(old.loc) = split;
      end;
      if result & speculated_open then
        count := command_beats(p.v2.hit ? p.v2.word : p.v2.guess);
      end;
      if count > 2 then
        error "more than two beats of an entry in DRAM";
      end;

      -- line data, merged from its beats or parts
      if data_back & keep then
        if ret_split then
          if !p.split_busy[old.slot] | p.split_owner[old.slot] != x then
            error "split part merged in another line's split register";
          end;
        end;
        if (ret_split & !old.half) | (ret_two & p.ret.beat = 0) then
          new.value := p.ret.value;
          new.first_poison := p.ret.poison;
        elsif ret_split | ret_two then
          if isundefined(old.value) then
            error "second beat of a line without the first";
          end;
          new.value := combine(old.value, p.ret.value);
          line_poison := p.ret.poison | old.first_poison;
        else
          new.value := p.ret.value;
          line_poison := p.ret.poison;
        end;
      end;
      if finished then
        new.poison := line_poison;
        new.done := !old.verified;
      end;
      if stored then
        new.half := true;
      end;
      if delivered & finished then
        deliver(new, count, line_poison, new.value);
      end;

      -- marks, mismatches and poisoned refills drop the data of the entry
      if discard then
        new.verified := false;
        new.unverified := false;
        new.done := false;
        undefine new.value;
        new.poison := false;
        new.half := false;
        new.first_poison := false;
      end;

      -- new read
      if alloc & !p.l1.replay then
        new.since := p.l1.since;
        new.verified := false;
        new.unverified := false;
        new.done := false;
        new.poison := false;
        new.part := false;
        new.half := false;
      end;

      switch old.state
      case free, lookup:
        if alloc & !p.l1.held then
          new.state := lookup;
        elsif alloc & (notice_land | notice_retire) & VARIANT != 10 then
          new.state := replay;
        elsif alloc then
          new.state := held;
        elsif result then
          new.part := false;
          new.half := false;
          if result_marked then
            new.state := replay;
          elsif p.v2.hit then
            new.verified := true;
            if shape(p.v2.word) = zero then
              new.state := complete;
              new.value := zero_value(p.v2.word);
            elsif old.unverified & old.loc = p.v2.word then
              new.unverified := false;
              new.state := (old.done | finished) ? complete : data;
            elsif result_confirm then
              new.state := data;
            else
              new.state := issue;
            end;
          else
            new.state := waiting;
            if speculated_open then
              new.unverified := true;
            end;
          end;
        elsif VARIANT = 8 & mark[x] & !(p.i1.valid & p.i1.replay & p.i1.entry = x)
              & !(p.l1.valid & p.l1.entry = x) then
          new.state := replay;
        end;
      case held:
        if release_held then
          new.state := replay;
        end;
      case waiting:
        if mark[x] then
          new.state := replay;
        elsif wake & old.unverified then
          new.state := serve;
        elsif wake then
          new.state := replay;
        elsif wake_poison then
          new.state := complete;
          new.poison := true;
        end;
      case serve:
        if mark[x] | replaced | (served & !p.check_ok) then
          new.state := replay;
        elsif served then
          new.verified := true;
          new.unverified := false;
          new.state := (old.done | finished) ? complete : data;
        end;
      case replay:
        if taken then
          new.state := lookup;
        end;
      case issue:
        if mark[x] then
          new.state := replay;
        elsif sent_data & (shape(old.loc) != split | old.part) then
          new.state := data;
        end;
      case data:
        if mark[x] then
          new.state := replay;
        elsif finished & delivered then
          new.state := drain;
        elsif finished then
          new.state := complete;
        end;
      case complete:
        if mark[x] then
          new.state := replay;
        elsif delivered then
          new.state := drain;
        end;
      else
      end;

      -- metadata command of an owner
      if sent_meta_here then
        new.meta_send := false;
        new.meta_open := true;
      end;
      if meta_back then
        if !old.meta_open then
          error "metadata beat for an ID that is not open";
        end;
        new.meta_open := false;
        if stale_back & VARIANT != 4 then
          new.stale := false;
        else
          new.owner := false;
        end;
      end;
      if result & new_owner then
        new.owner := true;
        new.meta_send := true;
      end;
      if meta_mark[x] then
        if VARIANT != 5 | !new.meta_open then
          new.owner := false;
        end;
        new.meta_send := false;
        if VARIANT != 3 & VARIANT != 4 then
          new.stale := new.meta_open;
        end;
      end;

      -- location, owner and split register of the entry
      if result & (p.v2.hit | p.v2.speculated) then
        new.loc := p.v2.hit ? p.v2.word : p.v2.guess;
      elsif wake_poison & !mark[x] then
        undefine new.loc;
      end;
      if result & !p.v2.hit then
        new.wait_owner := owner_found ? owner_index : x;
      end;
      if split_take & p.pick_entry = x then
        new.slot := take_slot;
      end;

      new.count := count;
      new.drop := (old.drop | discard) & count != 0;
      if new.state = drain & count = 0 & !new.meta_send & !new.meta_open then
        clear_entry(new);
      end;
    end;
  end;

  -- hold buffer port, and a hold read arriving at the output stage
  if p.r2_hold & hold_read then
    error "hold buffer read and write in one cycle";
  end;
  if p.read_valid then
    alias hold: p.entry[p.read_entry] do
      if hold.state != complete then
        error "hold read of a line that is not complete";
      end;
      deliver(hold, hold.count, hold.poison, hold.value);
    end;
  end;

  -- split registers
  for s: slot_t do
    release := p.split_busy[s] & mark[p.split_owner[s]];
    if split_done then
      release := release | p.entry[p.ret.entry].slot = s;
    end;
    u.split_busy[s] := (split_take & take_slot = s & !mark[p.pick_entry]) | (p.split_busy[s] & !release);
  end;
  if split_take then
    if p.split_busy[take_slot] then
      error "split register taken while in use";
    end;
    u.split_owner[take_slot] := p.pick_entry;
  end;

  -- refill register of the read table and the waiter check
  if rf_valid then
    u.table_refill := p.ret.word;
  end;
  for x: entry_t do
    serve_next[x] := p.entry[x].state = serve;
    if p.serve_valid then
      serve_next[x] := serve_next[x] & p.serve_entry != x;
    end;
    if p.check_valid then
      serve_next[x] := serve_next[x] & p.check_entry != x;
    end;
  end;
  u.serve_valid := any(serve_next);
  u.serve_entry := lowest(serve_next);
  u.check_valid := p.serve_valid;
  if p.serve_valid then
    u.check_entry := p.serve_entry;
    u.check_ok := false;
    if !isundefined(p.table_refill) & !isundefined(p.entry[p.serve_entry].loc) then
      u.check_ok := serve_ok(p.table_refill, p.entry[p.serve_entry].loc);
    end;
  end;

  -- replay offer
  for x: entry_t do
    replay_left[x] := p.entry[x].state = replay & !p.entry[x].drop;
    if p.rp_valid then
      replay_left[x] := replay_left[x] & p.rp_entry != x;
    end;
  end;
  u.rp_valid := any(replay_left);
  u.rp_entry := rotate(replay_left, p.rp_pointer);
  if p.rp_valid & rp_ready then
    u.rp_pointer := next_entry(p.rp_entry);
  end;

  -- credits and the next pick
  credits := p.credits + (p.credit_pulse ? 1 : 0) - ((spec_grant | other_send) ? 1 : 0);
  if credits < 0 | credits > CREDITS then
    error "credit count out of range";
  end;
  u.credits := credits;
  u.credit_pulse := credit;
  u.page_ok := p.pick_valid & !repick & !ret_meta;
  if repick then
    for x: entry_t do
      candidates[x] := meta_request[x] | data_request[x];
      if p.pick_valid then
        candidates[x] := candidates[x] & p.pick_entry != x;
      end;
    end;
    u.pick_valid := any(candidates);
    u.pick_entry := rotate(candidates, p.pick_pointer);
  end;
  if other_send then
    u.pick_pointer := next_entry(p.pick_entry);
  end;

  -- command register, the speculative command first
  u.cmd.valid := spec_grant | other_send;
  undefine u.cmd.kind;
  undefine u.cmd.entry;
  undefine u.cmd.part;
  undefine u.cmd.beats;
  undefine u.cmd.layout;
  undefine u.cmd.age;
  if spec_grant then
    u.cmd.kind := speculative;
    u.cmd.entry := p.l3.entry;
    u.cmd.part := 0;
    u.cmd.beats := command_beats(p.l3.guess);
    u.cmd.layout := p.l3.guess;
    u.cmd.age := p.l3.age = BOUND+1 ? BOUND+1 : p.l3.age + 1;
  elsif other_send & pick_meta then
    u.cmd.kind := metadata;
    u.cmd.entry := p.pick_entry;
  elsif other_send then
    u.cmd.kind := verified;
    u.cmd.entry := p.pick_entry;
    u.cmd.part := (pick_split & pick_part) ? 1 : 0;
    u.cmd.beats := (pick_split | shape(p.entry[p.pick_entry].loc) != two) ? 1 : 2;
    u.cmd.layout := p.entry[p.pick_entry].loc;
  end;

  -- verdict register
  u.vrd.valid := false;
  undefine u.vrd.entry;
  undefine u.vrd.kind;
  if p.v2.valid & p.v2.speculated then
    u.vrd.valid := true;
    u.vrd.entry := p.v2.entry;
    if result_marked then
      u.vrd.kind := cancel;
    elsif !p.v2.hit then
      u.vrd.kind := proceed;
    elsif p.v2.word = p.v2.guess then
      u.vrd.kind := confirm;
    else
      u.vrd.kind := cancel;
    end;
  end;

  -- locator stages and the owner search at V1
  for x: entry_t do
    u.search[x] := false;
    if p.v1.valid then
      u.search[x] := (p.nt = none & p.entry[x].owner) | (new_owner & p.v2.entry = x);
    end;
  end;
  u.v2 := p.v1;
  if p.v1.valid then
    u.v2.marked := p.v1.marked | late_marks;
  end;
  u.v1 := p.l3;
  if p.l3.valid then
    u.v1.marked := p.l3.marked | late_marks;
    u.v1.speculated := spec_grant;
    if !spec_grant then
      undefine u.v1.guess;
    end;
  end;
  u.l3 := p.l2;
  if p.l2.valid then
    u.l3.marked := p.l2.marked | late_marks;
    if p.l2.guess >= 0 then
      u.l3.age := p.l2.age = BOUND+1 ? BOUND+1 : p.l2.age + 1;
    end;
  end;
  clear_stage(u.l2);
  if p.l1.valid & !p.l1.held then
    u.l2.valid := true;
    u.l2.entry := p.l1.entry;
    u.l2.marked := marks & VARIANT != 6;
    u.l2.hit := p.l1.hit;
    if p.l1.hit then
      u.l2.word := p.l1.word;
    end;
    u.l2.guess := guess;
    if guess >= 0 then
      u.l2.age := p.l1.replay ? BOUND+1 : p.l1.age + 1;
    end;
  end;

  -- metadata cache, where a refill is registered, written one edge later and
  -- then made valid
  u.refill_valid := rf_valid;
  undefine u.refill_word;
  if rf_valid then
    u.refill_word := p.ret.word;
  end;
  if p.refill_valid then
    u.way_word := p.refill_word;
  end;
  u.mark_valid := p.refill_valid & !land_clear;
  u.way_valid := (p.way_valid | p.mark_valid) & !land_clear;
  u.late_land := VARIANT = 12 & notice_land;

  -- lookup register L1
  u.l1.valid := p.i1.valid;
  undefine u.l1.replay;
  undefine u.l1.entry;
  undefine u.l1.since;
  undefine u.l1.age;
  undefine u.l1.clean;
  undefine u.l1.held;
  undefine u.l1.hit;
  undefine u.l1.word;
  if p.i1.valid then
    u.l1.replay := p.i1.replay;
    if p.i1.replay then
      u.l1.entry := p.i1.entry;
    else
      if !any(free_left) then
        error "no free entry for a new read";
      end;
      u.l1.entry := lowest(free_left);
      u.l1.since := p.i1.since;
      u.l1.age := p.i1.age + 1;
    end;
    u.l1.clean := !p.i1.replay & !match;
    u.l1.held := match;
    u.l1.hit := lookup_hit;
    if lookup_hit then
      u.l1.word := p.way_word;
    end;
  end;

  -- intake register I1, loaded from the skid, a replay or the port in that
  -- order
  undefine u.i1.replay;
  undefine u.i1.entry;
  undefine u.i1.since;
  undefine u.i1.age;
  u.i1.valid := p.skid_valid | p.rp_valid | request;
  if p.skid_valid then
    u.i1.replay := false;
    u.i1.since := p.skid_since;
    u.i1.age := 1;
  elsif p.rp_valid then
    u.i1.replay := true;
    u.i1.entry := p.rp_entry;
  elsif request then
    u.i1.replay := false;
    u.i1.since := version;
    u.i1.age := 0;
  end;
  u.skid_valid := request & (p.skid_valid | p.rp_valid);
  undefine u.skid_since;
  if u.skid_valid then
    u.skid_since := version;
  end;

  -- rq_ready counts the entries promised to the skid, I1 and the port
  promised := (p.skid_valid ? 1 : 0) + ((p.i1.valid & !p.i1.replay) ? 1 : 0) + (request ? 1 : 0);
  free_now := p.free_count - (new_in_l1 ? 1 : 0);
  if free_now < 0 then
    error "free count below zero";
  end;
  u.ready := free_now > promised;
  free_next := 0;
  for x: entry_t do
    if free_left[x] then
      free_next := free_next + 1;
    end;
  end;
  u.free_count := free_next;

  -- relocation and pending-write tables, written from N
  u.reloc_valid := (p.reloc_valid & !notice_land) | notice_start;
  if p.nt = post then
    u.write_valid := true;
    u.write_line := p.nt_line;
  elsif p.nt = retire then
    u.write_valid := false;
    undefine u.write_line;
  end;
  u.nt := notice;
  undefine u.nt_line;
  if notice = post | notice = retire then
    u.nt_line := notice_line;
  end;

  -- return path R2, the hold buffer pick and the output stage
  u.r2_straight := straight;
  u.r2_hold := hold_write;
  if !p.hold_valid | hold_read then
    for x: entry_t do
      candidates[x] := p.entry[x].state = complete & p.entry[x].count = 0;
      if p.hold_valid then
        candidates[x] := candidates[x] & p.hold_entry != x;
      end;
      if p.read_valid then
        candidates[x] := candidates[x] & p.read_entry != x;
      end;
    end;
    u.hold_valid := any(candidates);
    u.hold_entry := rotate(candidates, p.hold_pointer);
  end;
  if hold_read then
    u.hold_pointer := next_entry(p.hold_entry);
  end;
  u.read_valid := hold_read;
  undefine u.read_entry;
  if hold_read then
    u.read_entry := p.hold_entry;
  end;
  if p.r2_straight & p.read_valid then
    error "two lines arrive at the output stage in one cycle";
  end;
  output := p.out_count - (leave ? 1 : 0) + (arrive ? 1 : 0);
  if output > OUTPUT then
    error "output stage overflow";
  end;
  u.out_count := output;

  -- return port register, loaded from rr_
  u.ret.valid := returned != no_return;
  undefine u.ret.meta;
  undefine u.ret.entry;
  undefine u.ret.beat;
  undefine u.ret.poison;
  undefine u.ret.value;
  undefine u.ret.word;
  if returned != no_return then
    u.ret.meta := returned = meta;
    u.ret.entry := returned_entry;
    u.ret.poison := poisoned;
    if returned = meta then
      u.ret.word := beat_word;
    else
      u.ret.beat := beat;
      u.ret.value := beat_value;
    end;
  end;

  -- fields that nothing reads in the present state are left undefined
  if !u.pick_valid then
    undefine u.pick_entry;
  end;
  if !u.hold_valid then
    undefine u.hold_entry;
  end;
  if !u.rp_valid then
    undefine u.rp_entry;
  end;
  if !u.serve_valid then
    undefine u.serve_entry;
  end;
  if !u.check_valid then
    undefine u.check_entry;
    undefine u.check_ok;
  end;
  if !u.way_valid & !u.mark_valid then
    undefine u.way_word;
  end;
  for s: slot_t do
    if !u.split_busy[s] then
      undefine u.split_owner[s];
    end;
  end;
  if !u.serve_valid & !u.check_valid & !exists x: entry_t do u.entry[x].state = serve end then
    undefine u.table_refill;
  end;
  for x: entry_t do
    alias entry: u.entry[x] do
      if entry.state != waiting then
        undefine entry.wait_owner;
      end;
      if !(exists s: slot_t do u.split_busy[s] & u.split_owner[s] = x end) then
        undefine entry.slot;
      end;
      if entry.state != issue then
        entry.part := false;
      end;
      if !entry.half & !(u.ret.valid & !u.ret.meta & u.ret.entry = x & u.ret.beat = 1) then
        entry.first_poison := false;
      end;
      if entry.state = drain then
        undefine entry.value;
        entry.poison := false;
        entry.done := false;
        entry.verified := false;
      end;
    end;
  end;
end;
end;

-- commands that the scheduler holds, in the command register or returning
invariant "beat count matches the commands in flight"
  step = 0 -> (
    forall e: entry_t do
      u.entry[e].count =
        (data_command[e][0].state = issued ? data_command[e][0].beats : 0)
        + (data_command[e][1].state = issued ? data_command[e][1].beats : 0)
        + ((data_command[e][0].state = pending & u.vrd.valid & u.vrd.entry = e & u.vrd.kind != cancel)
           ? data_command[e][0].beats : 0)
        + ((u.cmd.valid & u.cmd.kind = verified & u.cmd.entry = e) ? u.cmd.beats : 0)
        + ((u.ret.valid & !u.ret.meta & u.ret.entry = e) ? 1 : 0)
    end);

invariant "metadata flag matches the command in flight"
  step = 0 -> (
    forall e: entry_t do
      u.entry[e].meta_open =
        (meta_command[e].state != closed
         | (u.cmd.valid & u.cmd.kind = metadata & u.cmd.entry = e)
         | (u.ret.valid & u.ret.meta & u.ret.entry = e))
    end);

invariant "an owner sends or has sent its metadata command"
  step = 0 -> (
    forall e: entry_t do
      u.entry[e].owner -> (u.entry[e].meta_send | u.entry[e].meta_open)
    end);

invariant "an entry is in the lookup pipeline at most once"
  step = 0 -> (
    forall e: entry_t do
      ((u.i1.valid & u.i1.replay & u.i1.entry = e) ? 1 : 0)
      + ((u.l1.valid & u.l1.entry = e) ? 1 : 0)
      + ((u.l2.valid & u.l2.entry = e) ? 1 : 0)
      + ((u.l3.valid & u.l3.entry = e) ? 1 : 0)
      + ((u.v1.valid & u.v1.entry = e) ? 1 : 0)
      + ((u.v2.valid & u.v2.entry = e) ? 1 : 0) <= 1
    end);

invariant "a busy split register belongs to a split line in flight"
  step = 0 -> (
    forall s: slot_t do
      u.split_busy[s] ->
        ((u.entry[u.split_owner[s]].state = issue | u.entry[u.split_owner[s]].state = data)
         & shape(u.entry[u.split_owner[s]].loc) = split & u.entry[u.split_owner[s]].slot = s)
    end);

invariant "a split register is held by one entry at a time"
  step = 0 -> (
    (u.split_busy[0] & u.split_busy[1]) -> u.split_owner[0] != u.split_owner[1]);

-- every busy entry waits on something owed to it: a pipeline stage, a
-- notice, a returning beat, a refill, the command channel or the output
invariant "a read in lookup is in a pipeline stage"
  step = 0 -> (
    forall e: entry_t do
      u.entry[e].state = lookup ->
        ((u.i1.valid & u.i1.replay & u.i1.entry = e) | (u.l1.valid & u.l1.entry = e)
         | (u.l2.valid & u.l2.entry = e) | (u.l3.valid & u.l3.entry = e)
         | (u.v1.valid & u.v1.entry = e) | (u.v2.valid & u.v2.entry = e))
    end);

invariant "a pipeline stage holds a read in lookup"
  step = 0 -> (
    (u.i1.valid & u.i1.replay -> u.entry[u.i1.entry].state = lookup)
    & (u.l1.valid -> u.entry[u.l1.entry].state = (u.l1.replay ? lookup : free))
    & (u.l2.valid -> u.entry[u.l2.entry].state = lookup)
    & (u.l3.valid -> u.entry[u.l3.entry].state = lookup)
    & (u.v1.valid -> u.entry[u.v1.entry].state = lookup)
    & (u.v2.valid -> u.entry[u.v2.entry].state = lookup));

invariant "a held read has an open relocation or write"
  step = 0 -> (
    forall e: entry_t do
      u.entry[e].state = held ->
        (u.reloc_valid | u.nt = start
         | (u.write_valid & u.write_line = 0) | (u.nt = post & u.nt_line = 0))
    end);

invariant "a read waiting for a refill has an owner"
  step = 0 -> (
    forall e: entry_t do
      u.entry[e].state = waiting -> u.entry[u.entry[e].wait_owner].owner
    end);

invariant "dropped beats and awaited beats are in DRAM"
  step = 0 -> (
    forall e: entry_t do
      (u.entry[e].drop -> u.entry[e].count > 0)
      & (u.entry[e].state = data -> u.entry[e].count > 0)
      & (u.entry[e].state = issue -> (u.entry[e].part | u.entry[e].count = 0 | u.entry[e].drop))
      & (u.entry[e].state = complete -> (u.entry[e].count = 0 | u.entry[e].drop))
    end);

invariant "a delivered read waits only for its metadata ID"
  step = 0 -> (
    forall e: entry_t do
      u.entry[e].state = drain ->
        (u.entry[e].count = 0 & (u.entry[e].meta_open | u.entry[e].meta_send))
    end);

-- reachability of the cases above, where a cover of a case that the
-- configuration leaves out is met at once
cover "confirm"
  step = 0 & (
    u.vrd.valid & u.vrd.kind = confirm);

cover "cancel of a marked read"
  step = 0 & (
    (RELOCATIONS = 0 & WRITES = 0)
    | (u.vrd.valid & u.vrd.kind = cancel & (u.reloc_valid | u.write_valid)));

cover "proceed"
  step = 0 & (
    u.vrd.valid & u.vrd.kind = proceed);

cover "verdict 8 cycles after a request delayed in the skid"
  step = 0 & (
    exists e: entry_t do data_command[e][0].state = pending & data_command[e][0].age = 7 end);

cover "refill write makes a lookup miss"
  step = 0 & (
    u.refill_valid & u.i1.valid);

cover "proceeded read verified from the refill register"
  step = 0 & (
    !planned_uniform()
    | u.check_valid & u.check_ok & u.entry[u.check_entry].state = serve);

cover "proceeded read fails the refill check"
  step = 0 & (
    RELOCATIONS = 0
    | u.check_valid & !u.check_ok & u.entry[u.check_entry].state = serve);

cover "read waiting to be served meets a newer refill"
  step = 0 & (
    OTHER_LINE = 0
    | (u.ret.valid & u.ret.meta & !u.entry[u.ret.entry].stale & !u.ret.poison
       & exists e: entry_t do u.entry[e].state = serve end));

cover "two owners of the page"
  step = 0 & (
    OTHER_LINE = 0 | forall e: entry_t do u.entry[e].owner end);

cover "new refill owned while a discarded refill is open"
  step = 0 & (
    RELOCATIONS = 0
    | exists e: entry_t do
        u.entry[e].stale & exists o: entry_t do u.entry[o].owner end
      end);

cover "read completed by a poisoned refill"
  step = 0 & (
    POISONS = 0
    | exists e: entry_t do
        u.entry[e].state = complete & u.entry[e].poison & isundefined(u.entry[e].loc)
      end);

cover "zero line complete"
  step = 0 & (
    !planned(zero)
    | exists e: entry_t do
      u.entry[e].state = complete & !isundefined(u.entry[e].loc) & shape(u.entry[e].loc) = zero
    end);

cover "second part of a split line returns"
  step = 0 & (
    !planned(split)
    | u.ret.valid & !u.ret.meta & !u.entry[u.ret.entry].drop & u.entry[u.ret.entry].half);

cover "second beat of a two-beat line returns"
  step = 0 & (
    !planned(two)
    | u.ret.valid & !u.ret.meta & !u.entry[u.ret.entry].drop & u.ret.beat = 1);

cover "older version kept by a read in flight at a write"
  step = 0 & (
    WRITES = 0
    | exists e: entry_t do
        u.entry[e].state = complete & !u.entry[e].poison & !isundefined(u.entry[e].value)
        & u.entry[e].value >= 0 & u.entry[e].value < version
      end);

cover "mark reaches a read in L1"
  step = 0 & (
    (RELOCATIONS = 0 & WRITES = 0)
    | (u.l1.valid & !u.l1.held & (u.nt = start | (u.nt = post & u.nt_line = 0))));

cover "mark reaches a read whose lookup is in flight"
  step = 0 & (
    (RELOCATIONS = 0 & WRITES = 0) | (u.v2.valid & u.v2.marked));

cover "output stage full"
  step = 0 & (
    BACKPRESSURE = 0 | u.out_count = OUTPUT);

cover "delivered read waits for its metadata ID"
  step = 0 & (
    (RELOCATIONS = 0 & (OTHER_LINE = 0 | WRITES = 0))
    | exists e: entry_t do u.entry[e].state = drain & u.entry[e].meta_open end);
