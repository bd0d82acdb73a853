const
  -- nonzero variants each remove one rule, for make model-broken and
  -- model-variants: 1 the relocation start mark, 2 the set invalidation at
  -- a land, 3 the discard of a refill marked by a start, 4 the discard flag
  -- apart from the drop flag, 5 the rule that a miss never waits on a refill
  -- marked for discard, 6 the compare of N with the L1 register, 7 the mark
  -- of an entry whose lookup is in flight, 8 the wait of such an entry for
  -- its result, 9 N in the intake match, 10 lands and retires in the L1
  -- compare
  VARIANT: 0;
  ENTRIES: 2;
  LINES: 1;
  RELOCATIONS: 1;
  WRITES: 1;
  CREDITS: 1;
  BOUND: 8;

type
  entry_t: 0..ENTRIES-1;
  line_t: 0..LINES-1;
  layout_t: 0..RELOCATIONS;
  meta_t: -1..RELOCATIONS;
  guess_t: -1..RELOCATIONS;
  version_t: 0..WRITES;
  value_t: -1..WRITES;
  part_t: 0..1;
  count_t: 0..2;
  delay_t: 0..2;
  age_t: 0..BOUND+1;
  credit_t: 0..CREDITS;
  shape_t: enum { zero, one, two, split };
  phase_t: enum { free, intake, lookup, held, replay, refill, issue, data, ready, output, drain };
  result_t: enum { hit_match, hit_other, miss };
  verdict_t: enum { confirm, cancel, proceed };
  notice_t: enum { no_notice, post, retire, start, land };
  kind_t: enum { speculative, verified, metadata };
  command_state_t: enum { closed, waiting, issued };
  return_t: enum { no_return, data0, data1, meta };

  entry_r: record
    phase: phase_t;
    line: line_t;
    since: version_t;
    delivered: boolean;
    marked: boolean;
    speculated: boolean;
    guess: layout_t;
    layout: meta_t;
    part: part_t;
    count: count_t;
    drop: boolean;
    verified: boolean;
    got: count_t;
    value: value_t;
    owner: boolean;
    meta_open: boolean;
    discard: boolean;
  end;

  skid_r: record
    valid: boolean;
    line: line_t;
    since: version_t;
  end;

  intake_r: record
    valid: boolean;
    entry: entry_t;
    fresh: boolean;
    guess: guess_t;
    delay: delay_t;
  end;

  l1_r: record
    valid: boolean;
    entry: entry_t;
    held: boolean;
    clean: boolean;
    guess: guess_t;
    delay: delay_t;
    data: meta_t;
  end;

  look_r: record
    valid: boolean;
    entry: entry_t;
    clean: boolean;
    guess: guess_t;
    delay: delay_t;
    hit: boolean;
    layout: meta_t;
  end;

  v1_r: record
    valid: boolean;
    entry: entry_t;
    spec: boolean;
    guess: guess_t;
    hit: boolean;
    layout: meta_t;
  end;

  v2_r: record
    valid: boolean;
    entry: entry_t;
    result: result_t;
    layout: meta_t;
  end;

  verdict_r: record
    valid: boolean;
    entry: entry_t;
    kind: verdict_t;
  end;

  command_r: record
    valid: boolean;
    kind: kind_t;
    entry: entry_t;
    part: part_t;
    beats: count_t;
    line: line_t;
    layout: meta_t;
    delay: delay_t;
  end;

  return_r: record
    valid: boolean;
    kind: return_t;
    entry: entry_t;
    data: value_t;
    meta: meta_t;
  end;

  refill_r: record
    valid: boolean;
    data: meta_t;
  end;

  unit_r: record
    entry: array [entry_t] of entry_r;
    skid: skid_r;
    i1: intake_r;
    l1: l1_r;
    l2: look_r;
    l3: look_r;
    v1: v1_r;
    v2: v2_r;
    vrd: verdict_r;
    cmd: command_r;
    ret: return_r;
    rf: refill_r;
    notice: notice_t;
    notice_line: line_t;
    reloc_valid: boolean;
    write_valid: boolean;
    write_line: line_t;
    cache_valid: boolean;
    cache_data: meta_t;
    credits: credit_t;
    split_valid: boolean;
    split_entry: entry_t;
    out_valid: boolean;
    out_entry: entry_t;
    issue_next: entry_t;
    replay_next: entry_t;
  end;

  data_command_r: record
    state: command_state_t;
    beats: count_t;
    line: line_t;
    value: value_t;
    age: age_t;
  end;

  meta_command_r: record
    state: command_state_t;
    value: meta_t;
  end;

  input_r: record
    notice: notice_t;
    notice_line: line_t;
    credit: boolean;
    request: -1..LINES-1;
    guess: guess_t;
    dc_ready: boolean;
  end;

