package cru_tb_tests;

  timeunit 1ns;
  timeprecision 1ps;

  import cru_ref_model::*;
  import cru_tb_scheduler::*;
  import cru_tb_engine::*;
  import cru_tb_traffic::*;

  localparam bit [9:0] VERSION = 10'h000;
  localparam bit [9:0] CONTROL = 10'h004;
  localparam bit [9:0] META_BASE = 10'h008;
  localparam bit [9:0] STATUS = 10'h00c;
  localparam bit [9:0] READS = 10'h010;
  localparam bit [9:0] SPECULATED = 10'h014;
  localparam bit [9:0] CONFIRMS = 10'h018;
  localparam bit [9:0] CANCELS = 10'h01c;
  localparam bit [9:0] PROCEEDS = 10'h020;
  localparam bit [9:0] REPLAYS = 10'h024;
  localparam bit [9:0] REFILLS = 10'h028;
  localparam bit [9:0] POISONED = 10'h02c;

  class bench_tests;
    virtual cru_tb_pins pins;
    memory_scheduler scheduler;
    compaction_engine engine;
    request_source source;
    decompressor_sink sink;
    real period_ns;

    function new(virtual cru_tb_pins pins, memory_scheduler scheduler, compaction_engine engine,
                 request_source source, decompressor_sink sink, real period_ns);
      this.pins = pins;
      this.scheduler = scheduler;
      this.engine = engine;
      this.source = source;
      this.sink = sink;
      this.period_ns = period_ns;
    endfunction

    // a comma-separated list runs its tests in turn, each from its own power-on
    task run(string names);
      string list[$];
      split_names(names, list);
      foreach (list[index]) begin
        restore_defaults();
        run_one(list[index]);
      end
    endtask

    function void split_names(string names, output string list[$]);
      int first;
      first = 0;
      for (int k = 0; k <= names.len(); k++) begin
        if (k == names.len() || names[k] == ",") begin
          list.push_back(names.substr(first, k - 1));
          first = k + 1;
        end
      end
    endfunction

    // neighbour settings that a test may leave changed
    function void restore_defaults();
      test_start = now;
      age_limit = 3000;
      background_running = 0;
      sink.ready_percent = 100;
      sink.stalled = 0;
      scheduler.credit_target = 63;
      scheduler.credit_percent = 100;
      scheduler.poison_permille = 0;
      scheduler.use_fixed_latency = 0;
    endfunction

    task run_one(string name);
      case (name)
        "workload": test_workload();
        "mix": test_mix();
        "ordering": test_ordering();
        "relocation": test_relocation();
        "idle": test_idle();
        "core_reset": test_core_reset();
        "reg_reset": test_reg_reset();
        "poison": test_poison();
        "formats": test_formats();
        "full": test_full();
        "random": test_random();
        "part_order": test_part_order();
        "refill_owner": test_refill_owner();
        "part_slot": test_part_slot();
        default: fail($sformatf("unknown test %s", name));
      endcase
    endtask

    // core and channel reset
    int control_value = 3;
    int core_resets;

    task assert_core_reset(real phase = 0.37);
      @(posedge pins.clk);
      #(phase * period_ns);
      core_reset_now();
    endtask

    task core_reset_now();
      pins.rst_n = 0;
      core_resets++;
      powered = 1;
      reset_edges = 0;
      engine.reset();
      scheduler.reset();
      source.reset();
      sink.reset();
      model.core_reset();
      #0.001;
      if (pins.rq_ready !== 1'b0) begin
        fail("rq_ready did not fall with rst_n");
      end
      if (pins.dc_valid !== 1'b0) begin
        fail("dc_valid did not fall with rst_n");
      end
      if (command_valid !== 1'b0) begin
        fail("sc_cmd_valid did not fall with rst_n");
      end
      if (verdict_valid !== 1'b0) begin
        fail("sc_vrd_valid did not fall with rst_n");
      end
      if (pins.rg_ack !== 1'b0) begin
        fail("rg_ack did not fall with rst_n");
      end
    endtask

    task release_core_reset(real phase = 0.98);
      @(posedge pins.clk);
      #(phase * period_ns);
      pins.rst_n = 1;
    endtask

    task wait_inputs_open();
      while (!inputs_open) begin
        @(negedge pins.clk);
      end
    endtask

    task power_on(bit [31:0] base, int control = 3);
      model.meta_base = base;
      repeat (3) @(posedge pins.clk);
      #(0.2 * period_ns);
      pins.reg_rst_n = 0;
      assert_core_reset(0.45);
      repeat (6) @(posedge pins.reg_clk);
      #1.7;
      pins.reg_rst_n = 1;
      register_judging = 1;
      repeat (4) @(posedge pins.clk);
      release_core_reset(0.93);
      wait_inputs_open();
      setup_registers(base, control);
    endtask

    // register port
    // an access is cut short when the bench resets its own register side
    bit register_busy;

    task register_access(input bit write, input bit [9:0] address, input bit [31:0] data,
                         output bit [31:0] value, input bit immediate = 0);
      int waited;
      waited = 0;
      while (register_busy) begin
        @(negedge pins.reg_clk);
      end
      register_busy = 1;
      if (!immediate) begin
        @(negedge pins.reg_clk);
      end
      pins.rg_req = 1;
      pins.rg_write = write;
      pins.rg_addr = address[9:2];
      pins.rg_wdata = data;
      value = '0;
      do begin
        @(negedge pins.reg_clk);
        waited++;
        if (register_abort) begin
          pins.rg_req = 0;
          register_busy = 0;
          return;
        end
        if (waited > 400) begin
          fail($sformatf("register access to %h got no rg_ack in 400 reg_clk cycles", address));
          finish_run();
        end
      end while (!pins.rg_ack);
      value = pins.rg_rdata;
      pins.rg_req = 0;
      @(negedge pins.reg_clk);
      register_busy = 0;
    endtask

    task write_register(bit [9:0] address, bit [31:0] data);
      bit [31:0] ignored;
      if (address == CONTROL) begin
        model.spec_surely_off = 0;
      end
      register_access(1, address, data, ignored);
      if (address == CONTROL) begin
        control_value = data;
        model.spec_surely_off = !data[0];
      end
    endtask

    task setup_registers(bit [31:0] base, int control = 3);
      write_register(META_BASE, base);
      write_register(CONTROL, control);
    endtask

    function longint counter_model(bit [9:0] address);
      case (address)
        READS: return model.accepted;
        SPECULATED: return model.speculated;
        CONFIRMS: return model.confirms;
        CANCELS: return model.cancels;
        PROCEEDS: return model.proceeds;
        REFILLS: return model.refills;
        POISONED: return model.poisoned;
        default: return 0;
      endcase
    endfunction

    // the ports do not show how many replays the unit makes, so REPLAYS is only held to count up
    // between core resets
    longint replays_seen;
    int replays_epoch = -1;

    // a counter read must lie between the bench's counts at request and at acknowledge
    task check_counter(bit [9:0] address, string name, bit immediate = 0);
      bit [31:0] value;
      longint low;
      longint high;
      low = counter_model(address);
      register_access(0, address, 0, value, immediate);
      high = counter_model(address);
      if (address == REPLAYS) begin
        if (replays_epoch == core_resets && value < replays_seen) begin
          fail($sformatf("REPLAYS reads %0d after %0d with no core reset between", value, replays_seen));
        end
        replays_seen = value;
        replays_epoch = core_resets;
      end else if (value < low[31:0] || value > high[31:0]) begin
        fail($sformatf("%s reads %0d, outside %0d to %0d counted at the ports", name, value, low, high));
      end
    endtask

    task check_register(bit [9:0] address, bit [31:0] expected, string name);
      bit [31:0] value;
      register_access(0, address, 0, value);
      if (value !== expected) begin
        fail($sformatf("%s reads %h, expected %h", name, value, expected));
      end
    endtask

    task check_all_counters();
      check_counter(READS, "READS");
      check_counter(SPECULATED, "SPECULATED");
      check_counter(CONFIRMS, "CONFIRMS");
      check_counter(CANCELS, "CANCELS");
      check_counter(PROCEEDS, "PROCEEDS");
      check_counter(REFILLS, "REFILLS");
      check_counter(POISONED, "POISONED");
      check_counter(REPLAYS, "REPLAYS");
    endtask

    task check_quiet_registers();
      check_register(VERSION, 32'h0001_0000, "VERSION");
      check_register(CONTROL, control_value, "CONTROL");
      check_register(META_BASE, model.meta_base, "META_BASE");
      check_register(STATUS, 0, "STATUS with no read in flight");
      check_all_counters();
    endtask

    // waiting
    task cycles(int count);
      repeat (count) @(negedge pins.clk);
    endtask

    task drain(string what, int limit = 20000);
      longint start;
      start = now;
      while (!source.idle() || model.reads.size() > 0) begin
        @(negedge pins.clk);
        if (now - start > limit) begin
          fail($sformatf("%s: %0d reads still in flight after %0d cycles", what, model.reads.size(), limit));
          finish_run();
        end
      end
    endtask

    task settle(string what, int limit = 20000);
      longint start;
      start = now;
      drain(what, limit);
      if (progress > 0) begin
        note($sformatf("%s: reads drained, %0d accepted, %0d delivered in this run", what, model.accepted, model.delivered_total));
      end
      while (!scheduler.idle() || !engine.idle()) begin
        @(negedge pins.clk);
        if (now - start > limit) begin
          fail($sformatf("%s: commands or notices still open after %0d cycles", what, limit));
          finish_run();
        end
      end
    endtask

    task wait_accepted(read_request request, int limit = 2000);
      longint start;
      start = now;
      while (!request.accepted) begin
        @(negedge pins.clk);
        if (now - start > limit) begin
          fail($sformatf("read of %h (%s) not accepted in %0d cycles", request.address, request.label, limit));
          finish_run();
        end
      end
    endtask

    // a tag can be reused once delivered, so the acceptance cycle tells the reads apart
    function bit in_flight(read_request request);
      if (!model.reads.exists(request.tag)) begin
        return 0;
      end
      return model.reads[request.tag].accepted == request.accepted_at;
    endfunction

    task wait_delivered(read_request request, int limit = 3000);
      longint start;
      start = now;
      wait_accepted(request, limit);
      while (in_flight(request)) begin
        @(negedge pins.clk);
        if (now - start > limit) begin
          fail($sformatf("read of %h (%s) not delivered in %0d cycles", request.address, request.label, limit));
          finish_run();
        end
      end
    endtask

    task wait_until_cycle(longint target);
      while (now < target) begin
        @(negedge pins.clk);
      end
    endtask

    // pages
    // loops hand their result out by return, because Verilator 5.046 can lose a value
    // assigned in a while loop or before a break when the loop calls a method
    function page_t fresh_page(int index = -1);
      for (int attempt = 0; attempt < 1000; attempt++) begin
        page_t page = 27'($urandom_range(32'h7ff_ffff, 32'h40_0000));
        if (index >= 0) begin
          page[10:0] = index[10:0];
        end
        if (page >= 27'h40_0000 && !model.pages.exists(page)) begin
          return page;
        end
      end
      fail("no free page number found");
      return 27'h40_0000;
    endfunction

    function page_t alias_of(page_t target);
      for (int attempt = 0; attempt < 1000; attempt++) begin
        page_t page = target;
        page[26:22] = $urandom_range(31, 1);
        if (page != target && !model.pages.exists(page)) begin
          return page;
        end
      end
      fail("no free alias page found");
      return target;
    endfunction

    function int nonzero_line(page_t page, int first);
      for (int line = first; line < first + 64; line++) begin
        if (code_of(page, line % 64) != 0) begin
          return line % 64;
        end
      end
      return first;
    endfunction

    function void uniform_codes(int code, output int codes[64]);
      foreach (codes[line]) begin
        codes[line] = code;
      end
    endfunction

    function void mixed_codes(output int codes[64]);
      foreach (codes[line]) begin
        codes[line] = $urandom_range(7, 0);
      end
    endfunction

    function page_t add_page(int code, int index = -1);
      int codes[64];
      page_t page = fresh_page(index);
      if (code < 0) begin
        mixed_codes(codes);
      end else begin
        uniform_codes(code, codes);
      end
      void'(model.install_page(page, codes));
      return page;
    endfunction

    function int code_of(page_t page, int line);
      return model.pages[page].layout().codes[line];
    endfunction

    function read_request read_line(page_t page, int line, string label = "", int gap = 0);
      return source.read({page, 6'(line)}, label, gap);
    endfunction

    // the predictor entry of a page is shared with every page of equal P[21:0],
    // so a uniform page that differs only in P[26:22] trains it without caching the page
    task train_predictor(page_t target, int code);
      int codes[64];
      page_t alias_page;
      read_request request;
      alias_page = alias_of(target);
      uniform_codes(code, codes);
      void'(model.install_page(alias_page, codes));
      request = read_line(alias_page, 1, "predictor training");
      wait_delivered(request);
      for (int round = 0; round < 4; round++) begin
        request = read_line(alias_page, 2 + round, "predictor training", 3);
        wait_delivered(request);
      end
    endtask

    function void print_mix(string what);
      if (model.delivered_total > 0) begin
        $display("%s: %0d reads delivered, %.2f bytes and %.3f data beats per read, %.3f metadata commands per read",
                 what, model.delivered_total, real'(model.bytes_total) / model.delivered_total,
                 real'(model.data_beats_total) / model.delivered_total,
                 real'(model.refills_total) / model.delivered_total);
      end
    endfunction

    task finish_checks(string what);
      settle(what);
      cycles(20);
      check_quiet_registers();
    endtask

    bit background_running;
    int background_generation;

    task background_notices(page_t pages[$], int write_gap, int relocation_gap);
      longint next_relocation;
      int generation;
      next_relocation = now + relocation_gap;
      generation = ++background_generation;
      while (background_running && generation == background_generation) begin
        page_t page = pages[$urandom_range(pages.size() - 1, 0)];
        int line = $urandom_range(63, 0);
        cycles($urandom_range(write_gap * 3 / 2, write_gap / 2));
        if (!background_running || generation != background_generation) begin
          break;
        end
        if (code_of(page, line) != 0 && !engine.page_has_work(page)) begin
          engine_operation operation = engine.post_write({page, 6'(line)}, now);
          operation.first_delay = $urandom_range(30, 2);
          operation.close_delay = $urandom_range(60, 4);
        end
        if (relocation_gap > 0 && now >= next_relocation) begin
          int codes[64];
          page = pages[$urandom_range(pages.size() - 1, 0)];
          if (!engine.page_has_work(page)) begin
            if (model.pages[page].layout().codes[0] == model.pages[page].layout().codes[63] &&
                model.pages[page].layout().codes[0] == model.pages[page].layout().codes[31]) begin
              uniform_codes($urandom_range(4, 1), codes);
            end else begin
              mixed_codes(codes);
            end
            void'(engine.relocate(page, codes, now));
          end
          next_relocation = now + relocation_gap;
        end
      end
    endtask

    // sustained workload of four reads per page over 1,024 pages in two passes, one miss in four reads
    // size mix by page: 35 % 16-byte lines, 25 % 8-byte, 15 % 24-byte, 10 % 32-byte, 5 % 48-byte and
    // 10 % an even mix of all eight codes
    task test_workload();
      page_t pages[1024];
      int lines[1024][4];
      page_t page_list[$];
      read_request requests[$];
      int lag;
      int first;
      int last;
      real rate;
      longint speculated_before;
      longint refills_before;
      lag = 48;
      cycle_limit = 40000;
      power_on(32'he000_0000);
      for (int index = 0; index < 1024; index++) begin
        int pick = $urandom_range(99, 0);
        int code = (pick < 35) ? 2 : (pick < 60) ? 1 : (pick < 75) ? 3 : (pick < 85) ? 4 : (pick < 90) ? 6 : -1;
        int order[64];
        pages[index] = add_page(code, index);
        page_list.push_back(pages[index]);
        foreach (order[line]) begin
          order[line] = line;
        end
        order.shuffle();
        for (int k = 0; k < 4; k++) begin
          lines[index][k] = order[k];
        end
      end
      scheduler.credits_enabled = 1;
      sink.ready_percent = 95;
      background_running = 1;
      fork
        background_notices(page_list, 300, 2500);
      join_none
      for (int pass = 0; pass < 2; pass++) begin
        for (int position = 0; position < 1024 + lag; position++) begin
          if (position < 1024) begin
            requests.push_back(read_line(pages[position], lines[position][0], "workload first read of page"));
          end
          if (position >= lag) begin
            for (int k = 1; k < 4; k++) begin
              requests.push_back(read_line(pages[position - lag], lines[position - lag][k], "workload"));
            end
          end
        end
      end
      first = 4096 + 400;
      last = 8192 - 400;
      wait_accepted(requests[first], 30000);
      speculated_before = model.speculated_total;
      refills_before = model.refills_total;
      wait_accepted(requests[last], 30000);
      $display("workload: %.3f of the reads in the window speculated, %.3f metadata commands per read",
               real'(model.speculated_total - speculated_before) / (last - first),
               real'(model.refills_total - refills_before) / (last - first));
      rate = real'(last - first) / real'(requests[last].accepted_at - requests[first].accepted_at);
      background_running = 0;
      drain("workload");
      print_mix("workload");
      $display("workload: %0d reads accepted from cycle %0d to %0d of the second pass", last - first,
               requests[first].accepted_at, requests[last].accepted_at);
      // the floor of 0.6 on this figure is a sign-off goal, not a check of this run
      $display("FIGURE reads_per_cycle %.3f", rate);
      finish_checks("workload");
    endtask

    // pages with an even mix of the eight size codes, then pages of 48-byte lines
    task mix_phase(string what, int code, int base_index, output real rate);
      page_t pages[128];
      read_request requests[$];
      for (int index = 0; index < 128; index++) begin
        pages[index] = add_page(code, base_index + index);
      end
      for (int count = 0; count < 2600; count++) begin
        int index = $urandom_range(127, 0);
        requests.push_back(read_line(pages[index], $urandom_range(63, 0), what));
      end
      wait_accepted(requests[2400], 12000);
      rate = real'(2400 - 500) / real'(requests[2400].accepted_at - requests[500].accepted_at);
      drain(what);
      $display("%s: %.3f reads per cycle", what, rate);
      if (rate < 0.6) begin
        fail($sformatf("%s sustain %.3f reads per cycle, below 0.6", what, rate));
      end
    endtask

    task test_mix();
      real uniform_rate;
      real mixed_rate;
      cycle_limit = 30000;
      power_on(32'he000_0000);
      scheduler.credits_enabled = 1;
      sink.ready_percent = 95;
      mix_phase("pages with an even size mix", -1, 0, mixed_rate);
      print_mix("pages with an even size mix");
      mix_phase("pages of 48-byte lines", 6, 128, uniform_rate);
      print_mix("both phases");
      $display("FIGURE reads_per_cycle %.3f", (uniform_rate < mixed_rate) ? uniform_rate : mixed_rate);
      finish_checks("mix");
    endtask

    // lines 0 to 7 of an 8-byte page all predict home beat 0, and the replay of a read that a retire
    // releases mid-stream makes the later reads wait a cycle in intake
    task same_beat_stream();
      page_t page;
      engine_operation operation;
      read_request held;
      read_request request;
      read_request stream[$];
      int late;
      page = add_page(1);
      train_predictor(page, 1);
      request = read_line(page, 40, "same-beat fill");
      wait_delivered(request);
      operation = engine.post_write({page, 6'd50}, now);
      operation.first_delay = 2;
      operation.close_delay = 4;
      operation.hold_close = 1;
      while (operation.state == WAITING) begin
        @(negedge pins.clk);
      end
      held = read_line(page, 50, "held by a write beside a same-beat stream");
      wait_accepted(held);
      for (int line = 0; line < 32; line++) begin
        stream.push_back(read_line(page, line, "same-beat stream"));
      end
      wait_accepted(stream[6]);
      engine.release_close(operation);
      wait_accepted(stream[31]);
      cycles(8);
      late = 0;
      foreach (stream[k]) begin
        if (stream[k].record.verdict < 0) begin
          fail($sformatf("same-beat stream: tag %h line %0d got no speculative command of its own", stream[k].tag, k));
        end else if (stream[k].record.verdict_cycles == 8) begin
          late++;
        end
      end
      if (late == 0) begin
        fail("same-beat stream: no read was speculated a cycle late, so the case was not exercised");
      end
      settle("same-beat stream");
    endtask

    // speculated misses of one page wait on one refill and are verified from the refill register
    task misses_on_one_refill();
      page_t page;
      return_rule rule;
      read_request requests[$];
      page = add_page(2);
      train_predictor(page, 2);
      rule = scheduler.add_rule(model.meta_base + {6'b0, page[26:1]}, METADATA, 4);
      rule.latency = 60;
      for (int k = 0; k < 6; k++) begin
        requests.push_back(read_line(page, 3 + 7 * k, "speculated miss waiting on one refill"));
      end
      wait_accepted(requests[5]);
      cycles(8);
      foreach (requests[k]) begin
        if (requests[k].record.verdict != PROCEED) begin
          fail($sformatf("refill register: tag %h got verdict %0d, not proceed, so the case was not exercised",
                         requests[k].tag, requests[k].record.verdict));
        end
      end
      settle("refill register");
      if (rule.matched != 1) begin
        fail($sformatf("refill register: %0d metadata commands for the page instead of one refill", rule.matched));
      end
    endtask

    // the predicted code differs from the codes of lines 0 to L in bit 1 alone, so the refill must
    // send the speculated misses to replay rather than verify them
    task refill_check_of_near_code(int predicted, int actual);
      page_t page;
      int codes[64];
      return_rule rule;
      read_request requests[$];
      string what;
      what = $sformatf("speculated miss predicting code %0d on lines of code %0d", predicted, actual);
      mixed_codes(codes);
      for (int line = 0; line < 20; line++) begin
        codes[line] = actual;
      end
      page = fresh_page();
      void'(model.install_page(page, codes));
      train_predictor(page, predicted);
      rule = scheduler.add_rule(model.meta_base + {6'b0, page[26:1]}, METADATA);
      rule.latency = 60;
      for (int k = 0; k < 3; k++) begin
        requests.push_back(read_line(page, 5 + 7 * k, what));
      end
      wait_accepted(requests[2]);
      cycles(8);
      foreach (requests[k]) begin
        if (requests[k].record.verdict != PROCEED) begin
          fail($sformatf("%s: tag %h got verdict %0d, not proceed, so the case was not exercised", what,
                         requests[k].tag, requests[k].record.verdict));
        end
      end
      settle(what);
    endtask

    // A write post reaches a speculated read in each cycle from L1 to V2, and its verdict must be
    // cancel. A post in the L1 cycle is seen only by the lookup pipeline, since the read has no
    // entry in the table yet.
    task post_in_lookup(page_t page);
      for (int stage = 1; stage <= 5; stage++) begin
        engine_operation operation;
        read_request request;
        string what;
        what = $sformatf("speculated read reached by a write post %0d cycles after its acceptance", stage);
        operation = engine.post_write({page, 6'(10 + stage)}, now + 1 + stage);
        operation.first_delay = 30;
        operation.close_delay = 10;
        request = read_line(page, 10 + stage, what);
        wait_accepted(request);
        cycles(10);
        if (operation.opened != request.accepted_at + stage) begin
          fail($sformatf("%s: the post reached the unit %0d cycles after the read, so the case was not exercised", what,
                         operation.opened - request.accepted_at));
        end else if (request.record.verdict < 0) begin
          fail($sformatf("%s: the read was not speculated, so the case was not exercised", what));
        end else if (request.record.verdict != CANCEL) begin
          fail($sformatf("%s: verdict %0d, not cancel", what, request.record.verdict));
        end
        settle(what);
      end
    endtask

    // reads held at intake, refills beside a stream of hits, and reads that wait a cycle in intake
    task test_ordering();
      page_t trained[4];
      page_t fresh[8];
      return_rule rules[8];
      engine_operation operation;
      read_request request;
      read_request held_read;
      int codes[64];
      cycle_limit = 20000;
      power_on(32'he000_0000);
      scheduler.credits_enabled = 1;
      for (int index = 0; index < 4; index++) begin
        trained[index] = add_page(2);
        for (int round = 0; round < 5; round++) begin
          request = read_line(trained[index], round + 8, "training", 2);
          wait_delivered(request);
        end
      end

      // reads of a posted line, one in the cycle of the post, and clean reads around them
      operation = engine.post_write({trained[0], 6'd20}, now + 1);
      // the line changes only after any read that ignored the post has returned, so a lost hold shows
      operation.first_delay = 300;
      operation.close_delay = 20;
      held_read = read_line(trained[0], 20, "held by a write post in its cycle");
      for (int k = 0; k < 6; k++) begin
        void'(read_line(trained[1], 30 + k, "clean"));
      end
      void'(read_line(trained[0], 20, "held by a pending write"));
      void'(read_line(trained[0], 21, "clean beside a pending write"));
      wait_accepted(held_read);
      if (held_read.accepted_at != operation.opened) begin
        note("the read and the write post did not meet in one cycle, because rq_ready was low");
      end
      settle("write hold");
      post_in_lookup(trained[1]);

      uniform_codes(3, codes);
      operation = engine.relocate(trained[2], codes, now + 1);
      operation.hold_close = 1;
      cycles(4);
      for (int k = 0; k < 4; k++) begin
        void'(read_line(trained[2], 40 + k, "held by a relocation"));
        void'(read_line(trained[3], 40 + k, "clean"));
      end
      cycles(60);
      engine.release_close(operation);
      settle("relocation hold");

      // refills returned in consecutive cycles while trained hits stream in
      for (int round = 0; round < 3; round++) begin
        for (int index = 0; index < 8; index++) begin
          fresh[index] = add_page(-1);
          rules[index] = scheduler.add_rule(model.meta_base + {6'b0, fresh[index][26:1]}, METADATA);
          rules[index].release_at = FOREVER;
          void'(read_line(fresh[index], $urandom_range(63, 0), "miss with a refill burst"));
        end
        cycles(30);
        for (int k = 0; k < 48; k++) begin
          void'(read_line(trained[k % 4], $urandom_range(63, 0), "hit during a refill burst"));
        end
        cycles(6 + round * 3);
        for (int index = 0; index < 8; index++) begin
          scheduler.release_rule(rules[index], 1);
        end
        settle("refill burst");
      end

      same_beat_stream();
      misses_on_one_refill();
      refill_check_of_near_code(3, 1);
      refill_check_of_near_code(6, 4);
      finish_checks("ordering");
    endtask

    // relocation cases
    task expect_speculated(read_request request, string what);
      wait_accepted(request);
      cycles(8);
      if (!in_flight(request)) begin
        fail($sformatf("%s: the read of %h was delivered before its verdict", what, request.address));
      end else if (!model.reads[request.tag].speculated) begin
        fail($sformatf("%s: the read of %h was not speculated, so the case was not exercised", what, request.address));
      end
    endtask

    task miss_with_mispredict(int spec_latency, int meta_latency);
      page_t page;
      int codes[64];
      int line;
      return_rule spec_rule;
      return_rule meta_rule;
      read_request request;
      // lines 0 to 9 of 24 bytes, so code 2 predicts offset 144 against a true 216
      line = 9;
      mixed_codes(codes);
      for (int k = 0; k <= line; k++) begin
        codes[k] = 3;
      end
      page = fresh_page();
      void'(model.install_page(page, codes));
      train_predictor(page, 2);
      spec_rule = scheduler.add_rule(({5'b0, page} << 4) + line * 16 / 64, SPECULATIVE);
      spec_rule.latency = spec_latency;
      meta_rule = scheduler.add_rule(model.meta_base + {6'b0, page[26:1]}, METADATA);
      meta_rule.latency = meta_latency;
      request = read_line(page, line, "DR-3 miss with a mispredict");
      expect_speculated(request, "DR-3 miss with a mispredict");
      settle("DR-3 miss with a mispredict");
    endtask

    task land_with_beats_in_dram();
      page_t page;
      int line;
      int codes[64];
      return_rule rule;
      read_request request;
      engine_operation operation;
      location_t where;
      page = add_page(-1);
      line = nonzero_line(page, 40);
      request = read_line(page, 0, "DR-3 fill");
      wait_delivered(request);
      where = model.pages[page].layout().locate(page, line);
      rule = scheduler.add_rule(where.address, -1, 4);
      rule.release_at = FOREVER;
      rule.capture_at_return = 1;
      request = read_line(page, line, "DR-3 land with beats in DRAM");
      wait_accepted(request);
      cycles(12);
      mixed_codes(codes);
      codes[0] = (code_of(page, 0) == 7) ? 6 : 7;
      codes[line] = (code_of(page, line) == 7) ? 5 : 7;
      operation = engine.relocate(page, codes, now);
      while (operation.state != DONE) begin
        @(negedge pins.clk);
      end
      if (in_flight(request)) begin
        model.reads[request.tag].newest_from = operation.opened;
      end
      cycles(30);
      scheduler.release_rule(rule, 3);
      settle("DR-3 land with beats in DRAM");
    endtask

    task refill_held_past_land();
      page_t page;
      int codes[64];
      return_rule rule;
      read_request first;
      read_request second;
      engine_operation operation;
      page = add_page(-1);
      rule = scheduler.add_rule(model.meta_base + {6'b0, page[26:1]}, METADATA);
      rule.release_at = FOREVER;
      rule.capture_at_issue = 1;
      first = read_line(page, 5, "DR-9 miss whose refill is held");
      wait_accepted(first);
      cycles(15);
      mixed_codes(codes);
      codes[0] = (code_of(page, 0) == 7) ? 6 : 7;
      codes[5] = (code_of(page, 5) == 7) ? 5 : 7;
      codes[6] = (code_of(page, 6) == 7) ? 5 : 7;
      operation = engine.relocate(page, codes, now);
      while (operation.state != DONE) begin
        @(negedge pins.clk);
      end
      if (in_flight(first)) begin
        model.reads[first.tag].newest_from = operation.opened;
      end
      second = read_line(page, 6, "DR-9 miss after the land");
      void'(read_line(page, 5, "DR-9 repeat after the land"));
      cycles(300);
      scheduler.release_rule(rule, 1);
      settle("DR-9");
    endtask

    // R2-1: a speculative beat of the old layout must not survive a land
    task proceed_across_land(bit split);
      page_t page;
      int old_codes[64];
      int new_codes[64];
      int line;
      int code;
      return_rule spec_rule;
      return_rule meta_rule;
      read_request request;
      engine_operation operation;
      string what;
      line = split ? 20 : 4;
      code = split ? 6 : 2;
      what = split ? "R2-1 split line" : "R2-1";
      mixed_codes(old_codes);
      for (int k = 0; k < 64; k++) begin
        if (old_codes[k] == 0) begin
          old_codes[k] = 3;
        end
      end
      new_codes = old_codes;
      if (split) begin
        // the new layout puts line 20 at offset 1,000 with 48 bytes, across home beat 15 and overflow beat 0
        for (int k = 0; k < 10; k++) begin
          new_codes[k] = 7;
        end
        for (int k = 10; k < 19; k++) begin
          new_codes[k] = 5;
        end
        new_codes[19] = 0;
        new_codes[20] = 6;
        old_codes[20] = 4;
      end else begin
        // lines 0 to 3 grow from 8 to 16 bytes, so line 4 moves to offset 64 with 16 bytes
        for (int k = 0; k < 4; k++) begin
          old_codes[k] = 1;
          new_codes[k] = 2;
        end
        old_codes[4] = 3;
        new_codes[4] = 2;
      end
      page = fresh_page();
      void'(model.install_page(page, old_codes));
      train_predictor(page, code);
      spec_rule = scheduler.add_rule(({5'b0, page} << 4) + line * code_bytes(code) / 64, SPECULATIVE);
      spec_rule.latency = 30;
      spec_rule.capture_at_issue = 1;
      meta_rule = scheduler.add_rule(model.meta_base + {6'b0, page[26:1]}, METADATA);
      meta_rule.release_at = FOREVER;
      meta_rule.capture_at_return = 1;
      request = read_line(page, line, what);
      expect_speculated(request, what);
      operation = engine.relocate(page, new_codes, now);
      operation.first_delay = 4;
      operation.close_delay = 10;
      while (operation.state != DONE) begin
        @(negedge pins.clk);
      end
      if (in_flight(request)) begin
        model.reads[request.tag].newest_from = operation.opened;
      end
      cycles(20);
      scheduler.release_rule(meta_rule, 1);
      settle(what);
    endtask

    // R2-2: the refill of a relocating page returns old codes after a beat has been rewritten
    task refill_across_rewrite();
      page_t page;
      int old_codes[64];
      int new_codes[64];
      return_rule rule;
      read_request request;
      engine_operation operation;
      mixed_codes(old_codes);
      for (int k = 0; k < 20; k++) begin
        old_codes[k] = 2;
      end
      old_codes[20] = 3;
      new_codes = old_codes;
      for (int k = 0; k < 10; k++) begin
        new_codes[k] = 3;
      end
      new_codes[20] = 4;
      page = fresh_page();
      void'(model.install_page(page, old_codes));
      write_register(CONTROL, 2);
      rule = scheduler.add_rule(model.meta_base + {6'b0, page[26:1]}, METADATA);
      rule.capture_at_issue = 1;
      request = read_line(page, 20, "R2-2");
      wait_accepted(request);
      rule.release_at = request.accepted_at + 88;
      operation = engine.relocate(page, new_codes, request.accepted_at + 2);
      operation.slot = 9;
      operation.pieces.push_back(5);
      operation.piece_times.push_back(57);
      operation.pieces.push_back(-1);
      operation.piece_times.push_back(100);
      operation.close_at = request.accepted_at + 199;
      while (operation.state == WAITING) begin
        @(negedge pins.clk);
      end
      if (operation.opened != request.accepted_at + 3) begin
        fail($sformatf("R2-2: relocation start at cycle %0d after acceptance, not 3", operation.opened - request.accepted_at));
      end
      if (in_flight(request)) begin
        model.reads[request.tag].newest_from = operation.opened;
      end else begin
        fail("R2-2: the read was delivered before the land");
      end
      settle("R2-2");
      write_register(CONTROL, 3);
    endtask

    // R2-3: a land and a start in one slot on consecutive cycles
    task slot_reuse_after_land();
      page_t first_page;
      page_t second_page;
      int codes[64];
      engine_operation landing;
      engine_operation starting;
      read_request request;
      longint land_edge;
      first_page = add_page(-1);
      second_page = add_page(-1);
      request = read_line(first_page, 3, "R2-3 fill");
      wait_delivered(request);
      request = read_line(first_page, 50, "R2-3 fill");
      wait_delivered(request);
      mixed_codes(codes);
      codes[0] = (code_of(first_page, 0) == 7) ? 6 : 7;
      codes[3] = (code_of(first_page, 3) == 7) ? 5 : 7;
      codes[50] = (code_of(first_page, 50) == 7) ? 5 : 7;
      landing = engine.relocate(first_page, codes, now);
      landing.slot = 5;
      landing.hold_close = 1;
      while (landing.state != CLOSING) begin
        @(negedge pins.clk);
      end
      land_edge = now + 4;
      landing.close_at = land_edge - 1;
      landing.hold_close = 0;
      mixed_codes(codes);
      starting = engine.relocate(second_page, codes, land_edge);
      starting.slot = 5;
      wait_until_cycle(land_edge - 2);
      void'(read_line(first_page, 3, "R2-3 read in the land cycle"));
      void'(read_line(first_page, 50, "R2-3 read in the start cycle"));
      void'(read_line(first_page, 3, "R2-3 read after the start"));
      void'(read_line(second_page, 7, "R2-3 read of the started page"));
      settle("R2-3");
      if (landing.closed != land_edge || starting.opened != land_edge + 1) begin
        fail($sformatf("R2-3: land at %0d and start at %0d, not on consecutive cycles", landing.closed, starting.opened));
      end
    endtask

    // DR-8: a land while a line of the page waits in the output register
    task land_during_output_stall();
      page_t page;
      int codes[64];
      engine_operation operation;
      read_request request;
      longint start;
      page = add_page(-1);
      request = read_line(page, 1, "DR-8 fill");
      wait_delivered(request);
      sink.stalled = 1;
      for (int line = 10; line < 16; line++) begin
        void'(read_line(page, line, "DR-8 stalled at the output"));
      end
      start = now;
      while (!pins.dc_valid && now - start < 1000) begin
        @(negedge pins.clk);
      end
      cycles(100);
      mixed_codes(codes);
      codes[0] = (code_of(page, 0) == 7) ? 6 : 7;
      operation = engine.relocate(page, codes, now);
      while (operation.state != DONE) begin
        @(negedge pins.clk);
      end
      cycles(20);
      sink.stalled = 0;
      settle("DR-8");
    endtask

    // reads of a page in every cycle around its refill, so that some look up while the victim way is
    // written and refill the page into a second way, which a land must clear as well
    task reads_around_refill();
      page_t page;
      int codes[64];
      return_rule rule;
      read_request first;
      read_request stream[$];
      engine_operation operation;
      page = add_page(-1);
      rule = scheduler.add_rule(model.meta_base + {6'b0, page[26:1]}, METADATA, 8);
      rule.release_at = FOREVER;
      first = read_line(page, 5, "miss before a held refill");
      wait_accepted(first);
      cycles(20);
      for (int k = 0; k < 24; k++) begin
        stream.push_back(read_line(page, (11 + 5 * k) % 64, "read around a refill"));
      end
      wait_accepted(stream[3]);
      scheduler.release_rule(rule, 1);
      settle("reads around a refill");
      if (rule.matched < 2) begin
        note("reads around a refill: one metadata command, so no second way was filled");
      end
      mixed_codes(codes);
      codes[0] = (code_of(page, 0) == 7) ? 6 : 7;
      operation = engine.relocate(page, codes, now);
      while (operation.state != DONE) begin
        @(negedge pins.clk);
      end
      for (int line = 0; line < 64; line += 4) begin
        void'(read_line(page, line, "read after a land on a page in two ways"));
      end
      settle("land on a page in two ways");
    endtask

    // The refill of a page of set S is written while N holds the land of a page of set S + 32. The
    // land clears only its own set, so the refilled page must stay cached: the replay of the read
    // that missed and a later read of the page send no metadata command. The land is moved across
    // the refill write, cycle by cycle.
    task land_beside_refill();
      write_register(CONTROL, 2);
      for (int offset = 0; offset < 5; offset++) begin
        page_t cached;
        page_t landing;
        int set;
        int codes[64];
        return_rule refill;
        engine_operation operation;
        read_request request;
        longint due;
        longint start;
        string what;
        set = 8 + 3 * offset;
        what = $sformatf("land of set %0d %0d cycles after the refill beat of set %0d", set + 32, offset, set);
        landing = add_page(-1, 64 * $urandom_range(31, 0) + set + 32);
        mixed_codes(codes);
        operation = engine.relocate(landing, codes, now);
        operation.hold_close = 1;
        cached = add_page(-1, 64 * $urandom_range(31, 0) + set);
        refill = scheduler.add_rule(model.meta_base + {6'b0, cached[26:1]}, METADATA, 4);
        refill.release_at = FOREVER;
        request = read_line(cached, 20, what);
        start = now;
        while (operation.state != CLOSING || refill.matched == 0) begin
          @(negedge pins.clk);
          if (now - start > 400) begin
            fail($sformatf("%s: the relocation did not reach its land or the metadata command was not sent", what));
            finish_run();
          end
        end
        cycles(10);
        due = now + 3;
        scheduler.release_rule(refill, 3);
        operation.close_at = due + offset - 1;
        operation.hold_close = 0;
        wait_delivered(request, 400);
        settle(what);
        if (operation.closed != due + offset) begin
          fail($sformatf("%s: the land reached the unit %0d cycles after the refill beat, so the case was not exercised",
                         what, operation.closed - due));
        end
        request = read_line(cached, 40, {what, ", later read"});
        wait_delivered(request, 400);
        if (refill.matched != 1) begin
          fail($sformatf("%s: %0d metadata commands for the refilled page, not one", what, refill.matched));
        end
        refill.uses = 0;
        settle(what);
      end
      write_register(CONTROL, 3);
    endtask

    task test_relocation();
      cycle_limit = 30000;
      power_on(32'he000_0000);
      scheduler.credits_enabled = 1;
      miss_with_mispredict(160, 50);
      miss_with_mispredict(40, 120);
      land_with_beats_in_dram();
      refill_held_past_land();
      proceed_across_land(0);
      proceed_across_land(1);
      refill_across_rewrite();
      slot_reuse_after_land();
      land_during_output_stall();
      reads_around_refill();
      land_beside_refill();
      finish_checks("relocation");
    endtask

    // DR-4 and R2-4: traffic after every root gate has closed
    task test_idle();
      page_t pages[$];
      page_t cached;
      int line;
      int other_line;
      int codes[64];
      engine_operation first;
      engine_operation second;
      cycle_limit = 20000;
      power_on(32'he000_0000);
      scheduler.credits_enabled = 1;
      // sets 44 to 51, away from the cached page of the R2-4 case
      for (int index = 0; index < 8; index++) begin
        pages.push_back(add_page(-1, 300 + index));
        void'(read_line(pages[index], 7, "before idle"));
      end
      settle("before idle");
      cycles(60);
      void'(read_line(pages[3], 33, "DR-4 first read after idle"));
      settle("DR-4 read after idle");

      cycles(60);
      line = nonzero_line(pages[1], 12);
      other_line = nonzero_line(pages[2], 13);
      first = engine.post_write({pages[1], 6'(line)}, now);
      second = engine.post_write({pages[2], 6'(other_line)}, now);
      first.first_delay = 300;
      second.first_delay = 300;
      first.close_delay = 20;
      second.close_delay = 20;
      cycles(2);
      void'(read_line(pages[1], line, "DR-4 read after two notices"));
      void'(read_line(pages[2], other_line, "DR-4 read after two notices"));
      settle("DR-4 notices after idle");
      if (second.opened != first.opened + 1) begin
        fail("DR-4: the two posts did not reach the unit in consecutive cycles");
      end

      cycles(60);
      line = nonzero_line(pages[5], 7);
      mixed_codes(codes);
      codes[0] = (code_of(pages[4], 0) == 7) ? 6 : 7;
      codes[7] = (code_of(pages[4], 7) == 7) ? 5 : 7;
      first = engine.relocate(pages[4], codes, now);
      second = engine.post_write({pages[5], 6'(line)}, now);
      first.first_delay = 300;
      second.first_delay = 300;
      void'(read_line(pages[4], 7, "DR-4 read after a start"));
      void'(read_line(pages[5], line, "DR-4 read after a post"));
      settle("DR-4 start and post after idle");

      // R2-4: fill the metadata cache, idle, reset, and change a cached page during the reset
      for (int index = 0; index < 256; index++) begin
        page_t page = add_page(-1, index);
        pages.push_back(page);
        void'(read_line(page, $urandom_range(63, 0), "R2-4 fill"));
      end
      settle("R2-4 fill");
      cached = pages[pages.size() - 3];
      cycles(60);
      assert_core_reset(0.3);
      repeat (10) @(posedge pins.clk);
      mixed_codes(codes);
      void'(model.install_page(cached, codes));
      release_core_reset(0.71);
      wait_inputs_open();
      setup_registers(model.meta_base);
      scheduler.credits_enabled = 1;
      for (int line = 0; line < 64; line += 3) begin
        void'(read_line(cached, line, "R2-4 read of a page changed during reset"));
      end
      for (int index = 8; index < 40; index++) begin
        void'(read_line(pages[index], $urandom_range(63, 0), "R2-4 read after reset"));
      end
      finish_checks("idle");
    endtask

    // DR-5 and R2-5: core reset in mid-traffic
    task random_reads(page_t pages[$], int count, int gap_percent);
      for (int k = 0; k < count; k++) begin
        void'(read_line(pages[$urandom_range(pages.size() - 1, 0)], $urandom_range(63, 0), "traffic",
                        ($urandom_range(99, 0) < gap_percent) ? $urandom_range(6, 1) : 0));
      end
    endtask

    task first_cycle_after_reset(page_t pages[$], real assert_phase, real release_phase, bit [31:0] new_base);
      read_request first;
      read_request later;
      engine_operation operation;
      int line;
      page_t page;
      page = pages[0];
      line = nonzero_line(page, 30);
      fork
        begin
          bit [31:0] value;
          register_access(0, VERSION, 0, value);
          if (value !== 32'h0001_0000) begin
            fail($sformatf("VERSION read across a core reset returned %h", value));
          end
        end
      join_none
      cycles(20);
      assert_core_reset(assert_phase);
      background_running = 0;
      if (new_base != model.meta_base) begin
        model.move_metadata(new_base);
      end
      operation = engine.post_write({page, 6'(line)}, 0);
      operation.first_delay = 300;
      operation.close_delay = 20;
      first = read_line(pages[1], 17, "R2-5 read in the first allowed cycle");
      later = read_line(page, line, "R2-5 read of the line posted in the first allowed cycle");
      scheduler.credit_target = 1;
      scheduler.credits_enabled = 1;
      repeat (10) @(posedge pins.clk);
      release_core_reset(release_phase);
      wait_inputs_open();
      cycles(2);
      if (operation.opened != first_open_edge) begin
        fail($sformatf("R2-5: the post reached the unit at cycle %0d, not in the first allowed cycle %0d",
                       operation.opened, first_open_edge));
      end
      wait_accepted(first, 50);
      if (first.accepted_at != first_open_edge) begin
        note($sformatf("R2-5: the first read was offered at cycle %0d and accepted at %0d", first_open_edge,
                       first.accepted_at));
      end
      wait_delivered(first, 600);

      // The only credit, sampled at the first allowed edge, serves the first read at once: its
      // speculative command at E4 or, as a miss, its metadata command from V1 at E5.
      if (first.accepted_at != first_open_edge) begin
        fail("R2-5: the first read was not accepted in the first allowed cycle, so the credit case was not exercised");
      end else if (!(scheduler.first_kind == SPECULATIVE && scheduler.first_sent == first.accepted_at + 5) &&
                   !(scheduler.first_kind == METADATA && scheduler.first_sent == first.accepted_at + 6)) begin
        fail($sformatf("R2-5: the first command after the reset (kind %0d) was sampled %0d cycles after the first read, which a credit from the first allowed edge should send from E4 or E5",
                       scheduler.first_kind, scheduler.first_sent - first.accepted_at));
      end
      scheduler.credit_target = 63;
      setup_registers(model.meta_base);
      wait_delivered(later, 1000);
    endtask

    // A core reset falls between two clk edges of a cycle in which the port is valid. The
    // decompressor is always ready, so a line still valid at the next edge would be taken.
    task reset_beside_valid(page_t pages[$], string port);
      longint start;
      int ready_percent;
      ready_percent = sink.ready_percent;
      sink.ready_percent = 100;
      background_running = 1;
      fork
        background_notices(pages, 40, 300);
      join_none
      random_reads(pages, 300, 10);
      cycles(200);
      start = now;
      do begin
        @(posedge pins.clk);
        #(0.45 * period_ns);
        if (now - start > 2000) begin
          fail($sformatf("reset beside %s: the port was not valid in 2000 cycles, so the case was not exercised", port));
          finish_run();
        end
      end while (port_valid(port) !== 1'b1);
      core_reset_now();
      background_running = 0;
      repeat (6) @(posedge pins.clk);
      release_core_reset(0.5);
      wait_inputs_open();
      setup_registers(model.meta_base);
      scheduler.credits_enabled = 1;
      sink.ready_percent = ready_percent;
    endtask

    function logic port_valid(string port);
      case (port)
        "dc_valid": return pins.dc_valid;
        "sc_cmd_valid": return command_valid;
        default: return verdict_valid;
      endcase
    endfunction

    task test_core_reset();
      page_t pages[$];
      page_t trained[$];
      cycle_limit = 20000;
      power_on(32'he000_0000);
      scheduler.credits_enabled = 1;
      sink.ready_percent = 80;
      for (int index = 0; index < 48; index++) begin
        pages.push_back(add_page(-1));
      end
      background_running = 1;
      fork
        background_notices(pages, 40, 300);
      join_none
      random_reads(pages, 1500, 10);
      cycles(1200);
      first_cycle_after_reset(pages, 0.61, 0.02, 32'h0000_0000);
      background_running = 1;
      fork
        background_notices(pages, 40, 300);
      join_none
      random_reads(pages, 1500, 10);
      cycles(900);
      first_cycle_after_reset(pages, 0.93, 0.55, 32'h0000_0000);
      reset_beside_valid(pages, "dc_valid");
      reset_beside_valid(pages, "sc_cmd_valid");

      // verdicts need predicted reads
      trained.push_back(add_page(2));
      train_predictor(trained[0], 2);
      reset_beside_valid(trained, "sc_vrd_valid");
      both_resets(pages, 1);
      both_resets(pages, 0);
      random_reads(pages, 400, 10);
      finish_checks("core reset");
    endtask

    // Both resets in mid-traffic, released in either order. The register side raises an access as
    // soon as its own reset ends, and the edge checks of the bench hold rg_ack to the later release.
    task both_resets(page_t pages[$], bit register_first);
      background_running = 1;
      fork
        background_notices(pages, 40, 300);
      join_none
      random_reads(pages, 600, 10);
      cycles(500);
      @(posedge pins.clk);
      #(0.3 * period_ns);
      pins.reg_rst_n = 0;
      register_abort = 1;
      assert_core_reset(0.52);
      background_running = 0;
      repeat (2) @(posedge pins.reg_clk);
      if (register_first) begin
        // the internal core reset ends after the register side has left its own
        #2.4;
        pins.reg_rst_n = 1;
        register_abort = 0;
        fork
          check_register(VERSION, 32'h0001_0000, "VERSION read as the register reset ends, before the core reset");
        join_none
        repeat (3) @(posedge pins.clk);
        release_core_reset(0.4);
      end else begin
        release_core_reset(0.4);
        repeat (8) @(posedge pins.clk);
        repeat (2) @(posedge pins.reg_clk);
        #3.7;
        pins.reg_rst_n = 1;
        register_abort = 0;
        fork
          check_register(VERSION, 32'h0001_0000, "VERSION read as the register reset ends, after the core reset");
        join_none
      end
      wait_inputs_open();
      setup_registers(model.meta_base);
      scheduler.credits_enabled = 1;
      random_reads(pages, 200, 10);
    endtask

    // register port reset alone in mid-traffic
    task test_reg_reset();
      page_t pages[$];
      bit [31:0] value;
      longint start;
      cycle_limit = 30000;
      power_on(32'he000_0000);
      scheduler.credits_enabled = 1;
      for (int index = 0; index < 48; index++) begin
        pages.push_back(add_page(-1));
      end
      background_running = 1;
      fork
        background_notices(pages, 60, 600);
      join_none
      random_reads(pages, 4000, 20);
      cycles(500);
      check_all_counters();

      // an access completed just before the reset, and one cut by it
      write_register(CONTROL, 2);
      model.spec_surely_off = 0;
      fork
        begin
          bit [31:0] ignored;
          register_access(1, CONTROL, 1, ignored);
        end
      join_none
      @(posedge pins.reg_clk);
      @(posedge pins.reg_clk);
      #2.9;
      pins.reg_rst_n = 0;
      register_abort = 1;
      repeat (4) @(posedge pins.reg_clk);
      #6.1;
      pins.reg_rst_n = 1;
      register_abort = 0;
      register_access(0, CONTROL, 0, value, 1);
      if (value != 1 && value != 2) begin
        fail($sformatf("CONTROL reads %h after a register reset, not 2 or the interrupted write's 1", value));
      end
      control_value = value;
      model.spec_surely_off = !value[0];
      check_all_counters();
      check_register(META_BASE, model.meta_base, "META_BASE after a register reset");

      // a read cut by the reset, then a read in the first reg_clk cycle after it
      write_register(CONTROL, 3);
      fork
        begin
          bit [31:0] ignored;
          register_access(0, READS, 0, ignored);
        end
      join_none
      @(posedge pins.reg_clk);
      #4.4;
      pins.reg_rst_n = 0;
      register_abort = 1;
      repeat (3) @(posedge pins.reg_clk);
      #0.3;
      pins.reg_rst_n = 1;
      register_abort = 0;
      check_counter(READS, "READS just after a register reset", 1);
      check_register(CONTROL, 3, "CONTROL after a register reset");
      background_running = 0;

      // with the table empty, rq_ready stays high through a register reset, and a read offered
      // during it is accepted at the first edge that its rq_valid reaches
      settle("reg reset");
      @(posedge pins.reg_clk);
      #1.3;
      pins.reg_rst_n = 0;
      fork
        begin
          read_request request;
          cycles(5);
          request = read_line(pages[0], 9, "read during a register reset");
          start = now;
          wait_accepted(request, 50);
          if (request.accepted_at != start + 2) begin
            fail($sformatf("read during a register reset accepted at cycle %0d, not at %0d, the first edge that its rq_valid reached",
                           request.accepted_at, start + 2));
          end
        end
        while (!pins.reg_rst_n) begin
          @(negedge pins.clk);
          if (!pins.rq_ready) begin
            fail("rq_ready low during a reset of the register side alone, with the read table empty");
            break;
          end
        end
        begin
          repeat (3) @(posedge pins.reg_clk);
          #4.2;
          pins.reg_rst_n = 1;
        end
      join
      finish_checks("reg reset");
    endtask

    // poisoned returns
    task poison_case(page_t page, int line, string what, bit [1:0] beats, bit second_part);
      location_t where;
      return_rule rule;
      read_request request;
      if (line < 0) begin
        fail($sformatf("%s: the page has no such line", what));
        return;
      end
      where = model.pages[page].layout().locate(page, line);
      rule = scheduler.add_rule(second_part ? where.second_address : where.address, -1, 8);
      rule.poison = beats;
      request = read_line(page, line, what);
      request.poison_required = 1;
      wait_delivered(request);
      rule.uses = 0;
      request = read_line(page, line, {what, ", read again"});
      wait_delivered(request);
    endtask

    function int find_line(page_t page, int kind, bit two_beats);
      for (int line = 0; line < 64; line++) begin
        location_t where = model.pages[page].layout().locate(page, line);
        if (where.kind == kind && (kind != ONE_REGION || where.two_beats == two_beats)) begin
          return line;
        end
      end
      return -1;
    endfunction

    task test_poison();
      page_t page;
      page_t fresh;
      int codes[64];
      return_rule rule;
      read_request requests[3];
      read_request request;
      cycle_limit = 20000;
      power_on(32'he000_0000);
      scheduler.credits_enabled = 1;

      // line 0 of one beat, line 1 of two
      mixed_codes(codes);
      codes[0] = 5;
      codes[1] = 7;
      page = fresh_page();
      void'(model.install_page(page, codes));
      request = read_line(page, 30, "poison fill");
      wait_delivered(request);
      poison_case(page, find_line(page, ONE_REGION, 0), "poisoned one-beat line", 2'b01, 0);
      poison_case(page, find_line(page, ONE_REGION, 1), "poisoned first beat of a two-beat line", 2'b01, 0);
      poison_case(page, find_line(page, ONE_REGION, 1), "poisoned second beat of a two-beat line", 2'b10, 0);
      codes_with_split(codes, 0);
      page = fresh_page();
      void'(model.install_page(page, codes));
      poison_case(page, find_line(page, SPLIT_LINE, 0), "poisoned part 0 of a split line", 2'b01, 0);
      poison_case(page, find_line(page, SPLIT_LINE, 0), "poisoned part 1 of a split line", 2'b01, 1);

      // a poisoned speculative beat
      page = add_page(2);
      train_predictor(page, 2);
      request = read_line(page, 0, "poison fill");
      wait_delivered(request);
      for (int round = 0; round < 3; round++) begin
        request = read_line(page, 5 + round, "poison fill", 3);
        wait_delivered(request);
      end
      rule = scheduler.add_rule(({5'b0, page} << 4) + 2, SPECULATIVE);
      rule.poison = 2'b01;
      request = read_line(page, 8, "poisoned speculative beat");
      request.poison_required = 1;
      expect_speculated(request, "poisoned speculative beat");
      wait_delivered(request);

      // R2-6: a poisoned metadata beat reaches the owner and every waiter, and is not cached
      fresh = add_page(-1);
      rule = scheduler.add_rule(model.meta_base + {6'b0, fresh[26:1]}, METADATA);
      rule.poison = 2'b01;
      rule.latency = 60;
      for (int k = 0; k < 3; k++) begin
        requests[k] = read_line(fresh, 10 + 9 * k, "R2-6 read waiting on a poisoned refill");
        requests[k].poison_required = 1;
      end
      for (int k = 0; k < 3; k++) begin
        wait_delivered(requests[k]);
      end
      if (rule.matched != 1) begin
        fail($sformatf("R2-6: %0d metadata commands for the page instead of one refill", rule.matched));
      end
      rule = scheduler.add_rule(model.meta_base + {6'b0, fresh[26:1]}, METADATA);
      request = read_line(fresh, 10, "R2-6 read after the poisoned refill");
      wait_delivered(request);
      if (rule.matched != 1) begin
        fail("R2-6: the read after a poisoned refill did not fetch the metadata again");
      end
      finish_checks("poison");
    endtask

    // line formats
    // a 48-byte line at offset 1,000 or a 64-byte line at offset 976 crosses into the overflow region
    function void codes_with_split(output int codes[64], input bit wide);
      mixed_codes(codes);
      for (int line = 0; line < 15; line++) begin
        codes[line] = wide ? 6 : 7;
      end
      if (wide) begin
        for (int line = 15; line < 20; line++) begin
          codes[line] = 7;
        end
      end else begin
        codes[15] = 5;
        codes[16] = 6;
      end
    endfunction

    task read_whole_page(page_t page, string what);
      int order[64];
      foreach (order[line]) begin
        order[line] = line;
      end
      order.shuffle();
      foreach (order[k]) begin
        void'(read_line(page, order[k], what));
      end
    endtask

    // part 1 of a split line returns long before part 0
    task split_parts_reversed(page_t page);
      int line;
      location_t where;
      return_rule first;
      return_rule second;
      read_request request;
      line = find_line(page, SPLIT_LINE, 0);
      if (line < 0) begin
        fail("split parts reversed: the page has no split line");
        return;
      end
      where = model.pages[page].layout().locate(page, line);
      first = scheduler.add_rule(where.address, VERIFIED);
      first.latency = 160;
      second = scheduler.add_rule(where.second_address, VERIFIED);
      second.latency = 40;
      request = read_line(page, line, "split line, part 1 returns first");
      wait_delivered(request);
      if (first.matched != 1 || second.matched != 1) begin
        fail($sformatf("split parts reversed: parts seen %0d and %0d times, not once each", first.matched, second.matched));
      end
    endtask

    // part 1 of a split line sent by a late credit in the cycle that part 0's beat is checked (R1).
    // The unit must hold exactly one credit before each read, so the bench tops it up to one and
    // no more, and speculation must be off, so that the credit goes to part 0.
    task split_with_late_credit(page_t page, page_t filler, bit through_buffer);
      int line;
      location_t where;
      read_request request;
      string what;
      bit exercised;
      longint start;
      what = through_buffer ? "late credit for part 1 through the hold buffer" : "late credit for part 1";
      line = find_line(page, SPLIT_LINE, 0);
      if (line < 0) begin
        fail($sformatf("%s: the page has no split line", what));
        return;
      end
      where = model.pages[page].layout().locate(page, line);
      scheduler.credit_target = 1;
      scheduler.credits_enabled = 1;
      request = read_line(page, (line + 32) % 64, {what, ", fill"});
      wait_delivered(request, 600);

      // part 0's beat follows the credit by 0, 1 or 2 cycles, and the check below asks that one of
      // them meets part 1 in R1
      exercised = 0;
      for (int delay = 1; delay <= 3; delay++) begin
        return_rule parts[2];
        read_request stalled[$];
        bit [31:0] status;
        longint granted;

        // three lines in the output stage and one in the hold buffer, with the decompressor stalled
        scheduler.credits_enabled = 1;
        if (through_buffer) begin
          return_rule fillers;
          fillers = scheduler.add_rule(model.pages[filler].layout().locate(filler, 8 * delay).address, VERIFIED, 4);
          sink.stalled = 1;
          for (int k = 0; k < 4; k++) begin
            stalled.push_back(read_line(filler, 8 * delay + k, {what, ", output stage filler"}));
          end
          start = now;
          while (fillers.matched < 4 || !scheduler.idle()) begin
            @(negedge pins.clk);
            if (now - start > 1000) begin
              fail($sformatf("%s: %0d of 4 filler lines returned in 1000 cycles", what, fillers.matched));
              finish_run();
            end
          end
          cycles(10);
        end

        // one credit in the unit
        start = now;
        while (scheduler.credits_in_unit + scheduler.credit < 1) begin
          @(negedge pins.clk);
          if (now - start > 100) begin
            fail($sformatf("%s: the unit got no credit in 100 cycles", what));
            finish_run();
          end
        end
        scheduler.credits_enabled = 0;
        cycles(2);
        if (scheduler.credits_in_unit != 1) begin
          fail($sformatf("%s: the unit holds %0d credits, not 1, so the case was not exercised", what,
                         scheduler.credits_in_unit));
        end

        // part 0 takes the credit and part 1 waits
        parts[0] = scheduler.add_rule(where.address, VERIFIED);
        parts[1] = scheduler.add_rule(where.second_address, VERIFIED);
        parts[0].release_at = FOREVER;
        parts[1].release_at = FOREVER;
        request = read_line(page, line, what);
        start = now;
        while (parts[0].matched == 0) begin
          @(negedge pins.clk);
          if (now - start > 300) begin
            fail($sformatf("%s: part 0 was not sent", what));
            finish_run();
          end
        end
        cycles(4);
        if (parts[1].matched != 0) begin
          fail($sformatf("%s: part 1 was sent before the credit came back, so the case was not exercised", what));
        end

        // one credit, then part 0's beat
        granted = now;
        scheduler.credits_enabled = 1;
        scheduler.release_rule(parts[0], delay);
        cycles(1);
        scheduler.credits_enabled = 0;
        start = now;
        while (parts[1].matched == 0) begin
          @(negedge pins.clk);
          if (now - start > 100) begin
            fail($sformatf("%s: part 1 was not sent after the credit came back", what));
            finish_run();
          end
        end

        // the unit samples part 0's beat at granted + delay + 1, and a command sent in the next cycle
        // is on sc_cmd_ one edge after that
        if (parts[1].held[0].sent == granted + delay + 3) begin
          exercised = 1;
        end
        scheduler.credits_enabled = 1;
        scheduler.release_rule(parts[1], 10);
        if (through_buffer) begin
          cycles(30);
          sink.stalled = 0;
        end
        wait_delivered(request, 600);
        foreach (stalled[k]) begin
          wait_delivered(stalled[k], 600);
        end

        // every entry free again
        settle(what, 2000);
        cycles(10);
        register_access(0, STATUS, 0, status);
        if (status[6:0] != 0) begin
          fail($sformatf("%s: STATUS reads %0d, not 0, after the split line was delivered (gap of %0d between the credit and part 0's beat)",
                         what, status[6:0], delay - 1));
        end
      end
      if (!exercised) begin
        fail($sformatf("%s: part 1 was never sent in the cycle that part 0's beat was checked, so the case was not exercised",
                       what));
      end
    endtask

    task test_formats();
      page_t pages[$];
      page_t page;
      int codes[64];
      cycle_limit = 20000;
      power_on(32'he000_0000);

      // late credits, run while the unit holds no credit yet
      codes_with_split(codes, 0);
      page = fresh_page();
      void'(model.install_page(page, codes));
      write_register(CONTROL, 2);
      split_with_late_credit(page, add_page(2), 0);
      split_with_late_credit(page, add_page(2), 1);
      write_register(CONTROL, 3);
      scheduler.credit_target = 63;

      scheduler.credits_enabled = 1;
      sink.ready_percent = 70;

      pages.push_back(add_page(7));
      pages.push_back(add_page(6));
      pages.push_back(add_page(5));
      pages.push_back(add_page(0));
      codes_with_split(codes, 0);
      page = fresh_page();
      void'(model.install_page(page, codes));
      pages.push_back(page);
      pages.push_back(page ^ 27'd1);
      codes_with_split(codes, 1);
      void'(model.install_page(page ^ 27'd1, codes));
      foreach (codes[line]) begin
        codes[line] = ($urandom_range(1, 0) == 0) ? 0 : $urandom_range(7, 1);
      end
      page = 27'h7ff_ffff;
      void'(model.install_page(page, codes, 32'hffff_ff40, 1));
      pages.push_back(page);
      // line 16 starts exactly at byte 1,024 and line 15 ends there
      uniform_codes(7, codes);
      for (int line = 16; line < 64; line++) begin
        codes[line] = $urandom_range(7, 0);
      end
      page = 27'h40_0000;
      void'(model.install_page(page, codes));
      pages.push_back(page);
      for (int round = 0; round < 2; round++) begin
        foreach (pages[index]) begin
          read_whole_page(pages[index], round == 0 ? "formats, first pass" : "formats, second pass");
        end
        settle("formats");
      end
      split_parts_reversed(pages[4]);
      split_parts_reversed(pages[5]);
      finish_checks("formats");
    endtask

    // a read held by each of the 32 relocation slots, with pages that change only after a read that
    // ignored its hold would have returned
    task every_relocation_slot();
      engine_operation operations[32];
      page_t pages[32];
      for (int index = 0; index < 32; index++) begin
        int codes[64];
        pages[index] = add_page(-1);
        mixed_codes(codes);
        operations[index] = engine.relocate(pages[index], codes, now);
        operations[index].first_delay = 300;
      end
      cycles(40);
      if (engine.open_relocations() != 32) begin
        fail($sformatf("every relocation slot: %0d relocations open, not 32", engine.open_relocations()));
      end
      foreach (pages[index]) begin
        void'(read_line(pages[index], $urandom_range(63, 0), "held by one of 32 relocations"));
      end
      settle("every relocation slot");
    endtask

    // six misses on one page, the first of them the owner of the refill, and no verdict check for -1
    task misses_on_one_page(page_t page, string what, int verdict, bit poisoned, int held);
      return_rule rule;
      read_request requests[$];
      longint start;
      rule = scheduler.add_rule(model.meta_base + {6'b0, page[26:1]}, METADATA, 2);
      rule.poison = {1'b0, poisoned};
      for (int k = 0; k < 6; k++) begin
        requests.push_back(read_line(page, 3 + 7 * k, what));
        requests[k].poison_required = poisoned;
      end
      wait_accepted(requests[5]);
      cycles(8);
      foreach (requests[k]) begin
        if (verdict >= 0 && requests[k].record.verdict != verdict) begin
          fail($sformatf("%s: tag %h got verdict %0d, not %0d, so the case was not exercised", what,
                         requests[k].tag, requests[k].record.verdict, verdict));
        end
      end
      foreach (requests[k]) begin
        wait_delivered(requests[k], 800);
      end
      if (rule.matched != 1) begin
        fail($sformatf("%s: %0d metadata commands for the page instead of one refill", what, rule.matched));
      end
      rule.uses = 0;

      // every entry but the held ones is free again before the next case
      start = now;
      while (model.reads.size() > held || scheduler.open_ids.size() > held) begin
        @(negedge pins.clk);
        if (now - start > 1000) begin
          fail($sformatf("%s: commands still open after 1000 cycles", what));
          finish_run();
        end
      end
      cycles(4);
    endtask

    // a split line whose first part waits in its split register while another entry is marked and a
    // second split line passes, which must take the other register
    task split_beside_mark(page_t first_page, page_t second_page, line_address_t marked_line);
      int line;
      location_t where;
      return_rule parts[2];
      read_request first;
      read_request second;
      engine_operation operation;
      longint start;
      line = find_line(first_page, SPLIT_LINE, 0);
      where = model.pages[first_page].layout().locate(first_page, line);
      parts[0] = scheduler.add_rule(where.address, VERIFIED);
      parts[1] = scheduler.add_rule(where.second_address, VERIFIED);
      parts[0].release_at = FOREVER;
      parts[1].release_at = FOREVER;
      first = read_line(first_page, line, "split line beside a mark");
      start = now;
      while (parts[1].matched == 0) begin
        @(negedge pins.clk);
        if (now - start > 300) begin
          fail("split beside a mark: the two parts were not sent");
          finish_run();
        end
      end
      operation = engine.post_write(marked_line, now);
      while (operation.state == WAITING) begin
        @(negedge pins.clk);
      end
      cycles(2);
      scheduler.release_rule(parts[0], 1);
      cycles(6);
      second = read_line(second_page, find_line(second_page, SPLIT_LINE, 0), "second split line beside a mark");
      wait_delivered(second, 600);
      scheduler.release_rule(parts[1], 1);
      wait_delivered(first, 600);
    endtask

    // six hits in consecutive cycles, each with another size code
    task mixed_hits(page_t page, int held);
      read_request requests[$];
      longint start;
      for (int k = 0; k < 6; k++) begin
        requests.push_back(read_line(page, 9 * k + 1, "hit beside hits of other sizes"));
      end
      foreach (requests[k]) begin
        wait_delivered(requests[k], 800);
      end
      start = now;
      while (model.reads.size() > held || scheduler.open_ids.size() > held) begin
        @(negedge pins.clk);
        if (now - start > 1000) begin
          fail("hits of other sizes: commands still open after 1000 cycles");
          finish_run();
        end
      end
      cycles(4);
    endtask

    // the refill cases with entries 0 to base - 1 held in DRAM by reads of one line, so that each case
    // runs in every entry of the read table. Training is off, so the aliases of each target keep their
    // prediction of code 2 through the mispredicted misses. Both targets are in predictor bank 1.
    task every_entry();
      page_t filler;
      page_t mixed;
      page_t targets[2];
      page_t split_pages[2];
      int codes[64];
      location_t where;
      read_request request;
      filler = add_page(7);
      request = read_line(filler, 0, "entry filler");
      wait_delivered(request);
      where = model.pages[filler].layout().locate(filler, 0);
      foreach (codes[line]) begin
        codes[line] = line % 7 + 1;
      end
      mixed = fresh_page();
      void'(model.install_page(mixed, codes));
      request = read_line(mixed, 0, "mixed page fill");
      wait_delivered(request);
      for (int k = 0; k < 2; k++) begin
        codes_with_split(codes, k);
        split_pages[k] = fresh_page();
        void'(model.install_page(split_pages[k], codes));
        request = read_line(split_pages[k], 63, "split page fill");
        wait_delivered(request);
      end
      targets[0] = add_page(2, 2 * $urandom_range(255, 1) + 1);
      targets[1] = add_page(2, targets[0][10:0] ^ 11'h2);
      train_predictor(targets[0], 2);
      train_predictor(targets[1], 2);
      write_register(CONTROL, 1);

      for (int base = 0; base < 64; base = (base == 54) ? 58 : base + 6) begin
        return_rule hold;
        page_t page;
        longint start;
        hold = scheduler.add_rule(where.address, -1, base);
        hold.release_at = FOREVER;
        for (int k = 0; k < base; k++) begin
          void'(read_line(filler, 0, "entry filler held in DRAM"));
        end
        start = now;
        while (hold.matched < base) begin
          @(negedge pins.clk);
          if (now - start > 1000) begin
            fail($sformatf("every entry: %0d of %0d filler reads reached DRAM", hold.matched, base));
            finish_run();
          end
        end

        page = alias_of(targets[0]);
        uniform_codes(2, codes);
        void'(model.install_page(page, codes));
        misses_on_one_page(page, "speculated miss served from the refill", PROCEED, 0, base);
        page = alias_of(targets[1]);
        uniform_codes(6, codes);
        void'(model.install_page(page, codes));
        misses_on_one_page(page, "mispredicted miss replayed after the refill", PROCEED, 0, base);
        misses_on_one_page(add_page(-1), "miss waiting on a poisoned refill", -1, 1, base);
        mixed_hits(mixed, base);

        scheduler.release_rule(hold, 1);
        settle("every entry");
      end
      write_register(CONTROL, 3);

      // the split line in each entry in turn, with one more filler read held below it each time
      begin
        return_rule hold;
        hold = scheduler.add_rule(where.address, -1, 0);
        hold.release_at = FOREVER;
        for (int owner = 0; owner < 63; owner++) begin
          split_beside_mark(split_pages[owner % 2], split_pages[1 - owner % 2], {filler, 6'd0});
          hold.uses++;
          void'(read_line(filler, 0, "entry filler held in DRAM"));
          while (hold.matched < owner + 1) begin
            @(negedge pins.clk);
          end
        end
        scheduler.release_rule(hold, 1);
        settle("split line in every entry");
      end
    endtask

    // Misses of eight new pages in consecutive cycles become owners in eight entries in a row, with
    // every refill held, and each sends its own metadata command. A later miss of each page comes
    // after its owner has left the pipeline and must wait on that refill. Spacer reads with a long
    // return move the owners six entries on in each round.
    task misses_in_every_entry();
      page_t spacer;
      page_t pages[$];
      return_rule rules[$];
      read_request later[$];
      location_t where;
      read_request request;
      spacer = add_page(7);
      request = read_line(spacer, 0, "spacer fill");
      wait_delivered(request);
      where = model.pages[spacer].layout().locate(spacer, 0);
      for (int base = 0; base < 57; base = (base == 54) ? 56 : base + 6) begin
        return_rule hold;
        longint start;
        int missing;
        pages.delete();
        rules.delete();
        later.delete();
        hold = scheduler.add_rule(where.address, -1, base);
        hold.latency = 150;
        for (int k = 0; k < base; k++) begin
          void'(read_line(spacer, 0, "spacer with a long return"));
        end
        start = now;
        while (hold.matched < base) begin
          @(negedge pins.clk);
          if (now - start > 1000) begin
            fail($sformatf("misses in every entry: %0d of %0d spacer reads reached DRAM", hold.matched, base));
            finish_run();
          end
        end

        for (int k = 0; k < 8; k++) begin
          pages.push_back(add_page(-1));
        end
        foreach (pages[k]) begin
          rules.push_back(scheduler.add_rule(model.meta_base + {6'b0, pages[k][26:1]}, METADATA, 2));
          rules[k].release_at = FOREVER;
          void'(read_line(pages[k], 4 + k, "first miss of a page"));
        end
        start = now;
        missing = 8;
        while (missing > 0 && now - start < 100) begin
          @(negedge pins.clk);
          missing = 0;
          foreach (rules[k]) begin
            missing += (rules[k].matched == 0);
          end
        end
        foreach (rules[k]) begin
          if (rules[k].matched == 0) begin
            fail($sformatf("misses from entry %0d: no metadata command for page %h in 100 cycles while the refills of other pages were held",
                           base, pages[k]));
          end
        end

        foreach (pages[k]) begin
          later.push_back(read_line(pages[k], 40 + k, "miss after the owner left the pipeline", (k == 0) ? 6 : 0));
        end
        wait_accepted(later[7], 400);
        cycles(12);

        // a replay that looks up before the refill is written may fetch the page again, so only
        // the commands sent while the refill was held count
        foreach (rules[k]) begin
          if (rules[k].matched > 1) begin
            fail($sformatf("misses from entry %0d: %0d metadata commands for page %h while its refill was open, not one",
                           base, rules[k].matched, pages[k]));
          end
          scheduler.release_rule(rules[k], 1 + k);
        end
        settle("misses in every entry");
      end
    endtask

    // Every entry but one holds a filler line in DRAM, and the free entry moves through the table.
    // A zero line in it leaves through the hold buffer with no ID open, so the entry counts for
    // rq_ready from the edge that puts the line into the empty output stage and onto dc_valid.
    task entry_freed_at_delivery();
      page_t filler;
      page_t zeros;
      return_rule holds[64];
      read_request request;
      longint start;
      filler = add_page(7);
      zeros = add_page(0);
      request = read_line(filler, 0, "entry filler, fill");
      wait_delivered(request);
      request = read_line(zeros, 0, "zero page fill");
      wait_delivered(request);
      settle("entry freed at delivery, fill");

      for (int line = 0; line < 64; line++) begin
        holds[line] = scheduler.add_rule(model.pages[filler].layout().locate(filler, line).address);
        holds[line].release_at = FOREVER;
        void'(read_line(filler, line, "entry filler held in DRAM"));
      end
      start = now;
      foreach (holds[line]) begin
        while (holds[line].matched == 0) begin
          @(negedge pins.clk);
          if (now - start > 1000) begin
            fail($sformatf("entry freed at delivery: the filler read of line %0d did not reach DRAM", line));
            finish_run();
          end
        end
      end

      for (int entry = 0; entry < 64; entry++) begin
        return_rule old;
        read_request zero_read;
        read_request waiting;
        longint delivered_at;
        old = holds[entry];
        holds[entry] = scheduler.add_rule(old.address);
        holds[entry].release_at = FOREVER;
        zero_read = read_line(zeros, entry, "zero line in the only free entry");
        waiting = read_line(filler, entry, "entry filler waiting for a free entry");
        cycles(4);
        scheduler.release_rule(old, 1);
        wait_accepted(zero_read, 400);
        while (in_flight(zero_read)) begin
          @(negedge pins.clk);
          if (now - zero_read.accepted_at > 200) begin
            fail("entry freed at delivery: the zero line was not delivered in 200 cycles");
            finish_run();
          end
        end
        delivered_at = now;
        wait_accepted(waiting, 200);
        if (waiting.accepted_at <= zero_read.accepted_at + 2) begin
          fail("entry freed at delivery: the waiting read was taken beside the zero line, so the table was not full");
        end else if (waiting.accepted_at > delivered_at) begin
          fail($sformatf("entry freed at delivery: with one free entry, the waiting read was taken %0d cycles after the zero line in it reached dc_valid",
                         waiting.accepted_at - delivered_at));
        end
      end
      foreach (holds[line]) begin
        scheduler.release_rule(holds[line], 1 + line);
      end
      settle("entry freed at delivery");
    endtask

    // every table full
    task test_full();
      page_t relocated[32];
      page_t written[48];
      page_t other[16];
      engine_operation operations[$];
      read_request requests[$];
      bit [31:0] status;
      int reads_in_flight;
      longint quiet;
      cycle_limit = 40000;
      age_limit = 6000;
      power_on(32'he000_0000);
      // the lines change only after a read that ignored its hold would have returned, so a lost hold shows
      for (int index = 0; index < 32; index++) begin
        int codes[64];
        relocated[index] = add_page(-1);
        mixed_codes(codes);
        operations.push_back(engine.relocate(relocated[index], codes, now));
        operations[index].hold_close = 1;
        operations[index].first_delay = 1000;
      end
      for (int index = 0; index < 48; index++) begin
        written[index] = add_page(1 + index % 7);
        operations.push_back(engine.post_write({written[index], 6'(index)}, now));
        operations[32 + index].hold_close = 1;
        operations[32 + index].first_delay = 1000;
      end
      for (int index = 0; index < 16; index++) begin
        other[index] = add_page(-1);
      end
      cycles(120);
      if (engine.open_relocations() != 32 || engine.open_writes() != 48) begin
        fail($sformatf("full: %0d relocations and %0d writes open, not 32 and 48",
                       engine.open_relocations(), engine.open_writes()));
      end

      // no credits, so nothing leaves the read table, and the 64 reads that fill it meet every write slot
      for (int index = 0; index < 48; index++) begin
        requests.push_back(read_line(written[index], index, "held by a write"));
      end
      for (int k = 0; k < 52; k++) begin
        if (k % 4 == 0) begin
          requests.push_back(read_line(other[k % 16], $urandom_range(63, 1), "waiting for a credit"));
        end else begin
          requests.push_back(read_line(relocated[k % 32], $urandom_range(63, 0), "held by a relocation"));
        end
      end
      quiet = 0;
      while (quiet < 200) begin
        @(negedge pins.clk);
        quiet = source.idle() ? 0 : pins.rq_ready ? 0 : quiet + 1;
        if (source.idle()) begin
          fail("full: rq_ready accepted all 100 reads with no credit given");
          break;
        end
      end
      reads_in_flight = model.reads.size();
      register_access(0, STATUS, 0, status);
      $display("full: %0d reads in flight when rq_ready stayed low; STATUS shows %0d entries in use",
               reads_in_flight, status[6:0]);
      // a request is accepted only with a free entry, so none waits in the skid or I1 once rq_ready stays low
      if (status[6:0] < 48 || status[6:0] > 64 || reads_in_flight != status[6:0]) begin
        fail($sformatf("full: STATUS %0d entries with %0d reads in flight", status[6:0], reads_in_flight));
      end
      if (model.most_in_flight > status[6:0]) begin
        fail($sformatf("full: %0d reads were in flight at once with %0d read-table entries", model.most_in_flight,
                       status[6:0]));
      end

      // drain with credits, then lands and retires
      scheduler.credits_enabled = 1;
      cycles(200);
      foreach (operations[index]) begin
        engine.release_close(operations[index]);
        cycles(3);
      end
      settle("full");

      scheduler.use_fixed_latency = 1;
      scheduler.fixed_latency = 40;
      every_relocation_slot();
      every_entry();
      misses_in_every_entry();
      entry_freed_at_delivery();
      scheduler.use_fixed_latency = 0;
      finish_checks("full");
    endtask

    // a post whose close waits for release_close
    task post_held(page_t page, int line, output engine_operation write);
      write = engine.post_write({page, 6'(line)}, now);
      write.hold_close = 1;
      while (write.state != CLOSING) begin
        @(negedge pins.clk);
      end
    endtask

    // An owner of the page whose refill a start discards misses again after the land and waits for
    // its own ID. A second owner refills the page, because a notice in its owner search at L3 hides
    // the first one.
    task discarded_and_second_owner(page_t page, int codes[64], int line, page_t noticed, string what,
                                    output return_rule discarded);
      bit [31:0] meta_address;
      return_rule second_refill;
      read_request owner;
      read_request second;
      engine_operation relocation;
      engine_operation notice;
      longint start;
      meta_address = model.meta_base + {6'b0, page[26:1]};

      // owner with its metadata beat held, then a start and land of the page with its own codes
      discarded = scheduler.add_rule(meta_address, METADATA);
      discarded.release_at = FOREVER;
      owner = read_line(page, line, "owner whose refill a start discards");
      start = now;
      while (discarded.matched == 0) begin
        @(negedge pins.clk);
        if (now - start > 100) begin
          fail($sformatf("%s: the owner sent no metadata command", what));
          finish_run();
        end
      end
      relocation = engine.relocate(page, codes, now);
      while (relocation.state != DONE) begin
        @(negedge pins.clk);
      end
      cycles(30);

      // a second owner, whose owner search at L3 meets a notice
      second_refill = scheduler.add_rule(meta_address, METADATA);
      second = read_line(page, 0, "second owner of the page");
      wait_accepted(second);
      notice = engine.post_write({noticed, 6'd5}, now + 2);
      wait_delivered(second, 600);
      if (notice.opened != second.accepted_at + 3) begin
        fail($sformatf("%s: the notice reached the unit %0d cycles after the second read, not 3, so the case was not exercised",
                       what, notice.opened - second.accepted_at));
      end
      if (second_refill.matched != 1) begin
        fail($sformatf("%s: %0d metadata commands of a second owner while the first refill was open, not one, so the case was not exercised",
                       what, second_refill.matched));
      end
      settle_engine(what);
    endtask

    // An owner whose refill a start discarded misses again after the land and waits for its own ID.
    // A second owner refills the page, the first one hits on its split line, sends both parts and is
    // marked by a post. Its discarded metadata beat returns while its replay is in the lookup after
    // the retire, so it asks for its next metadata command beside a new miss that sends its own from
    // V1. Only a speculative command or a part 1 after its part 0 may take that slot.
    task part_order_round(int meta_delay, int read_gap, output bit judged);
      int codes[64];
      page_t page;
      page_t noticed;
      page_t other;
      int line;
      location_t where;
      bit [31:0] other_address;
      return_rule discarded;
      return_rule parts[2];
      read_request late;
      engine_operation write;
      longint start;
      longint retire_due;
      longint due;
      longint sent;
      longint notices;
      string what;
      what = $sformatf("part order, beat back %0d and new miss %0d cycles after the retire", meta_delay - 1,
                       read_gap);

      codes_with_split(codes, 0);
      page = fresh_page();
      void'(model.install_page(page, codes));
      line = find_line(page, SPLIT_LINE, 0);
      where = model.pages[page].layout().locate(page, line);
      noticed = add_page(3);
      other = add_page(-1);
      other_address = model.meta_base + {6'b0, other[26:1]};

      discarded_and_second_owner(page, codes, line, noticed, what, discarded);

      // the owner hits on its split line after a post and sends both parts, which a second post marks
      post_held(page, line, write);
      cycles(20);
      parts[0] = scheduler.add_rule(where.address, VERIFIED);
      parts[1] = scheduler.add_rule(where.second_address, VERIFIED);
      parts[0].release_at = FOREVER;
      parts[1].release_at = FOREVER;
      engine.release_close(write);
      start = now;
      while (parts[1].matched == 0) begin
        @(negedge pins.clk);
        if (now - start > 200) begin
          fail($sformatf("%s: the owner did not send both parts of its split line", what));
          finish_run();
        end
      end
      post_held(page, line, write);
      scheduler.release_rule(parts[0], 1);
      scheduler.release_rule(parts[1], 2);
      cycles(30);
      if (discarded.held.size() != 1) begin
        fail($sformatf("%s: the discarded metadata beat is not held, so the case was not exercised", what));
        finish_run();
      end

      // the retire, the discarded beat and a new miss of another page
      retire_due = now + 2;
      write.close_at = now + 1;
      engine.release_close(write);
      scheduler.release_rule(discarded, meta_delay);
      cycles(read_gap);
      late = read_line(other, 9, "miss beside the owner's next metadata command");
      wait_accepted(late, 20);
      notices = engine.notices;
      due = late.accepted_at + 6;

      // A replay that takes I1 at the acceptance edge moves the new miss one cycle later. No credit,
      // a part 0 in the slots before or a notice in its lookup would move it further, and a late
      // retire changes the case, so such a round is not judged.
      judged = 1;
      while (now <= due) begin
        if (scheduler.credits_in_unit == 0) begin
          judged = 0;
        end
        @(negedge pins.clk);
      end
      if (write.closed != retire_due || engine.notices != notices || part_zero_at(due - 1) || part_zero_at(due)) begin
        judged = 0;
      end
      start = now;
      sent = -1;
      while (sent < 0 && now - start < 20) begin
        foreach (scheduler.open_ids[id]) begin
          if (scheduler.open_ids[id].kind == METADATA && scheduler.open_ids[id].address == other_address) begin
            sent = scheduler.open_ids[id].sent;
          end
        end
        @(negedge pins.clk);
      end
      if (!judged) begin
        note($sformatf("%s: not judged", what));
      end else if (sent < 0) begin
        fail($sformatf("%s: no metadata command of tag %h (page %h, accepted at %0d) by cycle %0d; cycle %0d held %s and cycle %0d held %s",
                       what, late.tag, other, late.accepted_at, now, due, command_at(due), due + 1, command_at(due + 1)));
      end else if (sent != due && sent != due + 1) begin
        fail($sformatf("%s: metadata command of tag %h (page %h, accepted at %0d) sampled at cycle %0d, not 6 or 7 cycles after its acceptance; cycle %0d held %s and cycle %0d held %s",
                       what, late.tag, other, late.accepted_at, sent, due, command_at(due), due + 1, command_at(due + 1)));
      end
      settle(what);
    endtask

    // commands stay open for the 40 cycles of the fixed latency
    function string command_at(longint cycle);
      foreach (scheduler.open_ids[id]) begin
        if (scheduler.open_ids[id].sent == cycle) begin
          return $sformatf("ID %h kind %0d at %h", id, scheduler.open_ids[id].kind, scheduler.open_ids[id].address);
        end
      end
      return "no command";
    endfunction

    function bit part_zero_at(longint cycle);
      foreach (scheduler.open_ids[id]) begin
        if (scheduler.open_ids[id].sent == cycle && scheduler.open_ids[id].kind == VERIFIED &&
            !scheduler.open_ids[id].two_beats && !id[6] && scheduler.open_ids[id].address[3:0] == 4'hf) begin
          return 1;
        end
      end
      return 0;
    endfunction

    task settle_engine(string what);
      longint start;
      start = now;
      while (!engine.idle()) begin
        @(negedge pins.clk);
        if (now - start > 1000) begin
          fail($sformatf("%s: notices still open after 1000 cycles", what));
          finish_run();
        end
      end
    endtask

    // no speculation, credits and a fixed latency of 40 cycles
    task fixed_latency_start();
      cycle_limit = 30000;
      power_on(32'he000_0000);
      write_register(CONTROL, 2);
      scheduler.credits_enabled = 1;
      scheduler.use_fixed_latency = 1;
      scheduler.fixed_latency = 40;
    endtask

    task test_part_order();
      int rounds;
      fixed_latency_start();
      for (int meta_delay = 2; meta_delay <= 7; meta_delay++) begin
        for (int read_gap = 0; read_gap <= 5; read_gap++) begin
          bit judged;
          part_order_round(meta_delay, read_gap, judged);
          rounds += judged;
        end
      end
      if (rounds == 0) begin
        fail("part order: no round was judged");
      end
      scheduler.use_fixed_latency = 0;
      write_register(CONTROL, 3);
      finish_checks("part order");
    endtask

    // A write post marks an owner while its metadata command is open, and the retire releases it.
    // Its replay misses again, and a notice of another page in N at its owner search hides the
    // owner flag that it still holds, so it becomes the owner once more and queues a command
    // behind its open ID. The refill that returns serves it, so the queued command must not be sent.
    // The notice is moved across the replay's lookup, cycle by cycle.
    task refill_owner_round(int notice_delay);
      page_t page;
      page_t noticed;
      int line;
      return_rule refill;
      read_request owner;
      engine_operation write;
      engine_operation notice;
      longint retire_due;
      longint start;
      string what;
      what = $sformatf("owner served by its own refill, notice %0d cycles after the retire", notice_delay);

      page = add_page(-1);
      line = nonzero_line(page, 40);
      noticed = add_page(3);
      refill = scheduler.add_rule(model.meta_base + {6'b0, page[26:1]}, METADATA, 4);
      refill.release_at = FOREVER;
      owner = read_line(page, line, "owner marked while its metadata command is open");
      start = now;
      while (refill.matched == 0) begin
        @(negedge pins.clk);
        if (now - start > 100) begin
          fail($sformatf("%s: the owner sent no metadata command", what));
          finish_run();
        end
      end

      // the post holds the replay until the retire
      post_held(page, line, write);
      cycles(20);

      // the retire, then a post of another page while the replay looks up
      retire_due = now + 2;
      write.close_at = now + 1;
      engine.release_close(write);
      notice = engine.post_write({noticed, 6'd5}, retire_due + notice_delay - 1);
      cycles(notice_delay + 20);
      if (write.closed != retire_due || notice.opened != retire_due + notice_delay) begin
        fail($sformatf("%s: the retire reached the unit at cycle %0d and the post at %0d, not at %0d and %0d, so the case was not exercised",
                       what, write.closed, notice.opened, retire_due, retire_due + notice_delay));
      end
      scheduler.release_rule(refill, 1);
      wait_delivered(owner, 600);
      settle(what);
      if (refill.matched != 1) begin
        fail($sformatf("%s: %0d metadata commands for page %h, where its first refill served the only read",
                       what, refill.matched, page));
      end
      refill.uses = 0;
    endtask

    task test_refill_owner();
      cycle_limit = 20000;
      power_on(32'he000_0000);
      write_register(CONTROL, 2);
      scheduler.credits_enabled = 1;
      scheduler.use_fixed_latency = 1;
      scheduler.fixed_latency = 40;
      for (int delay = 1; delay <= 9; delay++) begin
        refill_owner_round(delay);
      end
      scheduler.use_fixed_latency = 0;
      write_register(CONTROL, 3);
      finish_checks("refill owner");
    endtask

    // The first owner is marked by a post and hits on the second owner's refill after the retire,
    // with a split line to send. Its discarded metadata beat returns a few cycles before part 0 is
    // sent, so the command that it queued behind its own ID becomes due beside part 1. Part 1 must
    // still take the slot after part 0. The return is moved across part 0, cycle by cycle, for a
    // 48-byte and a 64-byte split line.
    task part_slot_round(int beat_delay, bit wide, output bit judged, output bit passed);
      int codes[64];
      page_t page;
      page_t noticed;
      int line;
      location_t where;
      bit [5:0] entry;
      return_rule discarded;
      memory_command beat;
      engine_operation write;
      longint start;
      longint retire_due;
      longint returned;
      longint part_zero;
      longint part_one;
      longint metadata;
      bit credits_short;
      string what;
      what = $sformatf("part slot, %0d-byte split line, discarded beat due %0d cycles after the retire",
                       wide ? 64 : 48, beat_delay);

      codes_with_split(codes, wide);
      page = fresh_page();
      void'(model.install_page(page, codes));
      line = find_line(page, SPLIT_LINE, 0);
      where = model.pages[page].layout().locate(page, line);
      noticed = add_page(3);

      discarded_and_second_owner(page, codes, line, noticed, what, discarded);
      if (discarded.held.size() != 1) begin
        fail($sformatf("%s: the discarded metadata beat is not held, so the case was not exercised", what));
        finish_run();
      end
      beat = discarded.held[0];
      entry = beat.id[5:0];

      // a post marks the owner, and the discarded beat follows its retire
      post_held(page, line, write);
      cycles(20);
      retire_due = now + 2;
      write.close_at = now + 1;
      engine.release_close(write);
      scheduler.release_rule(discarded, 2 + beat_delay);

      // the owner's commands after the retire
      returned = -1;
      part_zero = -1;
      part_one = -1;
      metadata = -1;
      credits_short = 0;
      start = now;
      while (now - start < 100 && (part_zero < 0 || now < part_zero + 20)) begin
        @(negedge pins.clk);
        if (returned < 0 && !beat.open) begin
          returned = now;
        end
        if (part_zero < 0) begin
          part_zero = sent_since({2'b00, entry}, start, where.address);
        end
        if (part_one < 0) begin
          part_one = sent_since({2'b01, entry}, start, where.second_address);
        end
        if (metadata < 0) begin
          metadata = sent_since({2'b10, entry}, start, beat.address);
        end
        // the unit counts a credit one cycle after the bench, so the last one may not be in hand yet
        if ((part_zero < 0 || now <= part_zero + 1) && scheduler.credits_in_unit < 2) begin
          credits_short = 1;
        end
      end

      // The queued command is due only once the discarded beat is back, and it competes for the
      // slot after part 0 only when it was not sent ahead of part 0.
      judged = part_zero >= 0 && returned >= 0 && returned <= part_zero && metadata > part_zero &&
               !credits_short && write.closed == retire_due;
      passed = 0;
      if (part_zero < 0) begin
        fail($sformatf("%s: entry %0d sent no part 0 at %h in 100 cycles after the retire of cycle %0d",
                       what, entry, where.address, write.closed));
      end else if (!judged) begin
        note($sformatf("%s: not judged (beat back at %0d, part 0 at %0d, metadata command at %0d)", what, returned,
                       part_zero, metadata));
      end else if (part_one != part_zero + 1 || metadata < part_one) begin
        fail($sformatf("%s: entry %0d sent part 0 at cycle %0d with credits in hand, and cycle %0d held %s, not part 1 ID %h; part 1 came at cycle %0d and the metadata command ID %h at %0d, after the discarded beat of cycle %0d",
                       what, entry, part_zero, part_zero + 1, command_at(part_zero + 1), {2'b01, entry}, part_one,
                       {2'b10, entry}, metadata, returned));
      end else begin
        passed = 1;
      end
      settle(what);
    endtask

    // the command of an ID sent at or after a cycle, while it is open
    function longint sent_since(bit [7:0] id, longint cycle, bit [31:0] address);
      if (!scheduler.open_ids.exists(id)) begin
        return -1;
      end
      if (scheduler.open_ids[id].sent < cycle || scheduler.open_ids[id].address != address) begin
        return -1;
      end
      return scheduler.open_ids[id].sent;
    endfunction

    task test_part_slot();
      int judged_rounds;
      int passed_rounds;
      fixed_latency_start();
      for (int wide = 0; wide <= 1; wide++) begin
        for (int delay = 8; delay <= 13; delay++) begin
          bit judged;
          bit passed;
          part_slot_round(delay, wide, judged, passed);
          judged_rounds += judged;
          passed_rounds += passed;
        end
      end
      $display("part slot: %0d rounds judged, %0d passed", judged_rounds, passed_rounds);
      if (judged_rounds == 0) begin
        fail("part slot: no round was judged");
      end
      scheduler.use_fixed_latency = 0;
      write_register(CONTROL, 3);
      finish_checks("part slot");
    endtask

    // random mix
    task test_random();
      page_t pages[$];
      page_t hot[$];
      longint stop;
      cycle_limit = 30000;
      age_limit = 5000;
      power_on(32'he000_0000);
      scheduler.credits_enabled = 1;
      scheduler.poison_permille = 2;
      for (int index = 0; index < 96; index++) begin
        int pick = $urandom_range(5, 0);
        pages.push_back(add_page(pick < 4 ? -1 : $urandom_range(7, 1)));
      end
      for (int index = 0; index < 6; index++) begin
        hot.push_back(pages[index]);
      end
      background_running = 1;
      fork
        background_notices(pages, 24, 150);
      join_none
      stop = now + 7000;
      while (now < stop) begin
        int burst = $urandom_range(200, 20);
        scheduler.credit_target = ($urandom_range(3, 0) == 0) ? $urandom_range(4, 1) : $urandom_range(63, 8);
        scheduler.credit_percent = $urandom_range(100, 40);
        sink.ready_percent = $urandom_range(100, 30);
        sink.stalled = ($urandom_range(9, 0) == 0);
        for (int k = 0; k < burst; k++) begin
          if ($urandom_range(3, 0) == 0) begin
            void'(read_line(hot[$urandom_range(hot.size() - 1, 0)], $urandom_range(7, 0), "random hot line"));
          end else begin
            void'(read_line(pages[$urandom_range(pages.size() - 1, 0)], $urandom_range(63, 0), "random",
                            ($urandom_range(9, 0) == 0) ? $urandom_range(20, 1) : 0));
          end
        end
        if ($urandom_range(7, 0) == 0) begin
          write_register(CONTROL, $urandom_range(3, 0));
        end
        cycles($urandom_range(300, 50));
      end
      background_running = 0;
      sink.stalled = 0;
      scheduler.credit_target = 63;
      scheduler.credit_percent = 100;
      finish_checks("random");
    endtask
  endclass

endpackage
