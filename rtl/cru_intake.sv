module cru_intake
  import cru_pkg::*;
(
  input  logic                  clk,
  input  logic                  clk_tables,
  input  logic                  rst,
  input  logic                  core_rst_n,

  input  logic                  rq_valid,
  input  logic [32:0]           rq_addr,
  input  logic [15:0]           rq_tag,
  output logic                  rq_ready,

  input  logic                  wn_valid,
  input  logic [1:0]            wn_kind,
  input  logic [5:0]            wn_slot,
  input  logic [32:0]           wn_addr,

  input  logic [6:0]            free_count,
  input  logic                  free_soon,
  // verilator lint_off UNUSEDSIGNAL
  input  logic                  free_valid,
  // verilator lint_on UNUSEDSIGNAL
  input  logic [ENTRY_BITS-1:0] free_entry,
  input  logic                  rp_valid,
  input  logic [ENTRY_BITS-1:0] rp_entry,
  input  logic [32:0]           rp_addr,
  output logic                  rp_ready,

  output logic                  i1_read,
  output logic [32:0]           i1_addr,

  output logic                  lk_valid,
  output logic [ENTRY_BITS-1:0] lk_entry,
  output logic [32:0]           lk_addr,
  output logic [15:0]           lk_tag,
  output logic                  lk_replay,
  output logic                  lk_clean,
  output logic                  lk_held,

  output logic                  nt_valid,
  output logic [1:0]            nt_kind,
  output logic [5:0]            nt_slot,
  output logic [32:0]           nt_addr,

  output logic                  ev_accept,
  output logic                  busy
);

  localparam int RELOCATIONS = 32;
  localparam int WRITES = 48;

  // notice register
  always_ff @(posedge clk) begin
    if (rst) begin
      nt_valid <= 1'b0;
    end else begin
      nt_valid <= wn_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (wn_valid) begin
      nt_kind <= wn_kind;
      nt_slot <= wn_slot;
      nt_addr <= wn_addr;
    end
  end

  // notice decode
  logic                   notice_post;
  logic                   notice_retire;
  logic                   notice_start;
  logic                   notice_land;
  logic [RELOCATIONS-1:0] reloc_slot;
  logic [WRITES-1:0]      write_slot;

  assign notice_post = nt_valid && nt_kind == NOTICE_POST;
  assign notice_retire = nt_valid && nt_kind == NOTICE_RETIRE;
  assign notice_start = nt_valid && nt_kind == NOTICE_START;
  assign notice_land = nt_valid && nt_kind == NOTICE_LAND;

  // slots out of range select nothing
  always_comb begin
    for (int i = 0; i < RELOCATIONS; i++) begin
      reloc_slot[i] = nt_slot == 6'(i);
    end
    for (int j = 0; j < WRITES; j++) begin
      write_slot[j] = nt_slot == 6'(j);
    end
  end

  // relocation and pending-write tables
  logic [RELOCATIONS-1:0] reloc_valid_q;
  logic [26:0]            reloc_page_q [RELOCATIONS];
  logic [WRITES-1:0]      write_valid_q;
  logic [32:0]            write_line_q [WRITES];
  logic [RELOCATIONS-1:0] reloc_open;
  logic [RELOCATIONS-1:0] reloc_close;
  logic [WRITES-1:0]      write_open;
  logic [WRITES-1:0]      write_close;

  assign reloc_open = reloc_slot & {RELOCATIONS{notice_start}};
  assign reloc_close = reloc_slot & {RELOCATIONS{notice_land}};
  assign write_open = write_slot & {WRITES{notice_post}};
  assign write_close = write_slot & {WRITES{notice_retire}};

  always_ff @(posedge clk_tables) begin
    if (rst) begin
      reloc_valid_q <= '0;
      write_valid_q <= '0;
    end else begin
      reloc_valid_q <= (reloc_valid_q & ~reloc_close) | reloc_open;
      write_valid_q <= (write_valid_q & ~write_close) | write_open;
    end
  end

  always_ff @(posedge clk_tables) begin
    for (int i = 0; i < RELOCATIONS; i++) begin
      if (reloc_open[i]) begin
        reloc_page_q[i] <= nt_addr[32:6];
      end
    end
    for (int j = 0; j < WRITES; j++) begin
      if (write_open[j]) begin
        write_line_q[j] <= nt_addr;
      end
    end
  end

  // skid register, one entry because it empties at every edge
  logic        skid_valid_q;
  logic [32:0] skid_addr_q;
  logic [15:0] skid_tag_q;

  // intake register
  logic                  i1_valid_q;
  logic                  i1_replay_q;
  logic [ENTRY_BITS-1:0] i1_entry_q;
  logic [32:0]           i1_addr_q;
  logic [15:0]           i1_tag_q;

  // intake control
  logic       push;
  logic       i1_new;
  logic       to_skid;
  logic [1:0] promised;
  logic       ready_q;

  assign push = rq_valid && rq_ready;
  assign i1_new = i1_valid_q && !i1_replay_q;

  // a request in the skid is already one cycle late, so it goes ahead of a replay
  assign rp_ready = !skid_valid_q;
  assign to_skid = push && (skid_valid_q || rp_valid);

  always_ff @(posedge clk) begin
    if (rst) begin
      skid_valid_q <= 1'b0;
    end else begin
      skid_valid_q <= to_skid;
    end
  end

  always_ff @(posedge clk) begin
    if (to_skid) begin
      skid_addr_q <= rq_addr;
      skid_tag_q <= rq_tag;
    end
  end

  // I1 load: skid, then replay, then the port
  always_ff @(posedge clk) begin
    if (rst) begin
      i1_valid_q <= 1'b0;
    end else begin
      i1_valid_q <= skid_valid_q || rp_valid || push;
    end
  end

  always_ff @(posedge clk) begin
    if (skid_valid_q) begin
      i1_replay_q <= 1'b0;
      i1_addr_q <= skid_addr_q;
      i1_tag_q <= skid_tag_q;
    end else if (rp_valid) begin
      i1_replay_q <= 1'b1;
      i1_entry_q <= rp_entry;
      i1_addr_q <= rp_addr;
    end else if (push) begin
      i1_replay_q <= 1'b0;
      i1_addr_q <= rq_addr;
      i1_tag_q <= rq_tag;
    end
  end

  assign i1_read = i1_valid_q;
  assign i1_addr = i1_addr_q;

  // free_count leaves out the entry in L1 but still counts the one that the request in I1 takes at the next edge
  assign promised = 2'(skid_valid_q) + 2'(i1_new) + 2'(push);

  always_ff @(posedge clk) begin
    if (rst) begin
      ready_q <= 1'b0;
    end else begin
      ready_q <= free_soon ? free_count >= 7'(promised) : free_count > 7'(promised);
    end
  end

  assign rq_ready = ready_q && core_rst_n;

  // ordering match against the tables after N
  logic [RELOCATIONS-1:0] reloc_hit;
  logic [WRITES-1:0]      write_hit;
  logic                   notice_hit;
  logic                   match;

  always_comb begin
    for (int i = 0; i < RELOCATIONS; i++) begin
      reloc_hit[i] = reloc_valid_q[i] && !reloc_close[i] && reloc_page_q[i] == i1_addr_q[32:6];
    end
    for (int j = 0; j < WRITES; j++) begin
      write_hit[j] = write_valid_q[j] && !write_close[j] && write_line_q[j] == i1_addr_q;
    end
  end

  assign notice_hit = (notice_start && nt_addr[32:6] == i1_addr_q[32:6]) || (notice_post && nt_addr == i1_addr_q);
  assign match = |reloc_hit || |write_hit || notice_hit;

  // lookup register L1
  always_ff @(posedge clk) begin
    if (rst) begin
      lk_valid <= 1'b0;
    end else begin
      lk_valid <= i1_valid_q;
    end
  end

  // a new request reaches I1 at most one edge after its acceptance, so every one that is not held is clean
  always_ff @(posedge clk) begin
    if (i1_valid_q) begin
      lk_entry <= i1_replay_q ? i1_entry_q : free_entry;
      lk_addr <= i1_addr_q;
      lk_tag <= i1_tag_q;
      lk_replay <= i1_replay_q;
      lk_clean <= !i1_replay_q && !match;
      lk_held <= match;
    end
  end

  // status
  always_ff @(posedge clk) begin
    if (rst) begin
      ev_accept <= 1'b0;
    end else begin
      ev_accept <= push;
    end
  end

  assign busy = skid_valid_q || i1_valid_q;

endmodule
