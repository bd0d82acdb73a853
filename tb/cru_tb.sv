module cru_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import cru_ref_model::*;
  import cru_tb_scheduler::*;
  import cru_tb_engine::*;
  import cru_tb_traffic::*;
  import cru_tb_tests::*;

  real period_ns = 1.25;
  string test_name = "workload";
  int seed = 1;

  cru_tb_pins pins ();

  logic         clk = 0;
  logic         reg_clk = 0;
  logic         rq_valid;
  logic [32:0]  rq_addr;
  logic [15:0]  rq_tag;
  logic         rq_ready;
  logic         dc_valid;
  logic [511:0] dc_data;
  logic [15:0]  dc_tag;
  logic [2:0]   dc_size;
  logic         dc_poison;
  logic         dc_ready;
  logic         sc_cmd_valid;
  logic [31:0]  sc_cmd_addr;
  logic         sc_cmd_beats;
  logic [7:0]   sc_cmd_id;
  logic [1:0]   sc_cmd_kind;
  logic         sc_credit;
  logic         sc_vrd_valid;
  logic [7:0]   sc_vrd_id;
  logic [1:0]   sc_vrd_kind;
  logic         rr_valid;
  logic [7:0]   rr_id;
  logic         rr_beat;
  logic [511:0] rr_data;
  logic         rr_poison;
  logic         wn_valid;
  logic [1:0]   wn_kind;
  logic [5:0]   wn_slot;
  logic [32:0]  wn_addr;
  logic         rg_ack;
  logic [31:0]  rg_rdata;

  assign pins.clk = clk;
  assign pins.reg_clk = reg_clk;

  // the outputs are copied into the interface only when they change. Verilator wakes every reader
  // of the interface at each write to a member, so an assign of rq_ready that it merges with the
  // logic reading rst_n wakes itself and the time step never converges.
  always begin
    pins.rq_ready = rq_ready;
    pins.dc_valid = dc_valid;
    pins.rg_ack = rg_ack;
    pins.rg_rdata = rg_rdata;
    command_valid = sc_cmd_valid;
    verdict_valid = sc_vrd_valid;
    @(rq_ready or dc_valid or rg_ack or rg_rdata or sc_cmd_valid or sc_vrd_valid);
  end

  cru dut (
    .clk          (clk),
    .rst_n        (pins.rst_n),
    .reg_clk      (reg_clk),
    .reg_rst_n    (pins.reg_rst_n),
    .rq_valid     (rq_valid),
    .rq_addr      (rq_addr),
    .rq_tag       (rq_tag),
    .rq_ready     (rq_ready),
    .dc_valid     (dc_valid),
    .dc_data      (dc_data),
    .dc_tag       (dc_tag),
    .dc_size      (dc_size),
    .dc_poison    (dc_poison),
    .dc_ready     (dc_ready),
    .sc_cmd_valid (sc_cmd_valid),
    .sc_cmd_addr  (sc_cmd_addr),
    .sc_cmd_beats (sc_cmd_beats),
    .sc_cmd_id    (sc_cmd_id),
    .sc_cmd_kind  (sc_cmd_kind),
    .sc_credit    (sc_credit),
    .sc_vrd_valid (sc_vrd_valid),
    .sc_vrd_id    (sc_vrd_id),
    .sc_vrd_kind  (sc_vrd_kind),
    .rr_valid     (rr_valid),
    .rr_id        (rr_id),
    .rr_beat      (rr_beat),
    .rr_data      (rr_data),
    .rr_poison    (rr_poison),
    .wn_valid     (wn_valid),
    .wn_kind      (wn_kind),
    .wn_slot      (wn_slot),
    .wn_addr      (wn_addr),
    .rg_req       (pins.rg_req),
    .rg_write     (pins.rg_write),
    .rg_addr      (pins.rg_addr),
    .rg_wdata     (pins.rg_wdata),
    .rg_ack       (rg_ack),
    .rg_rdata     (rg_rdata),
    .scan_in      (16'h0000),
    .scan_out     (),
    .scan_en      (1'b0),
    .scan_mode    (1'b0)
  );

  // neighbours
  memory_scheduler scheduler = new;
  compaction_engine engine = new;
  request_source source = new;
  decompressor_sink sink = new;
  bench_tests tests;

  // clocks
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk = ~clk;
  end

  initial begin
    #3.3;
    forever #5.0 reg_clk = ~reg_clk;
  end

  // input valids are forced low from the assertion of rst_n
  logic rq_valid_q = 0;
  logic rr_valid_q = 0;
  logic wn_valid_q = 0;
  logic sc_credit_q = 0;

  assign rq_valid = rq_valid_q & inputs_open & pins.rst_n;
  assign rr_valid = rr_valid_q & inputs_open & pins.rst_n;
  assign wn_valid = wn_valid_q & inputs_open & pins.rst_n;
  assign sc_credit = sc_credit_q & inputs_open & pins.rst_n;

  // the internal core reset ends at the sixth clk edge after rst_n rises
  bit core_in_reset = 1;

  always @(negedge pins.rst_n) begin
    inputs_open = 0;
    core_in_reset = 1;
  end

  // one step of every neighbour per clk edge
  always @(posedge clk) begin
    bit allowed;
    now++;

    if (powered) begin
      if (!pins.rst_n) begin
        reset_edges++;
        release_edges = 0;
        if (rq_ready !== 1'b0) begin
          fail("rq_ready high while rst_n is asserted");
        end
        if (dc_valid !== 1'b0 || sc_cmd_valid !== 1'b0 || sc_vrd_valid !== 1'b0) begin
          fail($sformatf("dc_valid %b, sc_cmd_valid %b, sc_vrd_valid %b at a clk edge while rst_n is asserted",
                         dc_valid, sc_cmd_valid, sc_vrd_valid));
        end
      end else begin
        release_edges++;
        if (release_edges == 6) begin
          core_in_reset = 0;
        end
        if (release_edges == 9) begin
          first_open_edge = now;
        end
        if (release_edges <= 8 && rq_ready !== 1'b0) begin
          fail($sformatf("rq_ready high at clk edge %0d after rst_n rose, before the ninth", release_edges));
        end
        if (release_edges == 9 && rq_ready !== 1'b1) begin
          fail("rq_ready not high at the ninth clk edge after rst_n rose");
        end
      end
      judging = pins.rst_n ? judging : (reset_edges >= 4);
      if ((!pins.rst_n || release_edges <= 8) &&
          (rq_valid || rr_valid || wn_valid || sc_credit)) begin
        fail("an input valid or sc_credit is high from the assertion of rst_n until eight cycles after its release");
      end
    end

    if (judging) begin
      engine.sample(wn_valid, wn_kind, wn_slot, wn_addr);
      model.note_late_holds();
      source.sample(rq_valid && rq_ready);
      scheduler.sample(sc_cmd_valid, sc_cmd_addr, sc_cmd_beats, sc_cmd_id, sc_cmd_kind,
                       sc_vrd_valid, sc_vrd_id, sc_vrd_kind);
    end
    sink.sample(dc_valid, dc_data, dc_tag, dc_size, dc_poison, judging);

    allowed = powered && pins.rst_n && release_edges >= 8;
    if (allowed) begin
      inputs_open = 1;
    end
    engine.step(allowed);
    scheduler.step(allowed);
    source.step(allowed);
    sink.step();

    rq_valid_q <= source.rq_valid;
    rq_addr <= source.rq_addr;
    rq_tag <= source.rq_tag;
    rr_valid_q <= scheduler.rr_valid;
    rr_id <= scheduler.rr_id;
    rr_beat <= scheduler.rr_beat;
    rr_data <= scheduler.rr_data;
    rr_poison <= scheduler.rr_poison;
    sc_credit_q <= scheduler.credit;
    wn_valid_q <= engine.wn_valid;
    wn_kind <= engine.wn_kind;
    wn_slot <= engine.wn_slot;
    wn_addr <= engine.wn_addr;
    dc_ready <= sink.dc_ready;

    if (now - test_start > cycle_limit) begin
      fail($sformatf("watchdog: the test ran past %0d cycles", cycle_limit));
      finish_run();
    end
    if (now % 64 == 0 && model.oldest_age() > age_limit) begin
      foreach (model.reads[tag]) begin
        if (now - model.reads[tag].accepted > age_limit) begin
          fail($sformatf("watchdog: tag %h line %h (%s) accepted at cycle %0d is still in flight",
                         tag, model.reads[tag].address, model.reads[tag].label, model.reads[tag].accepted));
          break;
        end
      end
      finish_run();
    end
    if (stop_requested) begin
      finish_run();
    end
    if (progress > 0 && now % progress == 0) begin
      $display("cycle %0d: %0d accepted, %0d delivered, %0d in flight (oldest %0d cycles), %0d commands, %0d credits held, %0d notices",
               now, model.accepted, model.delivered, model.reads.size(), model.oldest_age(),
               scheduler.commands_seen, scheduler.credits_in_unit, engine.notices);
    end
  end

  // register port rules
  bit request_seen = 0;
  bit ack_seen = 0;
  int request_edges = 0;
  bit request_clean = 0;
  realtime reset_changed = 0.0;
  realtime request_start = 0.0;

  always @(pins.rst_n or pins.reg_rst_n) begin
    reset_changed = $realtime;
    #0.001;
    if (register_judging && rg_ack) begin
      fail("rg_ack did not fall at once with a reset");
    end
  end

  // the fifth-edge latency holds once both sides have settled after a reset
  always @(posedge reg_clk) begin
    request_seen <= pins.rg_req;
    if (!pins.rg_req) begin
      request_edges = 0;
    end else begin
      if (request_edges == 0) begin
        request_start = $realtime;
      end
      request_edges++;
      request_clean = pins.rst_n && pins.reg_rst_n && request_start - reset_changed > 100.0;
      if (register_judging && request_clean && request_edges < 5 && rg_ack) begin
        fail($sformatf("rg_ack high at reg_clk edge %0d after rg_req rose, before the fifth", request_edges));
      end
      if (register_judging && request_clean && request_edges == 5 && !rg_ack) begin
        fail("rg_ack not high at the fifth reg_clk edge after rg_req rose");
      end
    end
  end

  // The register side leaves reset at the second reg_clk edge after both the internal core reset
  // and reg_rst_n have ended, and starts a waiting access at the third. rg_ack is high at the
  // fourth edge after the start, so the access that the bench holds is judged edge by edge.
  int core_up_edges = 0;
  int reg_up_edges = 0;
  bit access_started = 0;
  int access_edges = 0;

  always @(posedge reg_clk) begin
    bit ack_due;
    core_up_edges = core_in_reset ? 0 : (core_up_edges < 1000) ? core_up_edges + 1 : core_up_edges;
    reg_up_edges = !pins.reg_rst_n ? 0 : (reg_up_edges < 1000) ? reg_up_edges + 1 : reg_up_edges;
    if (access_started) begin
      access_edges++;
    end
    ack_due = access_started && access_edges == 4 && core_up_edges > 0 && reg_up_edges > 0;
    if (register_judging && rg_ack !== ack_due) begin
      if (ack_due) begin
        fail($sformatf("rg_ack low at the fourth reg_clk edge after the access started (reg_clk edge %0d after the core reset ended, %0d after reg_rst_n rose)",
                       core_up_edges, reg_up_edges));
      end else begin
        fail($sformatf("rg_ack high at reg_clk edge %0d after the core reset ended and %0d after reg_rst_n rose, %s",
                       core_up_edges, reg_up_edges,
                       access_started ? $sformatf("%0d edges after the register side could first start the access, not 4", access_edges) :
                                        "before the register side could start the access"));
      end
    end
    if (core_up_edges == 0 || reg_up_edges == 0 || !pins.rg_req) begin
      access_started = 0;
    end else if (!access_started && core_up_edges >= 3 && reg_up_edges >= 3) begin
      access_started = 1;
      access_edges = 0;
    end
  end

  always @(negedge reg_clk) begin
    if (register_judging) begin
      if (rg_ack && !request_seen) begin
        fail("rg_ack without a request");
      end
      if (rg_ack && ack_seen) begin
        fail("rg_ack high for more than one reg_clk cycle");
      end
      if (rg_ack && (!pins.rst_n || !pins.reg_rst_n)) begin
        fail("rg_ack high during a reset");
      end
    end
    ack_seen = rg_ack;
  end

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("progress=%d", progress));
    trace = $test$plusargs("trace");
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($urandom(seed));
    tests = new(pins, scheduler, engine, source, sink, period_ns);
    tests.run(test_name);
    finish_run();
  end

endmodule
