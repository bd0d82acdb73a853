`timescale 1ns/1ps

// a zero-delay flop behind a zero-delay clock gate samples data that changed in the same
// step, so every flop and latch of the netlist passes its output on 10 ps late.
module four_state_scan_flop (output QN, input D, input SE, input SI, input CLK);
  wire cell_qn;
  SDFHx1_ASAP7_75t_R u_cell (.QN(cell_qn), .D(D), .SE(SE), .SI(SI), .CLK(CLK));
  assign #0.01 QN = cell_qn;
endmodule

module four_state_flop (output QN, input D, input CLK);
  wire cell_qn;
  DFFHQNx1_ASAP7_75t_R u_cell (.QN(cell_qn), .D(D), .CLK(CLK));
  assign #0.01 QN = cell_qn;
endmodule

module four_state_reset_flop (output QN, input D, input RESETN, input SETN, input CLK);
  wire cell_qn;
  DFFASRHQNx1_ASAP7_75t_R u_cell (.QN(cell_qn), .D(D), .RESETN(RESETN), .SETN(SETN), .CLK(CLK));
  assign #0.01 QN = cell_qn;
endmodule

module four_state_latch (output Q, input D, input CLK);
  wire cell_q;
  DLLx1_ASAP7_75t_R u_cell (.Q(cell_q), .D(D), .CLK(CLK));
  assign #0.01 Q = cell_q;
endmodule

module four_state_tb;

  localparam real PERIOD = 1.25;
  localparam int RUN_CYCLES = 800;
  localparam int READS = 8;

  logic         clk = 0;
  logic         reg_clk = 0;
  logic         rst_n = 0;
  logic         reg_rst_n = 0;
  logic         rq_valid = 0;
  logic [32:0]  rq_addr = '0;
  logic [15:0]  rq_tag = '0;
  logic         rq_ready;
  logic         dc_valid;
  logic [511:0] dc_data;
  logic [15:0]  dc_tag;
  logic [2:0]   dc_size;
  logic         dc_poison;
  logic         dc_ready = 1;
  logic         sc_cmd_valid;
  logic [31:0]  sc_cmd_addr;
  logic         sc_cmd_beats;
  logic [7:0]   sc_cmd_id;
  logic [1:0]   sc_cmd_kind;
  logic         sc_credit = 0;
  logic         sc_vrd_valid;
  logic [7:0]   sc_vrd_id;
  logic [1:0]   sc_vrd_kind;
  logic         rr_valid = 0;
  logic [7:0]   rr_id = '0;
  logic         rr_beat = 0;
  logic [511:0] rr_data = '0;
  logic         rr_poison = 0;
  logic         wn_valid = 0;
  logic [1:0]   wn_kind = '0;
  logic [5:0]   wn_slot = '0;
  logic [32:0]  wn_addr = '0;
  logic         rg_req = 0;
  logic         rg_write = 0;
  logic [9:2]   rg_addr = '0;
  logic [31:0]  rg_wdata = '0;
  logic         rg_ack;
  logic [31:0]  rg_rdata;
  logic [15:0]  scan_out;

  cru dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .reg_clk      (reg_clk),
    .reg_rst_n    (reg_rst_n),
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
    .rg_req       (rg_req),
    .rg_write     (rg_write),
    .rg_addr      (rg_addr),
    .rg_wdata     (rg_wdata),
    .rg_ack       (rg_ack),
    .rg_rdata     (rg_rdata),
    .scan_in      (16'h0000),
    .scan_out     (scan_out),
    .scan_en      (1'b0),
    .scan_mode    (1'b0)
  );

  always #(PERIOD / 2) clk = ~clk;

  initial begin
    #3.3;
    forever #5.0 reg_clk = ~reg_clk;
  end

  // the macros power up holding arbitrary data, not unknowns
  initial begin
    for (int word = 0; word < 64; word++) begin
      dut.\u_metadata.u_way0.u_ram .mem[word] = {8{$urandom}};
      dut.\u_metadata.u_way1.u_ram .mem[word] = {8{$urandom}};
      dut.\u_metadata.u_way2.u_ram .mem[word] = {8{$urandom}};
      dut.\u_metadata.u_way3.u_ram .mem[word] = {8{$urandom}};
      dut.\u_return.u_hold0.u_ram .mem[word] = {8{$urandom}};
      dut.\u_return.u_hold1.u_ram .mem[word] = {8{$urandom}};
    end
    for (int word = 0; word < 256; word++) begin
      dut.\u_predictor.u_bank0.u_ram .mem[word] = {2{$urandom}};
      dut.\u_predictor.u_bank1.u_ram .mem[word] = {2{$urandom}};
    end
  end

  // checks from the end of the core reset
  int cycle = 0;
  int checked = 0;
  int failures = 0;
  bit judging = 0;

  task automatic judge(string name, logic [511:0] value, bit valid);
    if (valid && $isunknown(value)) begin
      failures++;
      if (failures <= 10) begin
        $display("four_state: cycle %0d: %s is %0b", cycle, name, value);
      end
    end
  endtask

  always @(negedge clk) begin
    cycle++;
    if (judging) begin
      checked++;
      judge("rq_ready", rq_ready, 1);
      judge("dc_valid", dc_valid, 1);
      judge("sc_cmd_valid", sc_cmd_valid, 1);
      judge("sc_vrd_valid", sc_vrd_valid, 1);
      judge("rg_ack", rg_ack, 1);
      judge("dc_tag", dc_tag, dc_valid === 1);
      judge("dc_size", dc_size, dc_valid === 1);
      judge("dc_poison", dc_poison, dc_valid === 1);
      judge("sc_cmd_addr", sc_cmd_addr, sc_cmd_valid === 1);
      judge("sc_cmd_beats", sc_cmd_beats, sc_cmd_valid === 1);
      judge("sc_cmd_id", sc_cmd_id, sc_cmd_valid === 1);
      judge("sc_cmd_kind", sc_cmd_kind, sc_cmd_valid === 1);
      judge("sc_vrd_id", sc_vrd_id, sc_vrd_valid === 1);
      judge("sc_vrd_kind", sc_vrd_kind, sc_vrd_valid === 1);
      judge("rg_rdata", rg_rdata, rg_ack === 1);
    end
  end

  // scheduler: credits, verdicts and returns after a fixed latency
  int credits_held = 0;
  int commands = 0;
  int verdicts = 0;
  int returned = 0;
  int delivered = 0;
  int accepted = 0;
  bit credits_open = 0;
  logic [8:0] pending [$];
  int due [$];
  logic [8:0] speculated [256];

  initial begin
    foreach (speculated[id]) begin
      speculated[id] = '0;
    end
  end

  always @(posedge clk) begin
    if (sc_cmd_valid === 1) begin
      commands++;
      credits_held--;
      if (sc_cmd_kind == 2'd0) begin
        speculated[sc_cmd_id] = {1'b1, sc_cmd_beats, sc_cmd_id[6:0]};
      end else begin
        pending.push_back({sc_cmd_beats, sc_cmd_id});
        due.push_back(cycle + 40);
      end
    end
    if (sc_vrd_valid === 1) begin
      verdicts++;
      if (speculated[sc_vrd_id][8] && sc_vrd_kind != 2'd1) begin
        pending.push_back({speculated[sc_vrd_id][7], sc_vrd_id});
        due.push_back(cycle + 40);
      end
      speculated[sc_vrd_id] = '0;
    end
    if (rq_valid && rq_ready === 1) begin
      accepted++;
    end
    if (dc_valid === 1 && dc_ready) begin
      delivered++;
    end
  end

  logic second_beat = 0;
  logic [8:0] head;

  always @(posedge clk) begin
    #0.2;
    sc_credit = credits_open && credits_held < 16;
    credits_held += sc_credit;
    rr_valid = 0;
    rr_beat = 0;
    if (second_beat) begin
      rr_valid = 1;
      rr_beat = 1;
      rr_data = {16{$urandom}};
      second_beat = 0;
      returned++;
      void'(pending.pop_front());
      void'(due.pop_front());
    end else if (pending.size() > 0 && due[0] <= cycle) begin
      head = pending[0];
      rr_valid = 1;
      rr_id = head[7:0];
      rr_data = {16{$urandom}};
      if (head[8]) begin
        second_beat = 1;
      end else begin
        returned++;
        void'(pending.pop_front());
        void'(due.pop_front());
      end
    end
  end

  // register port
  task automatic register_access(bit write, bit [9:2] address, bit [31:0] data);
    @(posedge reg_clk);
    #1.0;
    rg_req = 1;
    rg_write = write;
    rg_addr = address;
    rg_wdata = data;
    do begin
      @(posedge reg_clk);
    end while (rg_ack !== 1);
    #1.0;
    rg_req = 0;
    @(posedge reg_clk);
  endtask

  int acks = 0;

  always @(posedge reg_clk) begin
    acks += (rg_ack === 1);
  end

  initial begin
    repeat (8) @(posedge clk);
    #0.3;
    reg_rst_n = 1;
    repeat (2) @(posedge clk);
    #0.3;
    rst_n = 1;
    repeat (8) @(posedge clk);
    judging = 1;

    // idle, then the registers
    repeat (100) @(posedge clk);
    register_access(1, 8'h01, 32'h3);
    register_access(1, 8'h02, 32'he000_0000);
    register_access(0, 8'h00, 32'h0);
    credits_open = 1;

    // a few reads, two on one page
    for (int read = 0; read < READS; read++) begin
      @(posedge clk);
      #0.2;
      rq_valid = 1;
      rq_addr = {27'(read < 2 ? 5 : 100 + 17 * read), 6'(3 * read + 1)};
      rq_tag = 16'(read);
      do begin
        @(posedge clk);
      end while (rq_ready !== 1);
      #0.2;
      rq_valid = 0;
    end
  end

  // the run ends at a fixed cycle, also when a stimulus waits for ever
  initial begin
    wait (cycle == RUN_CYCLES);
    $display("four_state: %0d cycles checked after reset, %0d reads accepted, %0d commands, %0d verdicts, %0d returns, %0d lines delivered, %0d register acknowledges",
             checked, accepted, commands, verdicts, returned, delivered, acks);
    if (failures != 0) begin
      $display("four_state: FAIL %0d unknown values on control outputs", failures);
    end
    if (accepted != READS || commands == 0 || acks != 3) begin
      $display("four_state: FAIL the run did not carry its reads, commands and register accesses through");
    end
    if (failures == 0 && accepted == READS && commands != 0 && acks == 3) begin
      $display("four_state: PASS");
    end
    $finish;
  end

endmodule
