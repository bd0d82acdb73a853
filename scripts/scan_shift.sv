`timescale 1ns / 1ps

module scan_shift_tb #(
  parameter int UNKNOWNS = 1
);

  localparam int CHAINS = 16;
  localparam int PATTERN = 512;
  localparam realtime PERIOD = 10.0;
  localparam int WORDS = (UNKNOWNS + 31) / 32;

  logic clk = 0;
  logic reg_clk = 0;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;
  logic [WORDS*32-1:0] unknown;

  // every other input stays low, resets inactive
  cru dut (
    .clk       (clk),
    .reg_clk   (reg_clk),
    .rst_n     (1'b1),
    .reg_rst_n (1'b1),
    .scan_en   (1'b1),
    .scan_mode (1'b1),
    .scan_in   (scan_in),
    .scan_out  (scan_out),
    .scan_shift_unknown (unknown[UNKNOWNS-1:0])
  );

  // scan flop D pins, new at each quarter period and so at every clock edge
  initial begin
    forever begin
      for (int w = 0; w < WORDS; w++) begin
        unknown[w*32 +: 32] = $urandom;
      end
      #(PERIOD / 4);
    end
  end

  int flops [CHAINS];
  int lockups [CHAINS];
  int inverted [CHAINS];
  bit found [CHAINS];
  bit pattern [CHAINS][];
  int errors [CHAINS];
  int checked [CHAINS];
  int longest = 0;
  int failures = 0;

  task automatic read_chains(input string path);
    int file;
    string line;
    int chain;
    int count;
    int latches;
    int inversion;
    string input_port;
    string output_port;

    file = $fopen(path, "r");
    if (file == 0) begin
      $display("scan_shift: FAIL, no chain list at %s", path);
      $finish;
    end
    while (!$feof(file)) begin
      line = "";
      void'($fgets(line, file));
      if ($sscanf(line, "chain %d %s %s flops %d lockups %d inverted %d", chain, input_port, output_port, count, latches, inversion) != 6) continue;
      if (chain < 0 || chain >= CHAINS || found[chain] || count < 1
          || input_port != $sformatf("scan_in[%0d]", chain) || output_port != $sformatf("scan_out[%0d]", chain)) begin
        $display("scan_shift: FAIL, unexpected line in the chain list: %s", line);
        $finish;
      end
      found[chain] = 1;
      flops[chain] = count;
      lockups[chain] = latches;
      inverted[chain] = inversion;
      if (count > longest) longest = count;
    end
    $fclose(file);
    for (int c = 0; c < CHAINS; c++) begin
      if (!found[c]) begin
        $display("scan_shift: FAIL, chain %0d is missing from %s", c, path);
        $finish;
      end
    end
  endtask

  // toggles, a walking one and a pseudo-random run, different in every chain
  task automatic make_patterns();
    logic [31:0] lfsr;
    for (int c = 0; c < CHAINS; c++) begin
      pattern[c] = new[PATTERN];
      lfsr = 32'hACE1_0000 + c;
      for (int t = 0; t < PATTERN; t++) begin
        if (t < 128) begin
          pattern[c][t] = ((t + c) >> 1) & 1;
        end else if (t < 256) begin
          pattern[c][t] = ((t + c) % 32) == 0;
        end else begin
          lfsr = {lfsr[30:0], lfsr[31] ^ lfsr[21] ^ lfsr[1] ^ lfsr[0]};
          pattern[c][t] = lfsr[0];
        end
      end
    end
  endtask

  function automatic bit input_bit(int c, int t);
    return t < PATTERN ? pattern[c][t] : 1'b0;
  endfunction

  // One shift per tester period. Each clock port rises at its own delay
  // after the start of the period, so a late clk shows whether the lockup
  // latch holds the last reg_clk bit. Inputs change and outputs are sampled
  // at five eighths of the period, after every rising edge.
  task automatic shift(input string name, input realtime core_delay, input realtime register_delay);
    int cycles;
    int mismatches;
    int wrong [CHAINS];
    cycles = longest + PATTERN;
    mismatches = 0;
    wrong = '{default: 0};
    for (int c = 0; c < CHAINS; c++) begin
      scan_in[c] = input_bit(c, 0);
    end
    for (int t = 0; t < cycles; t++) begin
      fork
        begin
          #(core_delay) clk = 1;
          #(PERIOD / 2) clk = 0;
        end
        begin
          #(register_delay) reg_clk = 1;
          #(PERIOD / 2) reg_clk = 0;
        end
      join_none
      #(PERIOD * 5 / 8);

      // after edge t the last flop holds the bit of edge t - flops + 1
      for (int c = 0; c < CHAINS; c++) begin
        int source;
        bit expected;
        source = t - flops[c] + 1;
        if (source < 0 || source >= PATTERN) continue;
        expected = pattern[c][source] ^ inverted[c][0];
        checked[c]++;
        if (scan_out[c] !== expected) begin
          errors[c]++;
          wrong[c]++;
          mismatches++;
          if (wrong[c] <= 3) begin
            $display("scan_shift: %s, chain %0d, bit %0d of the pattern came out as %b, expected %b",
              name, c, source, scan_out[c], expected);
          end
        end
      end
      for (int c = 0; c < CHAINS; c++) begin
        scan_in[c] = input_bit(c, t + 1);
      end
      #(PERIOD * 3 / 8);
    end
    for (int c = 0; c < CHAINS; c++) begin
      if (wrong[c]) begin
        $display("scan_shift: %s, chain %0d, %0d of %0d bits wrong", name, c, wrong[c], PATTERN);
      end
    end
    $display("scan_shift: %-20s %0d cycles, %0d mismatches", name, cycles, mismatches);
    failures += mismatches;
  endtask

  initial begin
    string path;
    if (!$value$plusargs("chains=%s", path)) begin
      $display("scan_shift: FAIL, no +chains=FILE given");
      $finish;
    end
    read_chains(path);
    make_patterns();

    shift("clocks aligned", 0.0, 0.0);
    shift("clk late", PERIOD / 4, 0.0);
    shift("reg_clk late", 0.0, PERIOD / 4);

    for (int c = 0; c < CHAINS; c++) begin
      $display("scan_shift: chain %2d, %4d flops, %0d lockups, %s at scan_out, %0d bits checked, %0d wrong",
        c, flops[c], lockups[c], inverted[c] ? "inverted" : "true", checked[c], errors[c]);
      if (checked[c] != 3 * PATTERN) begin
        failures++;
      end
    end
    if (failures) begin
      $display("scan_shift: FAIL");
    end else begin
      $display("scan_shift: PASS");
    end
    $finish;
  end

endmodule

// Integrated clock gates, which Liberty gives no function. SE bypasses the
// enable latch here. That is the same while SE is steady, as it is in shift,
// and Verilator orders a clock taken from the latch after the flops that feed
// the gated ones, which then take two bits in one edge.
`define SCAN_SHIFT_CLOCK_GATE(name) \
  module name (input logic CLK, input logic ENA, input logic SE, output logic GCLK); \
    logic enable_latched; \
    always_latch if (!CLK) enable_latched = ENA; \
    assign GCLK = CLK & (SE | enable_latched); \
  endmodule

