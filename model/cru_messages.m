const
  -- nonzero variants each remove one rule, for make model-broken and
  -- model-variants: 1 the relocation start mark, 2 the set invalidation at
  -- a land, 3 the discard of a refill marked by a start, 4 the discard flag
  -- apart from the drop flag, 5 the rule that a miss never waits on a refill
  -- marked for discard
  VARIANT: 0;
  ENTRIES: 2;
  LINES: 2;
  RELOCATIONS: 2;
  WRITES: 1;
  POISONS: 1;
  CREDITS: 1;

type
  entry_t: scalarset(ENTRIES);
  tag_t: scalarset(ENTRIES);
  line_t: 0..LINES-1;
  layout_t: 0..RELOCATIONS;
  meta_t: -1..RELOCATIONS;
  version_t: 0..WRITES;
  value_t: -1..WRITES;
  part_t: 0..1;
  count_t: 0..2;
  shape_t: enum { zero, one, two, split };
  phase_t: enum { idle, held, lookup, verdict, refill, issue, data, flush, ready, output, drain };
  result_t: enum { hit_match, hit_other, miss };
  command_state_t: enum { closed, waiting, issued };

  entry_r: record
    phase: phase_t;
    tag: tag_t;
    line: line_t;
    clean: boolean;
    speculated: boolean;
    guess: layout_t;
    result: result_t;
    marked: boolean;
    layout: meta_t;
    part: part_t;
    count: count_t;
    drop: boolean;
    verified: boolean;
    got: count_t;
    value: value_t;
    poison: boolean;
    owner: boolean;
    meta_open: boolean;
    discard: boolean;
  end;

  data_command_r: record
    state: command_state_t;
    line: line_t;
    beats: count_t;
    value: value_t;
  end;

  meta_command_r: record
    state: command_state_t;
    value: meta_t;
  end;

  read_r: record
    busy: boolean;
    line: line_t;
    since: version_t;
    poisoned: boolean;
  end;

var
  unit: array [entry_t] of entry_r;
  cache_valid: boolean;
  cache_layout: meta_t;
  credits: 0..CREDITS;

  data_command: array [entry_t] of array [part_t] of data_command_r;
  meta_command: array [entry_t] of meta_command_r;
  burst_open: boolean;
  burst_entry: entry_t;
  burst_part: part_t;
  poisons: 0..POISONS;

  read: array [tag_t] of read_r;

  version: array [line_t] of version_t;
  writing: array [line_t] of boolean;
  dram_layout: layout_t;
  relocating: boolean;

-- line placement by layout
-- the relocations take line 0 from one beat to two and then to a split
-- between home beat 15 and the overflow region, and line 1 from a zero line
-- to a split line and then to one beat
function shape(line: line_t; layout: meta_t): shape_t;
begin
  if layout < 0 then
    return one;
  end;
  if line = 0 then
    if layout = 0 then
      return one;
    elsif layout = 1 then
      return two;
    else
      return split;
    end;
  else
    if layout = 0 then
      return zero;
    elsif layout = 1 then
      return split;
    else
      return one;
    end;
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

function speculable(line: line_t; layout: layout_t): boolean;
begin
  return shape(line, layout) = one | shape(line, layout) = two;
end;

procedure clear_entry(e: entry_t);
begin
  alias u: unit[e] do
    u.phase := idle;
    undefine u.tag;
    undefine u.line;
    u.clean := false;
    u.speculated := false;
    undefine u.guess;
    undefine u.result;
    u.marked := false;
    undefine u.layout;
    undefine u.part;
    u.count := 0;
    u.drop := false;
    u.verified := false;
    u.got := 0;
    undefine u.value;
    u.poison := false;
    u.owner := false;
    u.meta_open := false;
    u.discard := false;
  end;
end;

procedure forget_data(e: entry_t);
begin
  alias u: unit[e] do
    u.drop := u.count > 0;
    u.speculated := false;
    undefine u.guess;
    u.verified := false;
    u.got := 0;
    undefine u.value;
    u.poison := false;
    undefine u.layout;
    undefine u.part;
  end;
end;

procedure send_data(e: entry_t; part: part_t; state: command_state_t; layout: meta_t);
begin
  alias c: data_command[e][part]; u: unit[e] do
    if c.state != closed then
      error "two open commands with one ID";
    end;
    c.state := state;
    c.line := u.line;
    c.beats := command_beats(shape(u.line, layout));
    c.value := line_value(u.line, layout);
    u.count := u.count + c.beats;
    credits := credits - 1;
  end;
end;