var
  step: 0..2;
  input: input_r;

  u: unit_r;

  data_command: array [entry_t] of array [part_t] of data_command_r;
  meta_command: array [entry_t] of meta_command_r;
  burst_valid: boolean;
  burst_entry: entry_t;
  burst_part: part_t;

  version: array [line_t] of version_t;
  writing: array [line_t] of boolean;
  dram_layout: layout_t;
  relocating: boolean;

-- line placement by layout
-- the relocation moves the line from two home beats to a split between home
-- beat 15 and the overflow region
function shape(line: line_t; layout: meta_t): shape_t;
begin
  if layout < 0 then
    return one;
  elsif layout = 0 then
    return two;
  else
    return split;
  end;
end;

function line_beats(s: shape_t): count_t;
begin
  if s = zero then
    return 0;
  elsif s = one then
    return 1;
  else
    return 2;
  end;
end;

function command_beats(s: shape_t): count_t;
begin
  if s = two then
    return 2;
  else
    return 1;
  end;
end;

function speculable(line: line_t; guess: guess_t): boolean;
begin
  if guess < 0 then
    return false;
  end;
  return shape(line, guess) = one | shape(line, guess) = two;
end;

-- dram contents
function line_value(line: line_t; layout: meta_t): value_t;
begin
  if layout = dram_layout & !relocating & !writing[line] then
    return version[line];
  else
    return -1;
  end;
end;

function meta_value(): meta_t;
begin
  if relocating then
    return -1;
  else
    return dram_layout;
  end;
end;

function next_entry(e: entry_t): entry_t;
begin
  if e = ENTRIES-1 then
    return 0;
  else
    return e + 1;
  end;
end;

procedure clear_entry(var x: entry_r);
begin
  x.phase := free;
  undefine x.line;
  undefine x.since;
  x.delivered := false;
  x.marked := false;
  x.speculated := false;
  undefine x.guess;
  undefine x.layout;
  undefine x.part;
  x.count := 0;
  x.drop := false;
  x.verified := false;
  x.got := 0;
  undefine x.value;
  x.owner := false;
  x.meta_open := false;
  x.discard := false;
end;

procedure forget_data(var x: entry_r);
begin
  x.drop := x.count > 0;
  x.speculated := false;
  undefine x.guess;
  x.verified := false;
  x.got := 0;
  undefine x.value;
  undefine x.layout;
  undefine x.part;
end;

procedure release_split(e: entry_t);
begin
  if u.split_valid then
    if u.split_entry = e then
      u.split_valid := false;
      undefine u.split_entry;
    end;
  end;
end;

-- lookup result written into an entry that is not marked
procedure resolve(e: entry_t; hit: boolean; layout: meta_t);
begin
  alias x: u.entry[e] do
    if hit & x.speculated then
      x.speculated := false;
      if layout = x.guess then
        x.verified := true;
        x.layout := layout;
        x.part := 0;
        x.phase := data;
      else
        forget_data(x);
        x.layout := layout;
        x.part := 0;
        x.phase := issue;
      end;
      undefine x.guess;
    elsif hit then
      x.layout := layout;
      x.part := 0;
      x.phase := issue;
    else
      if !exists o: entry_t do u.entry[o].owner end then
        x.owner := true;
      end;
      x.phase := refill;
    end;

    if x.phase = issue then
      if shape(x.line, layout) = zero then
        if layout = dram_layout then
          x.value := version[x.line];
        else
          x.value := -1;
        end;
        x.verified := true;
        x.phase := ready;
      end;
    end;
  end;
end;

procedure settle(e: entry_t);
begin
  alias x: u.entry[e] do
    if x.drop & x.count = 0 then
      x.drop := false;
    end;
    if x.phase = data & !x.drop & x.count = 0 & x.verified then
      if x.got = line_beats(shape(x.line, x.layout)) then
        release_split(e);
        x.phase := ready;
      elsif shape(x.line, x.layout) = split & x.got = 1 & x.part = 0 then
        x.part := 1;
        x.phase := issue;
      end;
    end;
    if x.phase = drain & x.count = 0 & !x.meta_open & !x.owner then
      clear_entry(x);
    end;
  end;
