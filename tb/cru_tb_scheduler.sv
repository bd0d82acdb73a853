package cru_tb_scheduler;

  import cru_ref_model::*;

  localparam int SPECULATIVE = 0;
  localparam int VERIFIED = 1;
  localparam int METADATA = 2;

  localparam int CONFIRM = 0;
  localparam int CANCEL = 1;
  localparam int PROCEED = 2;

  class memory_command;
    bit [7:0] id;
    int kind;
    bit [31:0] address;
    bit two_beats;
    longint sent;
    longint due;
    bit open = 1;
    bit issued;
    bit captured;
    longint capture_at;
    beat_t data[2];
    bit poison[2];
    int beats_left;
    read_record candidates[$];
    read_record speculated_read;
  endclass

  // directed handling of the commands that read one beat address
  class return_rule;
    bit [31:0] address;
    int kind = -1;
    int uses = 1;
    longint release_at = 0;
    int latency;
    bit capture_at_issue;
    bit capture_at_return;
    bit [1:0] poison;
    int matched;
    memory_command held[$];
  endclass

  class memory_scheduler;
    memory_command open_ids[bit [7:0]];
    memory_command verdict_due[longint];
    memory_command due_wheel[longint][$];
    memory_command capture_wheel[longint][$];
    memory_command ready[$];
    memory_command second_beat;
    memory_command on_wire;
    memory_command last_part_zero[64];
    bit part_one_sent[64];
    longint part_zero_order[64];
    longint ordered_commands;
    int on_wire_beat;
    return_rule rules[$];

    int credits_in_unit;
    bit credits_enabled;
    int credit_target = 63;
    int credit_percent = 100;
    int poison_permille;
    bit use_fixed_latency;
    int fixed_latency = 80;

    bit rr_valid;
    bit [7:0] rr_id;
    bit rr_beat;
    beat_t rr_data;
    bit rr_poison;
    bit credit;

    longint commands_seen;
    longint first_sent = -1;
    int first_kind;

    function void reset();
      open_ids.delete();
      verdict_due.delete();
      due_wheel.delete();
      capture_wheel.delete();
      ready.delete();
      rules.delete();
      second_beat = null;
      on_wire = null;
      foreach (last_part_zero[entry]) begin
        last_part_zero[entry] = null;
        part_one_sent[entry] = 0;
      end
      credits_in_unit = 0;
      credits_enabled = 0;
      first_sent = -1;
      rr_valid = 0;
      rr_poison = 0;
      credit = 0;
    endfunction

    // 80 % from 40 to 88 cycles and 20 % from 89 to 200, a mean of 80
    function int draw_latency();
      if (use_fixed_latency) begin
        return fixed_latency;
      end
      if ($urandom_range(99, 0) < 80) begin
        return $urandom_range(88, 40);
      end
      return $urandom_range(200, 89);
    endfunction

    function return_rule add_rule(bit [31:0] address, int kind = -1, int uses = 1);
      return_rule rule = new;
      rule.address = address;
      rule.kind = kind;
      rule.uses = uses;
      rules.push_back(rule);
      return rule;
    endfunction

    function void release_rule(return_rule rule, int delay = 1);
      rule.release_at = 0;
      while (rule.held.size() > 0) begin
        memory_command command = rule.held.pop_front();
        schedule(command, now + delay);
      end
    endfunction

    function void schedule(memory_command command, longint due);
      command.due = due;
      due_wheel[due].push_back(command);
    endfunction

    function void capture(memory_command command);
      command.data[0] = model.read_beat(command.address);
      command.data[1] = model.read_beat(command.address + 1);
      command.captured = 1;
    endfunction

    // the result leaves the loop by return, because Verilator 5.046 can lose a value set before a break
    function return_rule find_rule(memory_command command);
      foreach (rules[index]) begin
        if (rules[index].uses > 0 && rules[index].address == command.address &&
            (rules[index].kind < 0 || rules[index].kind == command.kind)) begin
          return rules[index];
        end
      end
      return null;
    endfunction

    // a confirmed, proceeding or non-speculative command goes to DRAM
    function void issue(memory_command command);
      return_rule rule;
      int latency;
      rule = find_rule(command);
      latency = draw_latency();
      if (rule != null) begin
        if (rule.latency > 0) begin
          latency = rule.latency;
        end
      end
      command.issued = 1;
      command.poison[0] = (poison_permille > 0 && $urandom_range(999, 0) < poison_permille);
      command.poison[1] = (poison_permille > 0 && $urandom_range(999, 0) < poison_permille);
      command.capture_at = now + $urandom_range(latency - 1, 0);
      if (rule != null) begin
        rule.uses--;
        rule.matched++;
        command.poison[0] |= rule.poison[0];
        command.poison[1] |= rule.poison[1];
        if (rule.capture_at_issue) begin
          command.capture_at = now;
        end
        if (rule.capture_at_return) begin
          command.capture_at = FOREVER;
        end
        if (rule.release_at == FOREVER) begin
          rule.held.push_back(command);
          if (command.capture_at <= now) begin
            capture(command);
          end
          return;
        end
        if (rule.release_at > now + latency) begin
          latency = rule.release_at - now;
        end
      end
      if (command.capture_at <= now) begin
        capture(command);
      end else if (command.capture_at != FOREVER) begin
        capture_wheel[command.capture_at].push_back(command);
      end
      schedule(command, now + latency);
    endfunction

    // part 1 of a split line follows part 0 of the same entry and line, once, in the next command slot
    // that a speculative command does not take. An entry marked in between sends no part 1.
    function void check_split_order(memory_command command, bit [31:0] address, bit [7:0] id);
      memory_command first = last_part_zero[id[5:0]];
      if (!id[6]) begin
        if (!command.two_beats) begin
          last_part_zero[id[5:0]] = command;
          part_one_sent[id[5:0]] = 0;
          part_zero_order[id[5:0]] = ordered_commands;
        end
        return;
      end
      if (first != null && ordered_commands != part_zero_order[id[5:0]] + 1) begin
        fail($sformatf("part 1 ID %h at %h is not the next command after its part 0 of cycle %0d", id, address,
                       first.sent));
      end
      if (first == null) begin
        fail($sformatf("part 1 ID %h at %h is sent with no part 0 before it", id, address));
        return;
      end
      if (part_one_sent[id[5:0]]) begin
        fail($sformatf("part 1 ID %h at %h is sent twice after the part 0 of cycle %0d", id, address, first.sent));
      end else if (!model.match_split(first.address, address)) begin
        fail($sformatf("part 1 ID %h at %h does not continue the part 0 at %h of cycle %0d into the overflow region",
                       id, address, first.address, first.sent));
      end
      part_one_sent[id[5:0]] = 1;
    endfunction

    function void take_command(bit [31:0] address, bit two_beats, bit [7:0] id, bit [1:0] kind);
      memory_command command = new;
      string what = $sformatf("command id %h kind %0d address %h beats %0d", id, kind, address, two_beats + 1);
      commands_seen++;
      log(what);
      if (first_sent < 0) begin
        first_sent = now;
        first_kind = kind;
      end
      if (credits_in_unit < 1) begin
        fail({what, " sent without a credit"});
      end else begin
        credits_in_unit--;
      end
      if (kind == 3) begin
        fail({what, " has an undefined kind"});
      end
      if (id[7] != (kind == METADATA) || (kind == METADATA && (id[6] || two_beats)) || (kind == SPECULATIVE && id[6])) begin
        fail({what, " breaks the ID format {metadata, part, entry} or the beat count of its kind"});
      end
      if (open_ids.exists(id)) begin
        fail($sformatf("%s sent while the command of cycle %0d with that ID is open", what, open_ids[id].sent));
      end
      if (kind == METADATA || kind == VERIFIED) begin
        ordered_commands++;
      end
      case (kind)
        METADATA: begin
          model.refills++;
          model.refills_total++;
          if (!model.match_metadata(address)) begin
            fail({what, " reads no metadata beat of a page in flight"});
          end
        end
        VERIFIED: begin
          if (!model.match_verified(address, two_beats, id[6])) begin
            fail({what, " matches the true location of no read in flight"});
          end
          check_split_order(command, address, id);
        end
        SPECULATIVE: begin
          model.speculated++;
          model.speculated_total++;
          model.speculative_candidates(address, two_beats, command.candidates);
          if (command.candidates.size() == 0) begin
            fail({what, " matches the predicted home-chunk location of no read accepted 5 to 12 cycles earlier"});
          end
          if (model.spec_surely_off) begin
            fail({what, " is sent while CONTROL.SPEC_ENABLE is 0"});
          end
        end
        default: ;
      endcase
      command.id = id;
      command.kind = kind;
      command.address = address;
      command.two_beats = two_beats;
      command.sent = now;
      command.beats_left = two_beats ? 2 : 1;
      open_ids[id] = command;
      if (kind == SPECULATIVE) begin
        verdict_due[now + 2] = command;
      end else begin
        issue(command);
      end
    endfunction

    // what is wrong with a verdict if the command belonged to this read, or an empty string
    function string verdict_fault(memory_command command, read_record read, int kind);
      int cycles = now - read.accepted;
      if (cycles > 8) begin
        return $sformatf("verdict for tag %h sampled %0d cycles after its acceptance, over the bound of 8",
                         read.tag, cycles);
      end
      if ((command.sent - read.accepted == 5 ? read.held : read.held_late) != 0) begin
        return $sformatf("speculative ID %h speculates tag %h, which was held at intake (a write or relocation was open)",
                         command.id, read.tag);
      end
      if (read.marked_at >= 0 && read.marked_at <= command.sent && kind != CANCEL) begin
        return $sformatf("verdict kind %0d for tag %h, whose line was posted or page started at cycle %0d before V2",
                         kind, read.tag, read.marked_at);
      end
      if (kind == CONFIRM && !model.location_confirmed(read, command.address, command.two_beats)) begin
        return $sformatf("confirm for tag %h line %h at %h, which is not the line's true location",
                         read.tag, read.address, command.address);
      end
      return "";
    endfunction

    function bit legal_for(memory_command command, read_record read);
      return !read.speculated && !model.overtaken(read) && model.speculation_allowed(read, command.sent);
    endfunction

    // reads of one page can name one beat, so a command goes to the oldest read that the intake order
    // allows and whose verdict is right, and a fault is reported only when no such read is left
    function void judge_speculation(memory_command command, int kind);
      read_record legal[$];
      read_record others[$];
      read_record needed[$];
      read_record chosen;
      string fault;
      int taken;
      foreach (command.candidates[index]) begin
        read_record read = command.candidates[index];
        if (legal_for(command, read)) begin
          legal.push_back(read);
        end else if (!read.speculated) begin
          others.push_back(read);
        end
      end

      // a read that the next command cannot do without is left to it
      if (verdict_due.exists(now + 1)) begin
        memory_command next = verdict_due[now + 1];
        foreach (next.candidates[index]) begin
          if (legal_for(next, next.candidates[index])) begin
            needed.push_back(next.candidates[index]);
          end
        end
      end
      taken = -1;
      if (needed.size() == 1 && legal.size() > 1) begin
        foreach (legal[index]) begin
          if (legal[index] == needed[0]) begin
            taken = index;
          end
        end
      end
      if (taken >= 0) begin
        legal.delete(taken);
      end

      if (legal.size() > 1) begin
        log($sformatf("speculative ID %h could belong to %0d reads", command.id, legal.size()));
      end
      taken = -1;
      foreach (legal[index]) begin
        if (taken < 0 && verdict_fault(command, legal[index], kind) == "") begin
          taken = index;
        end
      end
      fault = "";
      if (taken >= 0) begin
        chosen = legal[taken];
      end else if (legal.size() > 0) begin
        chosen = legal[0];
        fault = verdict_fault(command, chosen, kind);
      end else if (others.size() > 0) begin
        chosen = others[0];
        fault = verdict_fault(command, chosen, kind);
        if (fault == "") begin
          fault = $sformatf("speculative ID %h of cycle %0d belongs to no read that may be speculated (tag %h was accepted %0d cycles before it)",
                            command.id, command.sent, chosen.tag, command.sent - chosen.accepted);
        end
      end else begin
        return;
      end

      command.speculated_read = chosen;
      chosen.verdict = kind;
      chosen.verdict_cycles = now - chosen.accepted;
      model.assign_speculation(chosen);
      log($sformatf("speculative ID %h belongs to tag %h, accepted at %0d", command.id, chosen.tag, chosen.accepted));
      if (now - chosen.accepted > model.confirm_cycles) begin
        model.confirm_cycles = now - chosen.accepted;
      end
      if (fault != "") begin
        fail(fault);
      end
    endfunction

    function void take_verdict(bit valid, bit [7:0] id, bit [1:0] kind);
      memory_command expected = null;
      if (verdict_due.exists(now)) begin
        expected = verdict_due[now];
        verdict_due.delete(now);
      end
      if (!valid) begin
        if (expected != null) begin
          fail($sformatf("no verdict for speculative ID %h two cycles after its command", expected.id));
          open_ids.delete(expected.id);
        end
        return;
      end
      log($sformatf("verdict kind %0d id %h", kind, id));
      if (expected == null) begin
        fail($sformatf("verdict kind %0d for ID %h, which the scheduler does not hold", kind, id));
        return;
      end
      if (id != expected.id) begin
        fail($sformatf("verdict names ID %h, but the speculative command two cycles earlier was ID %h", id, expected.id));
      end
      if (kind == 3) begin
        fail($sformatf("verdict for ID %h has an undefined kind", id));
      end else begin
        judge_speculation(expected, kind);
      end
      case (kind)
        CONFIRM: model.confirms++;
        CANCEL: model.cancels++;
        PROCEED: model.proceeds++;
        default: ;
      endcase
      if (kind == CANCEL) begin
        expected.open = 0;
        open_ids.delete(expected.id);
      end else begin
        issue(expected);
      end
    endfunction

    function void take_return();
      memory_command command = on_wire;
      on_wire = null;
      if (command == null) begin
        return;
      end
      log($sformatf("return id %h beat %0d address %h%s", command.id, on_wire_beat, command.address + on_wire_beat,
                    command.poison[on_wire_beat] ? " poisoned" : ""));
      model.data_beats_total += (command.kind == METADATA) ? 0 : 1;
      if (command.poison[on_wire_beat]) begin
        model.expose_poison(command.address + on_wire_beat, command.kind == METADATA);
      end
      command.beats_left--;
      if (command.beats_left == 0) begin
        command.open = 0;
        if (open_ids.exists(command.id)) begin
          if (open_ids[command.id] == command) begin
            open_ids.delete(command.id);
          end
        end
      end
    endfunction

    // order at one edge: the command, then the credit, the verdict and the returned beat
    function void sample(bit cmd_valid, bit [31:0] cmd_address, bit cmd_beats, bit [7:0] cmd_id, bit [1:0] cmd_kind,
                         bit vrd_valid, bit [7:0] vrd_id, bit [1:0] vrd_kind);
      if (cmd_valid) begin
        take_command(cmd_address, cmd_beats, cmd_id, cmd_kind);
      end
      if (credit) begin
        credits_in_unit++;
      end
      take_verdict(vrd_valid, vrd_id, vrd_kind);
      take_return();
    endfunction

    function void drive(memory_command command, int beat);
      if (!command.captured) begin
        capture(command);
      end
      rr_valid = 1;
      rr_id = command.id;
      rr_beat = beat;
      rr_data = command.data[beat];
      rr_poison = command.poison[beat];
      on_wire = command;
      on_wire_beat = beat;
    endfunction

    function void step(bit allowed);
      if (capture_wheel.exists(now)) begin
        foreach (capture_wheel[now][index]) begin
          if (!capture_wheel[now][index].captured) begin
            capture(capture_wheel[now][index]);
          end
        end
        capture_wheel.delete(now);
      end
      if (due_wheel.exists(now)) begin
        foreach (due_wheel[now][index]) begin
          ready.push_back(due_wheel[now][index]);
        end
        due_wheel.delete(now);
      end
      rr_valid = 0;
      rr_poison = 0;
      if (allowed) begin
        if (second_beat != null) begin
          drive(second_beat, 1);
          second_beat = null;
        end else begin
          while (ready.size() > 0 && !ready[0].open) begin
            void'(ready.pop_front());
          end
          if (ready.size() > 0) begin
            memory_command command = ready.pop_front();
            drive(command, 0);
            if (command.two_beats) begin
              second_beat = command;
            end
          end
        end
      end
      credit = allowed && credits_enabled && credits_in_unit < credit_target &&
               $urandom_range(99, 0) < credit_percent;
    endfunction

    function bit idle();
      if (second_beat != null) begin
        return 0;
      end
      if (on_wire != null) begin
        return 0;
      end
      return open_ids.size() == 0;
    endfunction

  endclass

endpackage