procedure settle(e: entry_t);
begin
  alias u: unit[e] do
    if u.drop & u.count = 0 then
      u.drop := false;
    end;
    if u.phase = data & !u.drop & u.count = 0 & u.verified then
      if u.got = line_beats(shape(u.line, u.layout)) then
        u.phase := ready;
      elsif shape(u.line, u.layout) = split & u.got = 1 & u.part = 0 then
        u.part := 1;
        u.phase := issue;
      end;
    end;
    if u.phase = flush & u.count = 0 then
      u.drop := false;
      u.phase := ready;
    end;
    if u.phase = drain & u.count = 0 & !u.meta_open & !u.owner then
      clear_entry(e);
    end;
  end;
end;

-- lookup result of a read that is not speculated now
procedure resolve(e: entry_t; hit: boolean; layout: meta_t);
begin
  alias u: unit[e] do
    if hit & u.speculated then
      u.speculated := false;
      if layout = u.guess then
        u.verified := true;
        u.layout := layout;
        u.part := 0;
        u.phase := data;
      else
        forget_data(e);
        u.layout := layout;
        u.part := 0;
        u.phase := issue;
      end;
      undefine u.guess;
    elsif hit then
      u.layout := layout;
      u.part := 0;
      u.phase := issue;
    else
      if !exists o: entry_t do unit[o].owner end then
        u.owner := true;
      end;
      u.phase := refill;
    end;

    -- a zero line takes its content from the metadata at the lookup
    if u.phase = issue then
      if shape(u.line, layout) = zero then
        u.value := line_value(u.line, layout);
      end;
    end;
  end;
  settle(e);
end;

procedure mark(e: entry_t; start: boolean);
begin
  alias u: unit[e] do
    if u.phase = verdict then
      u.marked := true;
    elsif u.phase = lookup | u.phase = refill | u.phase = issue | u.phase = data | u.phase = flush then
      forget_data(e);
      u.clean := false;
      u.phase := lookup;
    end;
    if start & u.owner then
      if VARIANT != 5 | !u.meta_open then
        u.owner := false;
      end;
      if u.meta_open & VARIANT != 3 then
        u.discard := true;
      end;
    end;
  end;
  settle(e);
end;

startstate
begin
  for e: entry_t do
    clear_entry(e);
    for p: part_t do
      data_command[e][p].state := closed;
      undefine data_command[e][p].line;
      undefine data_command[e][p].beats;
      undefine data_command[e][p].value;
    end;
    meta_command[e].state := closed;
    undefine meta_command[e].value;
  end;
  cache_valid := false;
  undefine cache_layout;
  credits := 0;
  burst_open := false;
  undefine burst_entry;
  undefine burst_part;
  poisons := POISONS;
  for t: tag_t do
    read[t].busy := false;
    undefine read[t].line;
    undefine read[t].since;
    read[t].poisoned := false;
  end;
  for l: line_t do
    version[l] := 0;
    writing[l] := false;
  end;
  dram_layout := 0;
  relocating := false;
end;

-- transaction layer
ruleset t: tag_t; e: entry_t; l: line_t do
  rule "request"
    !read[t].busy & unit[e].phase = idle
  ==>
  begin
    read[t].busy := true;
    read[t].line := l;
    read[t].since := version[l];
    read[t].poisoned := false;
    unit[e].phase := lookup;
    unit[e].tag := t;
    unit[e].line := l;
    unit[e].clean := true;
  end;
end;

-- write and compaction engine
ruleset l: line_t do
  rule "write post"
    !writing[l] & version[l] < WRITES
  ==>
  begin
    writing[l] := true;
    version[l] := version[l] + 1;
    for e: entry_t do
      for p: part_t do
        if data_command[e][p].state != closed then
          if data_command[e][p].line = l then
            data_command[e][p].value := -1;
          end;
        end;
      end;
    end;
    for e: entry_t do
      if unit[e].phase != idle then
        if unit[e].line = l then
          mark(e, false);
        end;
      end;
    end;
  end;

  rule "write retire"
    writing[l]
  ==>
  begin
    writing[l] := false;
    for e: entry_t do
      if unit[e].phase = held then
        if unit[e].line = l then
          unit[e].phase := lookup;
        end;
      end;
    end;
  end;
end;

rule "relocation start"
  !relocating & dram_layout < RELOCATIONS
==>
begin
  relocating := true;
  for e: entry_t do
    for p: part_t do
      if data_command[e][p].state != closed then
        data_command[e][p].value := -1;
      end;
    end;
    if meta_command[e].state != closed then
      meta_command[e].value := -1;
    end;
  end;
  if VARIANT != 1 then
    for e: entry_t do
      mark(e, true);
    end;
  end;