end;

procedure clear_input();
begin
  step := 0;
  undefine input.notice;
  undefine input.notice_line;
  undefine input.credit;
  undefine input.request;
  undefine input.guess;
  undefine input.dc_ready;
end;

procedure clear_stages();
begin
  u.skid.valid := false;
  undefine u.skid.line;
  undefine u.skid.since;
  u.i1.valid := false;
  undefine u.i1.entry;
  undefine u.i1.fresh;
  undefine u.i1.guess;
  undefine u.i1.delay;
  u.l1.valid := false;
  undefine u.l1.entry;
  undefine u.l1.held;
  undefine u.l1.clean;
  undefine u.l1.guess;
  undefine u.l1.delay;
  undefine u.l1.data;
  u.l2.valid := false;
  undefine u.l2.entry;
  undefine u.l2.clean;
  undefine u.l2.guess;
  undefine u.l2.delay;
  undefine u.l2.hit;
  undefine u.l2.layout;
  u.l3 := u.l2;
  u.v1.valid := false;
  undefine u.v1.entry;
  undefine u.v1.spec;
  undefine u.v1.guess;
  undefine u.v1.hit;
  undefine u.v1.layout;
  u.v2.valid := false;
  undefine u.v2.entry;
  undefine u.v2.result;
  undefine u.v2.layout;
  u.vrd.valid := false;
  undefine u.vrd.entry;
  undefine u.vrd.kind;
  u.cmd.valid := false;
  undefine u.cmd.kind;
  undefine u.cmd.entry;
  undefine u.cmd.part;
  undefine u.cmd.beats;
  undefine u.cmd.line;
  undefine u.cmd.layout;
  undefine u.cmd.delay;
  u.ret.valid := false;
  undefine u.ret.kind;
  undefine u.ret.entry;
  undefine u.ret.data;
  undefine u.ret.meta;
  u.rf.valid := false;
  undefine u.rf.data;
end;

startstate
begin
  clear_input();
  for e: entry_t do
    clear_entry(u.entry[e]);
    for p: part_t do
      data_command[e][p].state := closed;
      undefine data_command[e][p].beats;
      undefine data_command[e][p].line;
      undefine data_command[e][p].value;
      undefine data_command[e][p].age;
    end;
    meta_command[e].state := closed;
    undefine meta_command[e].value;
  end;
  clear_stages();
  u.notice := no_notice;
  undefine u.notice_line;
  u.reloc_valid := false;
  u.write_valid := false;
  undefine u.write_line;
  u.cache_valid := false;
  undefine u.cache_data;
  u.credits := 0;
  u.split_valid := false;
  undefine u.split_entry;
  u.out_valid := false;
  undefine u.out_entry;
  u.issue_next := 0;
  u.replay_next := 0;

  burst_valid := false;
  undefine burst_entry;
  undefine burst_part;
  for l: line_t do
    version[l] := 0;
    writing[l] := false;
  end;
  dram_layout := 0;
  relocating := false;
end;

-- inputs of one cycle, chosen in three steps to keep the rule count low
ruleset notice: notice_t; notice_line: line_t; credit: boolean do
  rule "notice and credit"
    step = 0
    & (notice = no_notice -> notice_line = 0)
    & (notice = start -> notice_line = 0)
    & (notice = land -> notice_line = 0)
    & (notice = post -> (!exists l: line_t do writing[l] end & version[notice_line] < WRITES))
    & (notice = retire -> writing[notice_line])
    & (notice = start -> (!relocating & dram_layout < RELOCATIONS))
    & (notice = land -> relocating)
    & (credit -> u.credits < CREDITS)
  ==>
  begin
    input.notice := notice;
    if notice != no_notice then
      input.notice_line := notice_line;
    end;
    input.credit := credit;
    step := 1;
  end;
end;

ruleset request: -1..LINES-1; guess: guess_t; dc_ready: boolean do
  rule "request and decompressor"
    step = 1
    & (request >= 0 | guess = -1)
    & (dc_ready -> u.out_valid)
  ==>
  begin
    input.request := request;
    input.guess := guess;
    input.dc_ready := dc_ready;
    step := 2;
  end;
end;

