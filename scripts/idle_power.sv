module idle_power_probe;

  timeunit 1ns;
  timeprecision 1ps;

  string path;
  bit find_window;
  longint stop_edge = 0;
  int settle_cycles = 16;
  int window_length = 32;
  longint edges = 0;
  int quiet_cycles = 0;
  bit reset_seen = 0;

  // root gates closed, no input, no register access
  logic quiet;

  assign quiet = cru_tb.dut.core_rst_n
    && !cru_tb.dut.en_tables_q && !cru_tb.dut.en_pred_q && !cru_tb.dut.en_meta_q
    && !cru_tb.dut.en_table_q && !cru_tb.dut.en_ret_q
    && !cru_tb.dut.rq_valid && !cru_tb.dut.wn_valid && !cru_tb.dut.rr_valid && !cru_tb.dut.sc_credit
    && !cru_tb.dut.rg_req && !cru_tb.dut.u_regs.busy_q;

  // the bench drives these inputs through a virtual interface, and the dump misses those
  // writes at the ports. Copies sampled on each clk edge stand in for them, to within half a
  // core cycle.
  logic        rst_n;
  logic        reg_rst_n;
  logic        rg_req;
  logic        rg_write;
  logic [9:2]  rg_addr;
  logic [31:0] rg_wdata;

  always @(cru_tb.clk) begin
    rst_n <= cru_tb.dut.rst_n;
    reg_rst_n <= cru_tb.dut.reg_rst_n;
    rg_req <= cru_tb.dut.rg_req;
    rg_write <= cru_tb.dut.rg_write;
    rg_addr <= cru_tb.dut.rg_addr;
    rg_wdata <= cru_tb.dut.rg_wdata;
  end

  initial begin
    void'($value$plusargs("activity=%s", path));
    find_window = $test$plusargs("activity_window");
    void'($value$plusargs("activity_stop_edge=%d", stop_edge));
    void'($value$plusargs("activity_settle=%d", settle_cycles));
    void'($value$plusargs("activity_cycles=%d", window_length));
    if (path != "") begin
      $dumpfile(path);
      $dumpvars(0, cru_tb.dut);
    end
  end

  // a dump can be neither paused nor restarted here, so the idle window is taken as the
  // difference of two runs that dump from time 0. The first finds the window and stops at its
  // end, the second stops at its start.
  always @(posedge cru_tb.clk) begin
    edges++;
    if (stop_edge != 0 && edges == stop_edge) begin
      $display("ACTIVITY stop at edge %0d, %.3f ns", edges, $realtime);
      $finish;
    end
    if (find_window) begin
      reset_seen |= !cru_tb.dut.rst_n;
      quiet_cycles = (quiet && reset_seen) ? quiet_cycles + 1 : 0;
      if (quiet_cycles == settle_cycles + window_length) begin
        $display("ACTIVITY window from edge %0d to edge %0d, %.3f ns long", edges - window_length, edges,
                 window_length * cru_tb.period_ns);
        $finish;
      end
    end
  end

endmodule

bind cru_tb idle_power_probe u_idle_power_probe ();