end;

rule "relocation land"
  relocating
==>
begin
  relocating := false;
  dram_layout := dram_layout + 1;
  if VARIANT != 2 then
    cache_valid := false;
    undefine cache_layout;
  end;
  for e: entry_t do
    if unit[e].phase = held then
      unit[e].phase := lookup;
    end;
  end;
end;

-- scheduler
rule "credit"
  credits < CREDITS
==>
begin
  credits := credits + 1;
end;

ruleset e: entry_t; p: part_t; poisoned: boolean do
  rule "return data beat"
    data_command[e][p].state = issued
    & (!burst_open | (burst_entry = e & burst_part = p))
    & (!poisoned | poisons > 0)
  ==>
  var value: value_t;
  begin
    alias c: data_command[e][p]; u: unit[e] do
      value := c.value;
      c.beats := c.beats - 1;
      if c.beats = 0 then
        c.state := closed;
        undefine c.line;
        undefine c.beats;
        undefine c.value;
        burst_open := false;
        undefine burst_entry;
        undefine burst_part;
      else
        burst_open := true;
        burst_entry := e;
        burst_part := p;
      end;
      if poisoned then
        poisons := poisons - 1;
      end;

      if u.count = 0 then
        error "data beat for an ID with no beats in DRAM";
      end;
      u.count := u.count - 1;
      if !u.drop then
        if u.got = 0 then
          u.value := value;
        elsif u.value != value then
          u.value := -1;
        end;
        u.got := u.got + 1;
        if poisoned then
          u.poison := true;
          read[u.tag].poisoned := true;
        end;
      end;
      settle(e);
    end;
  end;
end;

ruleset e: entry_t; poisoned: boolean do
  rule "return metadata beat"
    meta_command[e].state = issued & !burst_open & (!poisoned | poisons > 0)
  ==>
  var value: meta_t;
  var discarded: boolean;
  begin
    alias c: meta_command[e]; u: unit[e] do
      value := c.value;
      c.state := closed;
      undefine c.value;
      if poisoned then
        poisons := poisons - 1;
      end;

      if !u.meta_open then
        error "metadata beat for an ID that is not open";
      end;
      u.meta_open := false;
      if VARIANT = 4 then
        discarded := u.drop;
      else
        discarded := u.discard;
      end;
      u.discard := false;
      if discarded then
        if VARIANT = 5 then
          u.owner := false;
        end;
      else
        u.owner := false;
        if poisoned then
          for o: entry_t do
            if unit[o].phase = refill then
              forget_data(o);
              unit[o].poison := true;
              unit[o].verified := true;
              unit[o].phase := flush;
              read[unit[o].tag].poisoned := true;
            end;
          end;
        else
          cache_valid := true;
          cache_layout := value;
          for o: entry_t do
            if unit[o].phase = refill then
              unit[o].phase := lookup;
            end;
          end;
        end;
      end;
      for o: entry_t do
        settle(o);
      end;
    end;
  end;
end;