-- one clock edge, after the inputs of the cycle before it
ruleset returned: return_t; returned_entry: entry_t do
rule "edge"
  step = 2
  & (returned = no_return -> (returned_entry = 0 & !burst_valid))
  & (returned = data0 -> (data_command[returned_entry][0].state = issued
                          & (!burst_valid | (burst_entry = returned_entry & burst_part = 0))))
  & (returned = data1 -> (data_command[returned_entry][1].state = issued
                          & (!burst_valid | (burst_entry = returned_entry & burst_part = 1))))
  & (returned = meta -> (meta_command[returned_entry].state = issued & !burst_valid))
==>
var p: unit_r;
var request: -1..LINES-1;
var guess: guess_t;
var notice: notice_t;
var notice_line: line_t;
var credit: boolean;
var dc_ready: boolean;
var mark: array [entry_t] of boolean;
var start_mark: boolean;
var rf_busy: boolean;
var matched: boolean;
var spec: boolean;
var taken: boolean;
var kind: verdict_t;
var e: entry_t;
var f: entry_t;
var found: boolean;
var part: part_t;
var beat_value: value_t;
var meta_data: meta_t;
var accepted: boolean;
var since: version_t;
begin
  p := u;
  request := input.request;
  guess := input.guess;
  notice := input.notice;
  if notice = no_notice then
    notice_line := 0;
  else
    notice_line := input.notice_line;
  end;
  credit := input.credit;
  dc_ready := input.dc_ready;
  clear_input();

  -- scheduler returns a beat
  if returned = data0 | returned = data1 then
    if returned = data0 then
      part := 0;
    else
      part := 1;
    end;
    alias c: data_command[returned_entry][part] do
      beat_value := c.value;
      c.beats := c.beats - 1;
      if c.beats = 0 then
        c.state := closed;
        undefine c.beats;
        undefine c.line;
        undefine c.value;
        undefine c.age;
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
    meta_data := meta_command[returned_entry].value;
    meta_command[returned_entry].state := closed;
    undefine meta_command[returned_entry].value;
  end;

  -- engine posts a notice before it touches dram
  if notice = post then
    writing[notice_line] := true;
    version[notice_line] := version[notice_line] + 1;
  elsif notice = retire then
    writing[notice_line] := false;
  elsif notice = start then
    relocating := true;
  elsif notice = land then
    relocating := false;
    dram_layout := dram_layout + 1;
  end;
  if notice = post | notice = start then
    for x: entry_t do
      for y: part_t do
        if data_command[x][y].state != closed then
          if notice = start | data_command[x][y].line = notice_line then
            data_command[x][y].value := -1;
          end;
        end;
      end;
      if notice = start & meta_command[x].state != closed then
        meta_command[x].value := -1;
      end;
    end;
  end;

  -- scheduler samples the verdict, then the command
  for x: entry_t do
    if data_command[x][0].state = waiting then
      data_command[x][0].age := data_command[x][0].age + 1;
    end;
  end;
  if p.vrd.valid then
    alias c: data_command[p.vrd.entry][0] do
      if c.state != waiting then
        error "verdict for an ID that the scheduler does not hold";
      end;
      if p.vrd.kind = cancel then
        c.state := closed;
        undefine c.beats;
        undefine c.line;
        undefine c.value;
        undefine c.age;
      else
        c.state := issued;
        undefine c.age;
      end;
    end;
  end;
  for x: entry_t do
    if data_command[x][0].state = waiting then
      if data_command[x][0].age > BOUND then
        error "speculative command without a verdict 8 cycles after its request";
      end;
    end;
  end;
  if p.cmd.valid then
    if p.cmd.kind = metadata then
      alias c: meta_command[p.cmd.entry] do
        if c.state != closed then
          error "two open commands with one ID";
        end;
        c.state := issued;
        c.value := meta_value();
      end;
    else
      alias c: data_command[p.cmd.entry][p.cmd.part] do
        if c.state != closed then
          error "two open commands with one ID";
        end;
        c.beats := p.cmd.beats;
        c.line := p.cmd.line;
        c.value := line_value(p.cmd.line, p.cmd.layout);
        if p.cmd.kind = speculative then
          c.state := waiting;
          c.age := 5 + p.cmd.delay;
        else
          c.state := issued;
        end;
      end;
    end;
  end;

  -- decompressor
  if p.out_valid & dc_ready then
    alias x: p.entry[p.out_entry] do
      if x.delivered then
        error "line delivered twice";
      end;
      if x.count != 0 then
        error "line delivered with beats in DRAM";
      end;
      if x.value < 0 then
        error "corrupt line delivered";
      end;
      if x.value < x.since then
        error "line older than its read delivered";
      end;
    end;
  end;

  -- marks from N, found in the cycle before the edge
  start_mark := p.notice = start & VARIANT != 1;
  for x: entry_t do
    mark[x] := false;
    if p.entry[x].phase != free then
      mark[x] := start_mark | (p.notice = post & p.entry[x].line = p.notice_line);
    end;
  end;
  rf_busy := p.rf.valid;

  -- refill write, then the set invalidation of a land
  if p.rf.valid then
    u.cache_valid := true;
    u.cache_data := p.rf.data;
  end;
  if p.notice = land & VARIANT != 2 then
    u.cache_valid := false;
  end;
  u.rf.valid := false;
  undefine u.rf.data;

  -- relocation and pending-write tables
  if p.notice = start then
    u.reloc_valid := true;
  elsif p.notice = land then
    u.reloc_valid := false;
  elsif p.notice = post then
    u.write_valid := true;
    u.write_line := p.notice_line;
  elsif p.notice = retire then
    u.write_valid := false;
    undefine u.write_line;
  end;

  -- returned beat in the port register
  if p.ret.valid then
    alias x: u.entry[p.ret.entry] do
      if p.ret.kind = meta then
        if !x.meta_open then
          error "metadata beat for an ID that is not open";
        end;
        x.meta_open := false;
        if (VARIANT = 4 & x.drop) | (VARIANT != 4 & x.discard) then
          x.discard := false;
          if VARIANT = 5 then
            x.owner := false;
          end;
        else
          x.owner := false;
          u.rf.valid := true;
          u.rf.data := p.ret.meta;
          for o: entry_t do
            if p.entry[o].phase = refill then
              u.entry[o].phase := replay;
            end;
          end;
        end;
      else
        if x.count = 0 then
          error "data beat for an ID with no beats in DRAM";
        end;
        x.count := x.count - 1;
        if !x.drop then
          if x.got = 0 then
            x.value := p.ret.data;
          elsif x.value != p.ret.data then
            x.value := -1;
          end;
          x.got := x.got + 1;
        end;
      end;
    end;
  end;
  u.ret.valid := returned != no_return;
  if returned = no_return then
    undefine u.ret.kind;
    undefine u.ret.entry;
    undefine u.ret.data;
    undefine u.ret.meta;
  else
    u.ret.kind := returned;
    u.ret.entry := returned_entry;
    if returned = meta then
      u.ret.meta := meta_data;
      undefine u.ret.data;
    else
      u.ret.data := beat_value;
      undefine u.ret.meta;
    end;
  end;

  -- V2: verdict registered at E6
  u.vrd.valid := false;
  undefine u.vrd.entry;
  undefine u.vrd.kind;
  if p.v2.valid then
    e := p.v2.entry;
    alias x: u.entry[e] do
      if p.entry[e].marked | mark[e] then
        kind := cancel;
      elsif p.v2.result = hit_match then
        kind := confirm;
      elsif p.v2.result = hit_other then
        kind := cancel;
      else
        kind := proceed;
      end;
      u.vrd.valid := true;
      u.vrd.entry := e;
      u.vrd.kind := kind;

      if kind = cancel then
        x.count := 0;
        x.drop := false;
        x.speculated := false;
        undefine x.guess;
        if p.entry[e].marked | mark[e] then
          forget_data(x);
          x.phase := replay;
        else
          resolve(e, true, p.v2.layout);
        end;
      elsif kind = confirm then
        x.speculated := false;
        undefine x.guess;
        x.verified := true;
        x.layout := p.v2.layout;
        x.part := 0;
        x.phase := data;
      else
        resolve(e, false, -1);
      end;
      x.marked := false;
      mark[e] := false;
    end;
  end;

  -- V1: result written at E5 unless the read waits for its verdict
  u.v2.valid := false;
  undefine u.v2.entry;
  undefine u.v2.result;
  undefine u.v2.layout;
  if p.v1.valid then
    e := p.v1.entry;
    alias x: u.entry[e] do
      if p.v1.spec then
        u.v2.valid := true;
        u.v2.entry := e;
        if !p.v1.hit then
          u.v2.result := miss;
        elsif p.v1.layout = p.v1.guess then
          u.v2.result := hit_match;
          u.v2.layout := p.v1.layout;
        else
          u.v2.result := hit_other;
          u.v2.layout := p.v1.layout;
        end;
      else
        if p.entry[e].marked | mark[e] then
          forget_data(x);
          x.phase := replay;
        elsif p.v1.hit then
          resolve(e, true, p.v1.layout);
        else
          resolve(e, false, -1);
        end;
        x.marked := false;
        mark[e] := false;
      end;
    end;
  end;

  -- L3: the speculative command takes the credit and leaves at E4
  u.v1.valid := false;
  undefine u.v1.entry;
  undefine u.v1.spec;
  undefine u.v1.guess;
  undefine u.v1.hit;
  undefine u.v1.layout;
  u.cmd.valid := false;
  undefine u.cmd.kind;
  undefine u.cmd.entry;
  undefine u.cmd.part;
  undefine u.cmd.beats;
  undefine u.cmd.line;
  undefine u.cmd.layout;
  undefine u.cmd.delay;
  spec := false;
  if p.l3.valid then
    e := p.l3.entry;
    spec := p.l3.clean & speculable(p.entry[e].line, p.l3.guess) & p.credits > 0;
    u.v1.valid := true;
    u.v1.entry := e;
    u.v1.spec := spec;
    if spec then
      u.v1.guess := p.l3.guess;
    end;
    u.v1.hit := p.l3.hit;
    if p.l3.hit then
      u.v1.layout := p.l3.layout;
    end;
    if spec then
      alias x: u.entry[e] do
        u.cmd.valid := true;
        u.cmd.kind := speculative;
        u.cmd.entry := e;
        u.cmd.part := 0;
        u.cmd.beats := command_beats(shape(x.line, p.l3.guess));
        u.cmd.line := x.line;
        u.cmd.layout := p.l3.guess;
        u.cmd.delay := p.l3.delay;
        u.credits := u.credits - 1;
        x.count := x.count + u.cmd.beats;
        x.speculated := true;
        x.guess := p.l3.guess;
      end;
    end;
  end;

  u.l3 := p.l2;

  -- L1: entry written at E2
  u.l2.valid := false;
  undefine u.l2.entry;
  undefine u.l2.clean;
  undefine u.l2.guess;
  undefine u.l2.delay;
  undefine u.l2.hit;
  undefine u.l2.layout;
  if p.l1.valid then
    e := p.l1.entry;
    alias x: u.entry[e] do
      if mark[e] & VARIANT != 6 then
        forget_data(x);
      end;
      if p.l1.held then
        x.phase := held;
        if VARIANT != 10 & (p.notice = land | (p.notice = retire & x.line = p.notice_line)) then
          x.phase := replay;
        end;
      else
        x.phase := lookup;
        x.marked := mark[e] & VARIANT != 6;
        u.l2.valid := true;
        u.l2.entry := e;
        u.l2.clean := p.l1.clean;
        u.l2.guess := p.l1.guess;
        u.l2.delay := p.l1.delay;
        u.l2.hit := p.cache_valid;
        if p.cache_valid then
          u.l2.layout := p.l1.data;
        end;
      end;
      mark[e] := false;
    end;
  end;

  -- I1: 81-way match, then the lookup slot unless a refill write takes it
  u.l1.valid := false;
  undefine u.l1.entry;
  undefine u.l1.held;
  undefine u.l1.clean;
  undefine u.l1.guess;
  undefine u.l1.delay;
  undefine u.l1.data;
  if p.i1.valid then
    e := p.i1.entry;
    if rf_busy then
      u.i1.fresh := false;
      if p.i1.delay < 2 then
        u.i1.delay := p.i1.delay + 1;
      end;
    else
      matched := (p.reloc_valid & p.notice != land)
                 | (p.write_valid & p.write_line = p.entry[e].line & p.notice != retire);
      if VARIANT != 9 then
        matched := matched | p.notice = start | (p.notice = post & p.notice_line = p.entry[e].line);
      end;
      u.l1.valid := true;
      u.l1.entry := e;
      u.l1.held := matched;
      u.l1.clean := p.i1.fresh & !matched;
      u.l1.guess := p.i1.guess;
      u.l1.delay := p.i1.delay;
      if !isundefined(p.cache_data) then
        u.l1.data := p.cache_data;
      end;
      u.i1.valid := false;
      undefine u.i1.entry;
      undefine u.i1.fresh;
      undefine u.i1.guess;
      undefine u.i1.delay;
    end;
  end;

  -- into I1, a replay before the skid before the request of this cycle
  accepted := request >= 0 & !p.skid.valid;
  if request >= 0 then
    since := version[request];
  end;
  taken := false;
  if !u.i1.valid then
    found := false;
    f := p.replay_next;
    for k: entry_t do
      if !found & p.entry[f].phase = replay & !p.entry[f].drop then
        found := true;
        e := f;
      end;
      f := next_entry(f);
    end;
    if found then
      u.entry[e].phase := intake;
      u.i1.valid := true;
      u.i1.entry := e;
      u.i1.fresh := false;
      u.i1.guess := -1;
      u.i1.delay := 0;
      u.replay_next := next_entry(e);
    else
      found := false;
      for k: entry_t do
        if !found & p.entry[k].phase = free then
          found := true;
          f := k;
        end;
      end;
      if found & (p.skid.valid | accepted) then
        alias x: u.entry[f] do
          x.phase := intake;
          x.delivered := false;
          u.i1.valid := true;
          u.i1.entry := f;
          if p.skid.valid then
            x.line := p.skid.line;
            x.since := p.skid.since;
            u.i1.fresh := false;
            u.i1.guess := -1;
            u.i1.delay := 1;
            u.skid.valid := false;
            undefine u.skid.line;
            undefine u.skid.since;
          else
            x.line := request;
            x.since := since;
            u.i1.fresh := true;
            u.i1.guess := guess;
            u.i1.delay := 0;
            taken := true;
          end;
        end;
      end;
    end;
  end;
  if accepted & !taken then
    u.skid.valid := true;
    u.skid.line := request;
    u.skid.since := since;
  end;

  -- command channel: the speculative command first, then by rotating priority
  if !spec & p.credits > 0 then
    found := false;
    f := p.issue_next;
    for k: entry_t do
      if !found then
        alias x: p.entry[f] do
          if x.owner & !x.meta_open then
            found := true;
            e := f;
          elsif x.phase = issue & !x.drop & x.count = 0 then
            if shape(x.line, x.layout) != split | x.part = 1 | !p.split_valid then
              found := true;
              e := f;
            end;
          end;
        end;
      end;
      f := next_entry(f);
    end;
    if found then
      alias x: u.entry[e] do
        u.cmd.valid := true;
        u.cmd.entry := e;
        u.credits := u.credits - 1;
        u.issue_next := next_entry(e);
        if p.entry[e].owner & !p.entry[e].meta_open then
          u.cmd.kind := metadata;
          x.meta_open := true;
        else
          u.cmd.kind := verified;
          u.cmd.part := x.part;
          u.cmd.beats := command_beats(shape(x.line, x.layout));
          u.cmd.line := x.line;
          u.cmd.layout := x.layout;
          x.count := x.count + u.cmd.beats;
          x.verified := true;
          x.phase := data;
          if shape(x.line, x.layout) = split & x.part = 0 then
            u.split_valid := true;
            u.split_entry := e;
          end;
        end;
      end;
    end;
  end;

  -- marks and wake-ups of entries in the table
  for x: entry_t do
    if mark[x] then
      alias y: u.entry[x] do
        if y.phase = intake then
          forget_data(y);
        else
        switch p.entry[x].phase
        case lookup:
          if VARIANT = 8 then
            forget_data(y);
            y.phase := replay;
          elsif VARIANT != 7 then
            forget_data(y);
            y.marked := true;
          end;
        case replay, refill, issue, data:
          forget_data(y);
          y.phase := replay;
          release_split(x);
        else
        end;
        end;
      end;
    end;
    if start_mark & p.entry[x].phase != free & u.entry[x].owner then
      if VARIANT != 5 | !u.entry[x].meta_open then
        u.entry[x].owner := false;
      end;
      if u.entry[x].meta_open & VARIANT != 3 then
        u.entry[x].discard := true;
      end;
    end;
    if p.entry[x].phase = held then
      if p.notice = land | (p.notice = retire & p.entry[x].line = p.notice_line) then
        u.entry[x].phase := replay;
      end;
    end;
  end;

  -- output stage, where a hold buffer write blocks the read for delivery
  if p.out_valid & dc_ready then
    u.entry[p.out_entry].delivered := true;
    u.entry[p.out_entry].phase := drain;
    u.out_valid := false;
    undefine u.out_entry;
  end;
  if !p.out_valid & !p.ret.valid then
    found := false;
    for k: entry_t do
      if !found & p.entry[k].phase = ready & u.entry[k].phase = ready then
        found := true;
        u.out_valid := true;
        u.out_entry := k;
        u.entry[k].phase := output;
      end;
    end;
  end;

  for x: entry_t do
    settle(x);
  end;

  u.notice := notice;
  if notice = no_notice then
    undefine u.notice_line;
  else
    u.notice_line := notice_line;
  end;
  if credit then
    u.credits := u.credits + 1;
  end;