`SCAN_SHIFT_CLOCK_GATE(ICGx1_ASAP7_75t_L)
`SCAN_SHIFT_CLOCK_GATE(ICGx2_ASAP7_75t_L)
`SCAN_SHIFT_CLOCK_GATE(ICGx2p67DC_ASAP7_75t_L)
`SCAN_SHIFT_CLOCK_GATE(ICGx3_ASAP7_75t_L)
`SCAN_SHIFT_CLOCK_GATE(ICGx4_ASAP7_75t_L)
`SCAN_SHIFT_CLOCK_GATE(ICGx4DC_ASAP7_75t_L)
`SCAN_SHIFT_CLOCK_GATE(ICGx5_ASAP7_75t_L)
`SCAN_SHIFT_CLOCK_GATE(ICGx5p33DC_ASAP7_75t_L)
`SCAN_SHIFT_CLOCK_GATE(ICGx6p67DC_ASAP7_75t_L)
`SCAN_SHIFT_CLOCK_GATE(ICGx8DC_ASAP7_75t_L)
`SCAN_SHIFT_CLOCK_GATE(ICGx1_ASAP7_75t_R)
`SCAN_SHIFT_CLOCK_GATE(ICGx2_ASAP7_75t_R)
`SCAN_SHIFT_CLOCK_GATE(ICGx2p67DC_ASAP7_75t_R)
`SCAN_SHIFT_CLOCK_GATE(ICGx3_ASAP7_75t_R)
`SCAN_SHIFT_CLOCK_GATE(ICGx4_ASAP7_75t_R)
`SCAN_SHIFT_CLOCK_GATE(ICGx4DC_ASAP7_75t_R)
`SCAN_SHIFT_CLOCK_GATE(ICGx5_ASAP7_75t_R)
`SCAN_SHIFT_CLOCK_GATE(ICGx5p33DC_ASAP7_75t_R)
`SCAN_SHIFT_CLOCK_GATE(ICGx6p67DC_ASAP7_75t_R)
`SCAN_SHIFT_CLOCK_GATE(ICGx8DC_ASAP7_75t_R)