-- unit
ruleset e: entry_t do
  rule "lookup"
    unit[e].phase = lookup & !unit[e].drop
  ==>
  begin
    alias u: unit[e] do
      u.clean := false;
      if relocating | writing[u.line] then
        u.phase := held;
      elsif cache_valid then
        resolve(e, true, cache_layout);
      else
        resolve(e, false, -1);
      end;
    end;
  end;

  ruleset g: layout_t do
    rule "lookup, speculated"
      unit[e].phase = lookup & !unit[e].drop & unit[e].clean & credits > 0
      & !relocating & !writing[unit[e].line] & speculable(unit[e].line, g)
    ==>
    begin
      alias u: unit[e] do
        u.clean := false;
        send_data(e, 0, waiting, g);
        u.speculated := true;
        u.guess := g;
        u.marked := false;
        if !cache_valid then
          u.result := miss;
        elsif cache_layout = g then
          u.result := hit_match;
          u.layout := cache_layout;
        else
          u.result := hit_other;
          u.layout := cache_layout;
        end;
        u.phase := verdict;
      end;
    end;
  end;

  rule "verdict"
    unit[e].phase = verdict
  ==>
  var layout: meta_t;
  begin
    alias u: unit[e]; c: data_command[e][0] do
      if c.state != waiting then
        error "verdict for an ID that the scheduler does not hold";
      end;
      if u.marked | u.result = hit_other then
        c.state := closed;
        undefine c.line;
        undefine c.beats;
        undefine c.value;
        u.count := 0;
        u.speculated := false;
        undefine u.guess;
        if u.marked then
          undefine u.layout;
          u.phase := lookup;
        else
          layout := u.layout;
          resolve(e, true, layout);
        end;
      elsif u.result = hit_match then
        c.state := issued;
        u.speculated := false;
        undefine u.guess;
        u.verified := true;
        u.part := 0;
        u.phase := data;
      else
        c.state := issued;
        resolve(e, false, -1);
      end;
      u.marked := false;
      undefine u.result;
    end;
  end;

  rule "send metadata command"
    unit[e].owner & !unit[e].meta_open & credits > 0
  ==>
  begin
    if meta_command[e].state != closed then
      error "two open commands with one ID";
    end;
    meta_command[e].state := issued;
    meta_command[e].value := meta_value();
    unit[e].meta_open := true;
    credits := credits - 1;
  end;

  rule "complete zero line"
    unit[e].phase = issue & !unit[e].drop & shape(unit[e].line, unit[e].layout) = zero
  ==>
  begin
    alias u: unit[e] do
      u.verified := true;
      u.phase := ready;
    end;
  end;

  rule "send verified command"
    unit[e].phase = issue & !unit[e].drop & unit[e].count = 0 & credits > 0
    & shape(unit[e].line, unit[e].layout) != zero
  ==>
  var layout: meta_t;
  begin
    alias u: unit[e] do
      layout := u.layout;
      send_data(e, u.part, issued, layout);
      u.verified := true;
      u.phase := data;
    end;
  end;

  rule "output"
    unit[e].phase = ready & !exists o: entry_t do unit[o].phase = output end
  ==>
  begin
    unit[e].phase := output;
  end;

  -- decompressor
  rule "deliver"
    unit[e].phase = output
  ==>
  begin
    alias u: unit[e]; r: read[unit[e].tag] do
      if !r.busy then
        error "line delivered twice";
      end;
      if r.line != u.line then
        error "line delivered for another read";
      end;
      if u.count != 0 then
        error "line delivered with beats in DRAM";
      end;
      if u.poison then
        if !r.poisoned then
          error "line poisoned without a poisoned beat";
        end;
      else
        if u.value < 0 then
          error "corrupt line delivered";
        end;
        if u.value < r.since then
          error "line older than its read delivered";
        end;
      end;
      r.busy := false;
      undefine r.line;
      undefine r.since;
      r.poisoned := false;
      u.phase := drain;
    end;
    settle(e);
  end;
end;

invariant "every held speculative command has its verdict pending"
  forall e: entry_t do
    data_command[e][0].state = waiting -> unit[e].phase = verdict
  end;

invariant "a free entry has no open ID"
  forall e: entry_t do
    unit[e].phase = idle ->
      (meta_command[e].state = closed & forall p: part_t do data_command[e][p].state = closed end)
  end;

invariant "beat count matches the scheduler"
  forall e: entry_t do
    unit[e].count =
      (data_command[e][0].state = closed ? 0 : data_command[e][0].beats)
      + (data_command[e][1].state = closed ? 0 : data_command[e][1].beats)
  end;

liveness "every accepted read is delivered"
  forall e: entry_t do
    unit[e].phase = idle
  end;

-- reachability of the cases above
cover "confirm pending"
  exists e: entry_t do unit[e].phase = verdict & unit[e].result = hit_match & !unit[e].marked end;

cover "cancel of a marked read pending"
  exists e: entry_t do unit[e].phase = verdict & unit[e].marked end;

cover "proceed data in flight while the refill is awaited"
  exists e: entry_t do unit[e].phase = refill & unit[e].speculated & unit[e].count > 0 end;

cover "new refill owned while a discarded refill is open"
  exists e: entry_t do
    unit[e].discard & exists o: entry_t do unit[o].owner end
  end;

cover "line completed by a poisoned refill at the output"
  exists e: entry_t do unit[e].phase = output & unit[e].poison & isundefined(unit[e].value) end;

cover "split line at the output"
  exists e: entry_t do
    unit[e].phase = output & !unit[e].poison & shape(unit[e].line, unit[e].layout) = split
  end;

cover "older version kept by a read in flight at a write"
  exists e: entry_t do
    unit[e].phase = output & !unit[e].poison & unit[e].value >= 0 & unit[e].value < version[unit[e].line]
  end;

cover "delivered read waits for its metadata ID"
  exists e: entry_t do unit[e].phase = drain & unit[e].meta_open end;
