module cru_metadata
  import cru_pkg::*;
(
  input  logic         clk,
  input  logic         rst,

  input  logic         i1_read,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [32:0]  i1_addr,
  // verilator lint_on UNUSEDSIGNAL

  input  logic         nt_valid,
  input  logic [1:0]   nt_kind,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [32:0]  nt_addr,
  // verilator lint_on UNUSEDSIGNAL

  output logic         md_hit,
  output logic [191:0] md_codes,
  output logic [31:0]  md_ptr,

  input  logic         rf_valid,
  input  logic [26:0]  rf_page,
  input  logic [191:0] rf_codes,
  input  logic [31:0]  rf_ptr,

  output logic         busy
);

  localparam int WAYS = 4;
  localparam int SETS = 64;

  // refill register
  logic         refill_valid_q;
  logic [26:0]  refill_page_q;
  logic [191:0] refill_codes_q;
  logic [31:0]  refill_ptr_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      refill_valid_q <= 1'b0;
    end else begin
      refill_valid_q <= rf_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (rf_valid) begin
      refill_page_q <= rf_page;
      refill_codes_q <= rf_codes;
      refill_ptr_q <= rf_ptr;
    end
  end

  // victim way of the refill set
  logic [1:0]      victim_q [SETS];
  logic [1:0]      victim;
  logic [WAYS-1:0] fill_way;
  logic [255:0]    fill_word;

  assign victim = victim_q[refill_page_q[5:0]];

  always_comb begin
    for (int w = 0; w < WAYS; w++) begin
      fill_way[w] = refill_valid_q && victim == 2'(w);
    end
  end

  assign fill_word = {11'd0, refill_page_q[26:6], refill_ptr_q, refill_codes_q};

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int s = 0; s < SETS; s++) begin
        victim_q[s] <= 2'd0;
      end
    end else if (refill_valid_q) begin
      victim_q[refill_page_q[5:0]] <= victim + 2'd1;
    end
  end

  // valid bits
  logic            land;
  logic [SETS-1:0] land_sets;
  logic [SETS-1:0] mark_sets;
  logic [SETS-1:0] way_valid_q [WAYS];

  assign land = nt_valid && nt_kind == NOTICE_LAND;
  assign land_sets = land ? SETS'(1) << nt_addr[11:6] : '0;

  // A refill's valid bit is set one edge after its write, and the lookup in between takes it from the mark.
  // This keeps the victim select, which steers the way addresses, off the 256 valid bits.
  logic       mark_valid_q;
  logic [1:0] mark_way_q;
  logic [5:0] mark_set_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      mark_valid_q <= 1'b0;
    end else begin
      mark_valid_q <= refill_valid_q && !land_sets[refill_page_q[5:0]];
    end
  end

  always_ff @(posedge clk) begin
    if (refill_valid_q) begin
      mark_way_q <= victim;
      mark_set_q <= refill_page_q[5:0];
    end
  end

  assign mark_sets = mark_valid_q ? SETS'(1) << mark_set_q : '0;

  // a land wins over a mark of its set
  always_ff @(posedge clk) begin
    for (int w = 0; w < WAYS; w++) begin
      if (rst) begin
        way_valid_q[w] <= '0;
      end else if (mark_way_q == 2'(w)) begin
        way_valid_q[w] <= (way_valid_q[w] | mark_sets) & ~land_sets;
      end else begin
        way_valid_q[w] <= way_valid_q[w] & ~land_sets;
      end
    end
  end

  // ways, each with its own address so that a refill takes only the victim way
  logic [5:0]   way_addr [WAYS];
  logic [255:0] way_rdata [WAYS];

  always_comb begin
    for (int w = 0; w < WAYS; w++) begin
      way_addr[w] = fill_way[w] ? refill_page_q[5:0] : i1_addr[11:6];
    end
  end

  cru_sram_64x256 u_way0 (
    .clk    (clk),
    .enable (i1_read || fill_way[0]),
    .write  (fill_way[0]),
    .addr   (way_addr[0]),
    .wdata  (fill_word),
    .rdata  (way_rdata[0])
  );

  cru_sram_64x256 u_way1 (
    .clk    (clk),
    .enable (i1_read || fill_way[1]),
    .write  (fill_way[1]),
    .addr   (way_addr[1]),
    .wdata  (fill_word),
    .rdata  (way_rdata[1])
  );

  cru_sram_64x256 u_way2 (
    .clk    (clk),
    .enable (i1_read || fill_way[2]),
    .write  (fill_way[2]),
    .addr   (way_addr[2]),
    .wdata  (fill_word),
    .rdata  (way_rdata[2])
  );

  cru_sram_64x256 u_way3 (
    .clk    (clk),
    .enable (i1_read || fill_way[3]),
    .write  (fill_way[3]),
    .addr   (way_addr[3]),
    .wdata  (fill_word),
    .rdata  (way_rdata[3])
  );

  // lookup page and valid bits for L1, with a land at this edge applied
  logic [WAYS-1:0] set_valid;
  logic [20:0]     lookup_tag_q;
  logic [WAYS-1:0] lookup_valid_q;

  always_comb begin
    for (int w = 0; w < WAYS; w++) begin
      set_valid[w] = way_valid_q[w][i1_addr[11:6]] || (mark_way_q == 2'(w) && mark_sets[i1_addr[11:6]]);
    end
  end

  always_ff @(posedge clk) begin
    if (i1_read) begin
      lookup_tag_q <= i1_addr[32:12];
      for (int w = 0; w < WAYS; w++) begin
        // a way being written reads the refill set, not the lookup's, so it counts as a miss
        lookup_valid_q[w] <= set_valid[w] && !land_sets[i1_addr[11:6]] && !fill_way[w];
      end
    end
  end

  // tag compare and lowest matching way
  logic [WAYS-1:0] way_hit;
  logic [WAYS-1:0] way_select;

  always_comb begin
    for (int w = 0; w < WAYS; w++) begin
      way_hit[w] = lookup_valid_q[w] && way_rdata[w][244:224] == lookup_tag_q;
    end
  end

  assign way_select[0] = way_hit[0];
  assign way_select[1] = way_hit[1] && !way_hit[0];
  assign way_select[2] = way_hit[2] && !way_hit[1] && !way_hit[0];
  assign way_select[3] = way_hit[3] && !way_hit[2] && !way_hit[1] && !way_hit[0];

  always_comb begin
    md_codes = '0;
    md_ptr = '0;
    for (int w = 0; w < WAYS; w++) begin
      md_codes = md_codes | ({192{way_select[w]}} & way_rdata[w][191:0]);
      md_ptr = md_ptr | ({32{way_select[w]}} & way_rdata[w][223:192]);
    end
  end

  assign md_hit = |way_hit;

  assign busy = refill_valid_q;

endmodule
