module cru_locator
  import cru_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst,

  // lookup stage L1
  input  logic                  lk_valid,
  input  logic [ENTRY_BITS-1:0] lk_entry,
  input  logic [32:0]           lk_addr,
  input  logic                  lk_clean,
  input  logic                  lk_held,
  input  logic                  lk_data_clear,
  input  logic [63:0]           pr_word,
  input  logic                  md_hit,
  input  logic [191:0]          md_codes,
  input  logic [31:0]           md_ptr,

  // notice register
  input  logic                  nt_valid,
  input  logic [1:0]            nt_kind,
  input  logic [32:0]           nt_addr,

  input  logic                  ctl_spec_enable,
  input  logic                  ctl_train_enable,

  // speculative command at L3
  output logic                  spec_request,
  output logic [ENTRY_BITS-1:0] spec_entry,
  output logic [31:0]           spec_addr,
  output logic                  spec_beats,
  input  logic                  spec_grant,

  // owner search from L3, and a command of the read at V1
  output logic [26:0]           search_page,
  output logic                  search_same_l3,
  output logic                  search_same_page,
  input  logic                  search_done,
  input  logic                  owner_seen,
  output logic                  early_request,
  output logic [ENTRY_BITS-1:0] early_entry,
  output logic                  early_meta,
  output logic [25:0]           early_pair,
  output logic [31:0]           early_addr,
  output logic                  early_two,
  input  logic                  early_sent,

  // lookup result at V2
  output logic                  result_valid,
  output logic [ENTRY_BITS-1:0] result_entry,
  output logic                  result_marked,
  output logic                  result_hit,
  output logic                  result_speculated,
  output logic                  result_confirm,
  output logic                  result_zero,
  output logic [8:0]            result_offset,
  output logic [31:0]           result_loc_addr,
  output logic [2:0]            result_loc_lanes,
  output logic [2:0]            result_loc_code,
  output logic                  result_loc_two,
  output logic                  result_loc_split,
  output logic [25:0]           result_pair,
  output logic                  result_early_sent,

  // verdict at V2
  output logic                  vrd_valid,
  output logic [1:0]            vrd_kind,

  // predictor training
  output logic                  tr_valid,
  output logic [8:0]            tr_index,
  output logic [63:0]           tr_word,

  output logic                  busy
);

  // start of the page or post of the line
  function automatic logic marks(
    input logic [32:0] addr,
    input logic        start,
    input logic        post,
    input logic [32:0] notice
  );
    logic same_page;
    same_page = addr[32:6] == notice[32:6];
    marks = (start & same_page) | (post & same_page & (addr[5:0] == notice[5:0]));
  endfunction

  logic notice_start;
  logic notice_post;

  assign notice_start = nt_valid & (nt_kind == NOTICE_START);
  assign notice_post = nt_valid & (nt_kind == NOTICE_POST);

  // L2 register
  logic                  l2_valid;
  logic [ENTRY_BITS-1:0] l2_entry;
  logic [32:0]           l2_addr;
  logic                  l2_clean;
  logic                  l2_data_clear;
  logic                  l2_marked;
  logic [63:0]           l2_word;
  logic                  l2_hit;
  logic [191:0]          l2_codes;
  logic [31:0]           l2_ptr;

  always_ff @(posedge clk) begin
    if (rst) begin
      l2_valid <= 1'b0;
    end else begin
      l2_valid <= lk_valid & !lk_held;
    end
  end

  always_ff @(posedge clk) begin
    if (lk_valid) begin
      l2_entry <= lk_entry;
      l2_addr <= lk_addr;
      l2_clean <= lk_clean;
      l2_data_clear <= lk_data_clear;
      l2_marked <= marks(lk_addr, notice_start, notice_post, nt_addr);
      l2_word <= pr_word;
      l2_hit <= md_hit;
      l2_codes <= md_codes;
      l2_ptr <= md_ptr;
    end
  end

  // prediction
  logic [15:0] l2_slot;
  logic        l2_tag_match;
  logic [2:0]  l2_pred_code;
  logic [1:0]  l2_pred_conf;
  logic [3:0]  l2_pred_units;
  logic [8:0]  l2_pred_offset;
  logic [9:0]  l2_pred_end;
  logic        l2_pred_two;
  logic        l2_candidate;

  assign l2_slot = l2_word[16 * l2_addr[16:15] +: 16];
  assign l2_tag_match = l2_slot[15:5] == l2_addr[27:17];
  assign l2_pred_code = l2_slot[4:2];
  assign l2_pred_conf = l2_slot[1:0];
  assign l2_pred_units = code_units(l2_pred_code);
  assign l2_pred_offset = 9'(l2_addr[5:0]) * 9'(l2_pred_units);
  assign l2_pred_end = 10'(l2_pred_offset) + 10'(l2_pred_units);
  assign l2_pred_two = (4'(l2_pred_offset[2:0]) + l2_pred_units) > 4'd8;

  assign l2_candidate = l2_clean & ctl_spec_enable & l2_tag_match & l2_pred_conf[1] & (l2_pred_code != 3'd0) & (l2_pred_end <= 10'd128);

  // prefix sum over lines 0 to L-1 in groups of eight
  logic [3:0] l2_units [64];
  logic [7:0][6:0] l2_group;
  logic [2:0] l2_code;

  always_comb begin
    for (int i = 0; i < 64; i++) begin
      l2_units[i] = (6'(i) < l2_addr[5:0]) ? code_units(l2_codes[3*i +: 3]) : 4'd0;
    end
  end

  always_comb begin
    for (int g = 0; g < 8; g++) begin
      l2_group[g] = ((7'(l2_units[8*g]) + 7'(l2_units[8*g+1])) + (7'(l2_units[8*g+2]) + 7'(l2_units[8*g+3])))
                  + ((7'(l2_units[8*g+4]) + 7'(l2_units[8*g+5])) + (7'(l2_units[8*g+6]) + 7'(l2_units[8*g+7])));
    end
  end

  always_comb begin
    l2_code = 3'd0;
    for (int i = 0; i < 64; i++) begin
      l2_code = l2_code | ({3{l2_addr[5:0] == 6'(i)}} & l2_codes[3*i +: 3]);
    end
  end

  // L3 register
  logic                  l3_valid;
  logic [ENTRY_BITS-1:0] l3_entry;
  logic [32:0]           l3_addr;
  logic                  l3_clean;
  logic                  l3_data_clear;
  logic                  l3_marked;
  logic                  l3_hit;
  logic [31:0]           l3_ptr;
  logic [7:0][6:0]       l3_group;
  logic [2:0]            l3_code;
  logic [8:0]            l3_pred_offset;
  logic [2:0]            l3_pred_code;
  logic [1:0]            l3_pred_conf;
  logic                  l3_pred_two;
  logic                  l3_tag_match;
  logic                  l3_candidate;
  logic [63:0]           l3_word;

  always_ff @(posedge clk) begin
    if (rst) begin
      l3_valid <= 1'b0;
    end else begin
      l3_valid <= l2_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (l2_valid) begin
      l3_entry <= l2_entry;
      l3_addr <= l2_addr;
      l3_clean <= l2_clean;
      l3_data_clear <= l2_data_clear;
      l3_marked <= l2_marked | marks(l2_addr, notice_start, notice_post, nt_addr);
      l3_hit <= l2_hit;
      l3_ptr <= l2_ptr;
      l3_group <= l2_group;
      l3_code <= l2_code;
      l3_pred_offset <= l2_pred_offset;
      l3_pred_code <= l2_pred_code;
      l3_pred_conf <= l2_pred_conf;
      l3_pred_two <= l2_pred_two;
      l3_tag_match <= l2_tag_match;
      l3_candidate <= l2_candidate;
      l3_word <= l2_word;
    end
  end

  // prefix sum, second half
  logic [8:0] l3_offset;

  assign l3_offset = ((9'(l3_group[0]) + 9'(l3_group[1])) + (9'(l3_group[2]) + 9'(l3_group[3])))
                   + ((9'(l3_group[4]) + 9'(l3_group[5])) + (9'(l3_group[6]) + 9'(l3_group[7])));

  // speculative command, taken with a credit at E4
  assign spec_request = l3_valid & l3_candidate;
  assign spec_entry = l3_entry;
  assign spec_addr = {1'b0, l3_addr[32:6], l3_pred_offset[6:3]};
  assign spec_beats = l3_pred_two;

  // V1 register
  logic                  v1_valid;
  logic [ENTRY_BITS-1:0] v1_entry;
  logic [32:0]           v1_addr;
  logic                  v1_clean;
  logic                  v1_data_clear;
  logic                  v1_marked;
  logic                  v1_hit;
  logic [31:0]           v1_ptr;
  logic [8:0]            v1_offset;
  logic [2:0]            v1_code;
  logic [8:0]            v1_pred_offset;
  logic [2:0]            v1_pred_code;
  logic [1:0]            v1_pred_conf;
  logic                  v1_pred_two;
  logic                  v1_tag_match;
  logic                  v1_speculated;
  logic [63:0]           v1_word;

  always_ff @(posedge clk) begin
    if (rst) begin
      v1_valid <= 1'b0;
    end else begin
      v1_valid <= l3_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (l3_valid) begin
      v1_entry <= l3_entry;
      v1_addr <= l3_addr;
      v1_clean <= l3_clean;
      v1_data_clear <= l3_data_clear;
      v1_marked <= l3_marked | marks(l3_addr, notice_start, notice_post, nt_addr);
      v1_hit <= l3_hit;
      v1_ptr <= l3_ptr;
      v1_offset <= l3_offset;
      v1_code <= l3_code;
      v1_pred_offset <= l3_pred_offset;
      v1_pred_code <= l3_pred_code;
      v1_pred_conf <= l3_pred_conf;
      v1_pred_two <= l3_pred_two;
      v1_tag_match <= l3_tag_match;
      v1_speculated <= spec_grant;
      v1_word <= l3_word;
    end
  end

  // true location
  logic [3:0]  v1_units;
  logic        v1_two;
  logic [5:0]  v1_beat;
  logic        v1_split;
  logic [31:0] v1_overflow_addr;
  logic [31:0] v1_true_addr;
  logic        v1_equal;

  assign v1_units = code_units(v1_code);
  assign v1_two = (4'(v1_offset[2:0]) + v1_units) > 4'd8;
  assign v1_beat = v1_offset[8:3];
  assign v1_split = (v1_beat == 6'd15) & v1_two;
  assign v1_overflow_addr = v1_ptr + 32'(v1_beat - 6'd16);

  always_comb begin
    if (v1_split) begin
      v1_true_addr = v1_ptr;
    end else if (v1_beat[5:4] == 2'd0) begin
      v1_true_addr = {1'b0, v1_addr[32:6], v1_beat[3:0]};
    end else begin
      v1_true_addr = v1_overflow_addr;
    end
  end

  assign v1_equal = (v1_offset == v1_pred_offset) & (v1_code == v1_pred_code);

  // training
  logic        v1_right;
  logic [15:0] v1_new_slot;
  logic [63:0] v1_new_word;

  assign v1_right = v1_tag_match & v1_equal;

  always_comb begin
    if (v1_right) begin
      v1_new_slot = {v1_addr[27:17], v1_pred_code, (v1_pred_conf == 2'd3) ? 2'd3 : v1_pred_conf + 2'd1};
    end else if (v1_tag_match & (v1_pred_conf != 2'd0)) begin
      v1_new_slot = {v1_addr[27:17], v1_pred_code, v1_pred_conf - 2'd1};
    end else begin
      v1_new_slot = {v1_addr[27:17], v1_code, 2'd1};
    end
  end

  // written slot by slot, because Yosys turns a variable part-select write into a negative
  // offset that Verilator reads as zero on the netlist the mutation check simulates
  always_comb begin
    for (int slot = 0; slot < 4; slot++) begin
      v1_new_word[16*slot +: 16] = (v1_addr[16:15] == 2'(slot)) ? v1_new_slot : v1_word[16*slot +: 16];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      tr_valid <= 1'b0;
    end else begin
      tr_valid <= v1_valid & v1_hit & ctl_train_enable & !(v1_right & (v1_pred_conf == 2'd3));
    end
  end

  always_ff @(posedge clk) begin
    if (v1_valid) begin
      tr_index <= v1_addr[14:6];
      tr_word <= v1_new_word;
    end
  end

  // V2 register, with the true location on a hit or else the prediction
  logic                  v2_valid;
  logic [ENTRY_BITS-1:0] v2_entry;
  logic [32:0]           v2_addr;
  logic                  v2_marked;
  logic                  v2_hit;
  logic                  v2_speculated;
  logic                  v2_early_sent;
  logic                  v2_equal;
  logic                  v2_zero;
  logic [8:0]            v2_offset;
  logic [31:0]           v2_loc_addr;
  logic [2:0]            v2_loc_lanes;
  logic [2:0]            v2_loc_code;
  logic                  v2_loc_two;
  logic                  v2_loc_split;

  always_ff @(posedge clk) begin
    if (rst) begin
      v2_valid <= 1'b0;
    end else begin
      v2_valid <= v1_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (v1_valid) begin
      v2_entry <= v1_entry;
      v2_addr <= v1_addr;
      v2_marked <= v1_marked | marks(v1_addr, notice_start, notice_post, nt_addr);
      v2_hit <= v1_hit;
      v2_speculated <= v1_speculated;
      v2_early_sent <= early_sent;
      v2_equal <= v1_equal;
      v2_zero <= v1_code == 3'd0;
      v2_offset <= v1_offset;
      v2_loc_addr <= v1_hit ? v1_true_addr : {1'b0, v1_addr[32:6], v1_pred_offset[6:3]};
      v2_loc_lanes <= v1_hit ? v1_offset[2:0] : v1_pred_offset[2:0];
      v2_loc_code <= v1_hit ? v1_code : v1_pred_code;
      v2_loc_two <= v1_hit ? v1_two : v1_pred_two;
      v2_loc_split <= v1_hit & v1_split;
    end
  end

  assign search_page = l3_addr[32:6];
  assign search_same_l3 = l3_addr[32:6] == v2_addr[32:6];
  assign search_same_page = v1_addr[32:6] == v2_addr[32:6];

  // A hit that was not speculated offers its verified command at V1 when its entry has no beat
  // open and no unverified data, and a mark from V1 on makes the entry drop the beats. A new
  // read that missed offers its metadata command at V1 when the search at L3 found no owner
  // and the read at V2 is no miss of the same page, which could become the owner at this edge.
  // A start from V1 on discards the refill. Both come from registered flags.
  logic v1_data;
  logic v1_meta;

  assign v1_data = v1_hit & v1_data_clear & !v1_speculated & (v1_code != 3'd0) & !v1_split;
  assign v1_meta = !v1_hit & v1_clean & search_done & !owner_seen & !(search_same_page & v2_valid & !v2_hit);
  assign early_request = v1_valid & !v1_marked & (v1_data | v1_meta);
  assign early_entry = v1_entry;
  assign early_meta = !v1_hit;
  assign early_pair = v1_addr[32:7];
  assign early_addr = v1_true_addr;
  assign early_two = v1_two;

  // verdict, counting a mark applied in this cycle
  assign result_valid = v2_valid;
  assign result_entry = v2_entry;
  assign result_marked = v2_marked | marks(v2_addr, notice_start, notice_post, nt_addr);
  assign result_hit = v2_hit;
  assign result_speculated = v2_speculated;
  assign result_confirm = v2_speculated & v2_hit & v2_equal & !result_marked;
  assign result_zero = v2_zero;
  assign result_offset = v2_offset;
  assign result_loc_addr = v2_loc_addr;
  assign result_loc_lanes = v2_loc_lanes;
  assign result_loc_code = v2_loc_code;
  assign result_loc_two = v2_loc_two;
  assign result_loc_split = v2_loc_split;
  assign result_pair = v2_addr[32:7];
  assign result_early_sent = v2_early_sent;

  assign vrd_valid = v2_valid & v2_speculated;

  always_comb begin
    if (result_marked) begin
      vrd_kind = VERDICT_CANCEL;
    end else if (!v2_hit) begin
      vrd_kind = VERDICT_PROCEED;
    end else if (v2_equal) begin
      vrd_kind = VERDICT_CONFIRM;
    end else begin
      vrd_kind = VERDICT_CANCEL;
    end
  end

  assign busy = lk_valid | l2_valid | l3_valid | v1_valid | v2_valid;

endmodule
