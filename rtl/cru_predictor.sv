module cru_predictor (
  input  logic        clk,
  input  logic        rst,

  input  logic        i1_read,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [32:0] i1_addr,
  // verilator lint_on UNUSEDSIGNAL
  output logic [63:0] pr_word,

  input  logic        tr_valid,
  input  logic [8:0]  tr_index,
  input  logic [63:0] tr_word,

  output logic        busy
);

  // training queue, oldest write in slot 0
  logic [1:0]  train_valid_q;
  logic [8:0]  train_index_q [2];
  logic [63:0] train_word_q [2];
  logic        push;
  logic        pop;
  logic        train_left;

  // a write that finds the queue full is dropped
  assign push = tr_valid && !train_valid_q[1];

  // the oldest write goes out in a cycle when its bank is not read
  assign pop = train_valid_q[0] && !(i1_read && i1_addr[6] == train_index_q[0][0]);
  assign train_left = pop ? train_valid_q[1] : train_valid_q[0];

  always_ff @(posedge clk) begin
    if (rst) begin
      train_valid_q <= '0;
    end else begin
      train_valid_q[0] <= train_left || push;
      train_valid_q[1] <= (!pop && train_valid_q[1]) || (push && train_left);
    end
  end

  always_ff @(posedge clk) begin
    if (push && !train_left) begin
      train_index_q[0] <= tr_index;
      train_word_q[0] <= tr_word;
    end else if (pop && train_valid_q[1]) begin
      train_index_q[0] <= train_index_q[1];
      train_word_q[0] <= train_word_q[1];
    end
    if (push && train_left) begin
      train_index_q[1] <= tr_index;
      train_word_q[1] <= tr_word;
    end
  end

  // bank P[0], word P[8:1]
  logic [1:0]  bank_read;
  logic [1:0]  bank_write;
  logic [7:0]  bank_addr [2];
  logic [63:0] bank_rdata [2];
  logic        read_bank_q;

  assign bank_read[0] = i1_read && !i1_addr[6];
  assign bank_read[1] = i1_read && i1_addr[6];
  assign bank_write[0] = pop && !train_index_q[0][0];
  assign bank_write[1] = pop && train_index_q[0][0];
  assign bank_addr[0] = bank_write[0] ? train_index_q[0][8:1] : i1_addr[14:7];
  assign bank_addr[1] = bank_write[1] ? train_index_q[0][8:1] : i1_addr[14:7];

  cru_sram_256x64 u_bank0 (
    .clk    (clk),
    .enable (bank_read[0] || bank_write[0]),
    .write  (bank_write[0]),
    .addr   (bank_addr[0]),
    .wdata  (train_word_q[0]),
    .rdata  (bank_rdata[0])
  );

  cru_sram_256x64 u_bank1 (
    .clk    (clk),
    .enable (bank_read[1] || bank_write[1]),
    .write  (bank_write[1]),
    .addr   (bank_addr[1]),
    .wdata  (train_word_q[0]),
    .rdata  (bank_rdata[1])
  );

  // lookup word in L1
  always_ff @(posedge clk) begin
    if (i1_read) begin
      read_bank_q <= i1_addr[6];
    end
  end

  assign pr_word = read_bank_q ? bank_rdata[1] : bank_rdata[0];

  assign busy = tr_valid || train_valid_q[0];

endmodule