end;
end;

invariant "every held speculative command has its verdict on the way"
  forall e: entry_t do
    data_command[e][0].state = waiting ->
      ((u.v2.valid & u.v2.entry = e) | (u.vrd.valid & u.vrd.entry = e))
  end;

invariant "a free entry has no open ID"
  forall e: entry_t do
    u.entry[e].phase = free ->
      (meta_command[e].state = closed & forall q: part_t do data_command[e][q].state = closed end)
  end;

-- every busy entry waits on something owed to it: a pipeline stage, a
-- notice, a returning beat, a refill or an arbiter with rotating priority
invariant "a read in intake or lookup is in a pipeline stage"
  forall e: entry_t do
    (u.entry[e].phase = intake ->
      ((u.i1.valid & u.i1.entry = e) | (u.l1.valid & u.l1.entry = e)))
    & (u.entry[e].phase = lookup ->
      ((u.l2.valid & u.l2.entry = e) | (u.l3.valid & u.l3.entry = e)
       | (u.v1.valid & u.v1.entry = e) | (u.v2.valid & u.v2.entry = e)))
  end;

invariant "a pipeline stage holds an entry in intake or lookup"
  (u.i1.valid -> u.entry[u.i1.entry].phase = intake)
  & (u.l1.valid -> u.entry[u.l1.entry].phase = intake)
  & (u.l2.valid -> u.entry[u.l2.entry].phase = lookup)
  & (u.l3.valid -> u.entry[u.l3.entry].phase = lookup)
  & (u.v1.valid -> u.entry[u.v1.entry].phase = lookup)
  & (u.v2.valid -> u.entry[u.v2.entry].phase = lookup);

invariant "a held read has an open relocation or write"
  forall e: entry_t do
    u.entry[e].phase = held ->
      (u.reloc_valid | u.notice = start
       | (u.write_valid & u.write_line = u.entry[e].line)
       | (u.notice = post & u.notice_line = u.entry[e].line))
  end;

invariant "a waiting read has an owner"
  forall e: entry_t do
    u.entry[e].phase = refill -> exists o: entry_t do u.entry[o].owner end
  end;

invariant "dropped or awaited beats are in DRAM"
  forall e: entry_t do
    ((u.entry[e].drop | u.entry[e].phase = data) -> u.entry[e].count > 0)
    & (u.entry[e].phase = drain ->
        (u.entry[e].count > 0 | u.entry[e].meta_open | u.entry[e].owner))
  end;

invariant "the split register belongs to a split line in flight"
  u.split_valid ->
    ((u.entry[u.split_entry].phase = data | u.entry[u.split_entry].phase = issue)
     & shape(u.entry[u.split_entry].line, u.entry[u.split_entry].layout) = split);

-- reachability of the cases above
cover "confirm leaves"
  u.vrd.valid & u.vrd.kind = confirm;

cover "cancel of a marked read leaves"
  u.vrd.valid & u.vrd.kind = cancel & relocating;

cover "proceed leaves"
  u.vrd.valid & u.vrd.kind = proceed;

cover "refill write stalls a read in I1"
  u.rf.valid & u.i1.valid;

cover "new refill owned while a discarded refill is open"
  exists e: entry_t do
    u.entry[e].discard & exists o: entry_t do u.entry[o].owner end
  end;

cover "two-beat line at the output"
  u.out_valid & shape(u.entry[u.out_entry].line, u.entry[u.out_entry].layout) = two;

cover "split line at the output"
  u.out_valid & shape(u.entry[u.out_entry].line, u.entry[u.out_entry].layout) = split;

cover "older version kept by a read in flight at a write"
  u.out_valid & u.entry[u.out_entry].value < version[u.entry[u.out_entry].line];

cover "mark reaches a read in L1"
  u.l1.valid & u.notice = start & !u.l1.held;

cover "mark reaches a read whose lookup is in flight"
  exists e: entry_t do u.entry[e].phase = lookup & u.entry[e].marked end;
