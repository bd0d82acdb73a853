module cru
  import cru_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         reg_clk,
  input  logic         reg_rst_n,

  // transaction layer requests
  input  logic         rq_valid,
  input  logic [32:0]  rq_addr,
  input  logic [15:0]  rq_tag,
  output logic         rq_ready,

  // decompressor
  output logic         dc_valid,
  output logic [511:0] dc_data,
  output logic [15:0]  dc_tag,
  output logic [2:0]   dc_size,
  output logic         dc_poison,
  input  logic         dc_ready,

  // scheduler commands and verdicts
  output logic         sc_cmd_valid,
  output logic [31:0]  sc_cmd_addr,
  output logic         sc_cmd_beats,
  output logic [7:0]   sc_cmd_id,
  output logic [1:0]   sc_cmd_kind,
  input  logic         sc_credit,
  output logic         sc_vrd_valid,
  output logic [7:0]   sc_vrd_id,
  output logic [1:0]   sc_vrd_kind,

  // read return
  input  logic         rr_valid,
  input  logic [7:0]   rr_id,
  input  logic         rr_beat,
  input  logic [511:0] rr_data,
  input  logic         rr_poison,

  // write and compaction notices
  input  logic         wn_valid,
  input  logic [1:0]   wn_kind,
  input  logic [5:0]   wn_slot,
  input  logic [32:0]  wn_addr,

  // register port
  input  logic         rg_req,
  input  logic         rg_write,
  input  logic [9:2]   rg_addr,
  input  logic [31:0]  rg_wdata,
  output logic         rg_ack,
  output logic [31:0]  rg_rdata,

  // scan
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out,
  input  logic         scan_en,
  input  logic         scan_mode
);

  // chains are stitched after placement
  assign scan_out = '0;

  // resets
  logic core_rst_n;
  logic rst;
  logic reg_rst_sync_n;

  cru_reset_sync #(.STAGES(6)) u_core_reset (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .scan_mode (scan_mode),
    .rst_n_out (core_rst_n)
  );

  assign rst = !core_rst_n;

  // output valids fall with rst_n, ahead of the first edge of the reset
  logic line_valid;
  logic cmd_valid;
  logic vrd_out_valid;

  assign dc_valid = line_valid & core_rst_n;
  assign sc_cmd_valid = cmd_valid & core_rst_n;
  assign sc_vrd_valid = vrd_out_valid & core_rst_n;

  cru_reset_sync #(.STAGES(2)) u_reg_reset (
    .clk       (reg_clk),
    .rst_n_in  (reg_rst_n),
    .scan_mode (scan_mode),
    .rst_n_out (reg_rst_sync_n)
  );

  // unit status for the root gate enables
  logic intake_busy;
  logic pred_busy;
  logic meta_busy;
  logic pipe_busy;
  logic table_busy;
  logic ret_busy;

  // root gate enables, each a flop on the free-running branch
  logic en_tables_q;
  logic en_pred_q;
  logic en_meta_q;
  logic en_table_q;
  logic en_ret_q;

  // A returning metadata beat opens the metadata branch for its refill without waiting for
  // the stale check, which depends on the notice compare.
  logic ret_meta_beat;

  always_ff @(posedge clk) begin
    en_tables_q <= wn_valid | rst;
    en_pred_q <= rq_valid | intake_busy | table_busy | pipe_busy | pred_busy | rst;
    en_meta_q <= rq_valid | wn_valid | rr_valid | ret_meta_beat | intake_busy | table_busy | meta_busy | pipe_busy | rst;
    en_table_q <= rq_valid | wn_valid | rr_valid | sc_credit | intake_busy | table_busy | pipe_busy | ret_busy | rst;
    en_ret_q <= rr_valid | ret_busy | table_busy | rst;
  end

  // root clock gates
  logic clk_tables;
  logic clk_pred;
  logic clk_meta;
  logic clk_table;
  logic clk_ret;

  cru_clock_gate u_gate_tables (.clk(clk), .enable(en_tables_q), .test_enable(scan_en), .gated_clk(clk_tables));
  cru_clock_gate u_gate_pred (.clk(clk), .enable(en_pred_q), .test_enable(scan_en), .gated_clk(clk_pred));
  cru_clock_gate u_gate_meta (.clk(clk), .enable(en_meta_q), .test_enable(scan_en), .gated_clk(clk_meta));
  cru_clock_gate u_gate_table (.clk(clk), .enable(en_table_q), .test_enable(scan_en), .gated_clk(clk_table));
  cru_clock_gate u_gate_ret (.clk(clk), .enable(en_ret_q), .test_enable(scan_en), .gated_clk(clk_ret));

  // intake register to the macros
  logic        i1_read;
  logic [32:0] i1_addr;

  // lookup stage L1
  logic                  lk_valid;
  logic [ENTRY_BITS-1:0] lk_entry;
  logic [32:0]           lk_addr;
  logic [15:0]           lk_tag;
  logic                  lk_replay;
  logic                  lk_clean;
  logic                  lk_held;
  logic                  lk_data_clear;

  // registered notice
  logic        nt_valid;
  logic [1:0]  nt_kind;
  logic [5:0]  nt_slot;
  logic [32:0] nt_addr;

  // entry allocation and replays
  logic [6:0]            free_count;
  logic                  free_soon;
  logic                  free_valid;
  logic [ENTRY_BITS-1:0] free_entry;
  logic                  rp_valid;
  logic [ENTRY_BITS-1:0] rp_entry;
  logic [32:0]           rp_addr;
  logic                  rp_ready;

  // predictor read and training
  logic [63:0] pr_word;
  logic        tr_valid;
  logic [8:0]  tr_index;
  logic [63:0] tr_word;

  // metadata lookup and refill
  logic         md_hit;
  logic [191:0] md_codes;
  logic [31:0]  md_ptr;
  logic         rf_valid;
  logic [26:0]  rf_page;
  logic [191:0] rf_codes;
  logic [31:0]  rf_ptr;

  // control and status
  logic        ctl_spec_enable;
  logic        ctl_train_enable;
  logic [31:0] meta_base;
  logic [6:0]  occupancy;
  logic        ev_accept;
  logic        ev_speculate;
  logic        ev_confirm;
  logic        ev_cancel;
  logic        ev_proceed;
  logic        ev_replay;
  logic        ev_refill;
  logic        ev_poison;

  cru_intake u_intake (
    .clk         (clk),
    .clk_tables  (clk_tables),
    .rst         (rst),
    .core_rst_n  (core_rst_n),
    .rq_valid    (rq_valid),
    .rq_addr     (rq_addr),
    .rq_tag      (rq_tag),
    .rq_ready    (rq_ready),
    .wn_valid    (wn_valid),
    .wn_kind     (wn_kind),
    .wn_slot     (wn_slot),
    .wn_addr     (wn_addr),
    .free_count  (free_count),
    .free_soon   (free_soon),
    .free_valid  (free_valid),
    .free_entry  (free_entry),
    .rp_valid    (rp_valid),
    .rp_entry    (rp_entry),
    .rp_addr     (rp_addr),
    .rp_ready    (rp_ready),
    .i1_read     (i1_read),
    .i1_addr     (i1_addr),
    .lk_valid    (lk_valid),
    .lk_entry    (lk_entry),
    .lk_addr     (lk_addr),
    .lk_tag      (lk_tag),
    .lk_replay   (lk_replay),
    .lk_clean    (lk_clean),
    .lk_held     (lk_held),
    .nt_valid    (nt_valid),
    .nt_kind     (nt_kind),
    .nt_slot     (nt_slot),
    .nt_addr     (nt_addr),
    .ev_accept   (ev_accept),
    .busy        (intake_busy)
  );

  cru_predictor u_predictor (
    .clk      (clk_pred),
    .rst      (rst),
    .i1_read  (i1_read),
    .i1_addr  (i1_addr),
    .pr_word  (pr_word),
    .tr_valid (tr_valid),
    .tr_index (tr_index),
    .tr_word  (tr_word),
    .busy     (pred_busy)
  );

  cru_metadata u_metadata (
    .clk      (clk_meta),
    .rst      (rst),
    .i1_read  (i1_read),
    .i1_addr  (i1_addr),
    .nt_valid (nt_valid),
    .nt_kind  (nt_kind),
    .nt_addr  (nt_addr),
    .md_hit   (md_hit),
    .md_codes (md_codes),
    .md_ptr   (md_ptr),
    .rf_valid (rf_valid),
    .rf_page  (rf_page),
    .rf_codes (rf_codes),
    .rf_ptr   (rf_ptr),
    .busy     (meta_busy)
  );

  cru_regs u_regs (
    .clk              (clk),
    .rst              (rst),
    .reg_clk          (reg_clk),
    .reg_rst_n        (reg_rst_sync_n),
    .core_rst_n       (core_rst_n),
    .scan_mode        (scan_mode),
    .rg_req           (rg_req),
    .rg_write         (rg_write),
    .rg_addr          (rg_addr),
    .rg_wdata         (rg_wdata),
    .rg_ack           (rg_ack),
    .rg_rdata         (rg_rdata),
    .ctl_spec_enable  (ctl_spec_enable),
    .ctl_train_enable (ctl_train_enable),
    .meta_base        (meta_base),
    .occupancy        (occupancy),
    .ev_accept        (ev_accept),
    .ev_speculate     (ev_speculate),
    .ev_confirm       (ev_confirm),
    .ev_cancel        (ev_cancel),
    .ev_proceed       (ev_proceed),
    .ev_replay        (ev_replay),
    .ev_refill        (ev_refill),
    .ev_poison        (ev_poison)
  );

  // speculative command and verdict
  logic                  spec_request;
  logic [ENTRY_BITS-1:0] spec_entry;
  logic [31:0]           spec_addr;
  logic                  spec_beats;
  logic                  spec_grant;
  logic                  vrd_valid;
  logic [1:0]            vrd_kind;

  // lookup result
  logic [26:0]           search_page;
  logic                  search_same_page;
  logic                  result_valid;
  logic [ENTRY_BITS-1:0] result_entry;
  logic                  result_marked;
  logic                  result_hit;
  logic                  result_speculated;
  logic                  result_confirm;
  logic                  result_zero;
  logic [8:0]            result_offset;
  logic [31:0]           result_loc_addr;
  logic [2:0]            result_loc_lanes;
  logic [2:0]            result_loc_code;
  logic                  result_loc_two;
  logic                  result_loc_split;
  logic [25:0]           result_pair;
  logic                  result_early_sent;
  logic                  early_request;
  logic [ENTRY_BITS-1:0] early_entry;
  logic                  early_meta;
  logic [25:0]           early_pair;
  logic                  search_same_l3;
  logic                  search_done;
  logic                  owner_seen;
  logic [31:0]           early_addr;
  logic                  early_two;
  logic                  early_sent;

  // commands from the read table
  logic [OUTSTANDING-1:0] issue_request;
  logic [ENTRY_BITS-1:0]  pick_entry;
  logic                   pick_meta;
  logic                   pick_data;
  logic [26:0]            pick_page;
  logic [31:0]            pick_loc_addr;
  logic                   pick_two;
  logic                   pick_split;
  logic                   pick_part;
  logic                   pick_stall;
  logic                   sent_valid;
  logic                   sent_meta;
  logic                   fast_load;
  logic                   fast_valid;
  logic                   fast_ready;
  logic                   fast_sent;

  // returned beats
  logic                  ret_valid;
  logic                  ret_meta;
  logic [ENTRY_BITS-1:0] ret_entry;
  logic                  ret_beat;
  logic                  ret_poison;
  logic                  ret_line_poison;
  logic                  ret_drop;
  logic                  ret_marked;
  logic                  ret_verified;
  logic [2:0]            ret_lanes;
  logic [2:0]            ret_code;
  logic                  ret_two;
  logic                  ret_split;
  logic                  ret_half;
  logic                  ret_slot;
  logic [26:0]           ret_page;
  logic                  ret_stale;
  logic [15:0]           ret_tag;

  assign ret_meta_beat = ret_valid & ret_meta;

  // delivery
  logic [OUTSTANDING-1:0] deliver_ready;
  logic                   read_valid;
  logic [ENTRY_BITS-1:0]  read_entry;
  logic                   out_room;
  logic [15:0]            info_tag;
  logic [2:0]             info_code;
  logic                   info_poison;
  logic                   info_zero;

  logic entries_busy;
  logic issue_busy;

  assign table_busy = entries_busy | issue_busy;

  // locator and verify
  cru_locator u_locator (
    .clk               (clk_meta),
    .rst               (rst),
    .lk_valid          (lk_valid),
    .lk_entry          (lk_entry),
    .lk_addr           (lk_addr),
    .lk_clean          (lk_clean),
    .lk_held           (lk_held),
    .lk_data_clear     (lk_data_clear),
    .pr_word           (pr_word),
    .md_hit            (md_hit),
    .md_codes          (md_codes),
    .md_ptr            (md_ptr),
    .nt_valid          (nt_valid),
    .nt_kind           (nt_kind),
    .nt_addr           (nt_addr),
    .ctl_spec_enable   (ctl_spec_enable),
    .ctl_train_enable  (ctl_train_enable),
    .spec_request      (spec_request),
    .spec_entry        (spec_entry),
    .spec_addr         (spec_addr),
    .spec_beats        (spec_beats),
    .spec_grant        (spec_grant),
    .search_page       (search_page),
    .search_same_l3    (search_same_l3),
    .search_same_page  (search_same_page),
    .search_done       (search_done),
    .owner_seen        (owner_seen),
    .early_request     (early_request),
    .early_entry       (early_entry),
    .early_meta        (early_meta),
    .early_pair        (early_pair),
    .early_addr        (early_addr),
    .early_two         (early_two),
    .early_sent        (early_sent),
    .result_valid      (result_valid),
    .result_entry      (result_entry),
    .result_marked     (result_marked),
    .result_hit        (result_hit),
    .result_speculated (result_speculated),
    .result_confirm    (result_confirm),
    .result_zero       (result_zero),
    .result_offset     (result_offset),
    .result_loc_addr   (result_loc_addr),
    .result_loc_lanes  (result_loc_lanes),
    .result_loc_code   (result_loc_code),
    .result_loc_two    (result_loc_two),
    .result_loc_split  (result_loc_split),
    .result_pair       (result_pair),
    .result_early_sent (result_early_sent),
    .vrd_valid         (vrd_valid),
    .vrd_kind          (vrd_kind),
    .tr_valid          (tr_valid),
    .tr_index          (tr_index),
    .tr_word           (tr_word),
    .busy              (pipe_busy)
  );

  // read table
  cru_read_table u_read_table (
    .clk               (clk_table),
    .rst               (rst),
    .lk_valid          (lk_valid),
    .lk_entry          (lk_entry),
    .lk_addr           (lk_addr),
    .lk_tag            (lk_tag),
    .lk_replay         (lk_replay),
    .lk_held           (lk_held),
    .lk_data_clear     (lk_data_clear),
    .nt_valid          (nt_valid),
    .nt_kind           (nt_kind),
    .nt_addr           (nt_addr),
    .free_count        (free_count),
    .free_soon         (free_soon),
    .free_valid        (free_valid),
    .free_entry        (free_entry),
    .rp_valid          (rp_valid),
    .rp_entry          (rp_entry),
    .rp_addr           (rp_addr),
    .rp_ready          (rp_ready),
    .search_page       (search_page),
    .search_same_l3    (search_same_l3),
    .search_same_page  (search_same_page),
    .search_done       (search_done),
    .owner_seen        (owner_seen),
    .result_valid      (result_valid),
    .result_entry      (result_entry),
    .result_marked     (result_marked),
    .result_hit        (result_hit),
    .result_speculated (result_speculated),
    .result_confirm    (result_confirm),
    .result_zero       (result_zero),
    .result_offset     (result_offset),
    .result_loc_addr   (result_loc_addr),
    .result_loc_lanes  (result_loc_lanes),
    .result_loc_code   (result_loc_code),
    .result_loc_two    (result_loc_two),
    .result_loc_split  (result_loc_split),
    .result_early_sent (result_early_sent),
    .issue_request     (issue_request),
    .pick_entry        (pick_entry),
    .pick_meta         (pick_meta),
    .pick_data         (pick_data),
    .pick_page         (pick_page),
    .pick_loc_addr     (pick_loc_addr),
    .pick_two          (pick_two),
    .pick_split        (pick_split),
    .pick_part         (pick_part),
    .pick_stall        (pick_stall),
    .sent_valid        (sent_valid),
    .sent_meta         (sent_meta),
    .early_sent        (early_sent),
    .early_meta        (early_meta),
    .early_entry       (early_entry),
    .fast_load         (fast_load),
    .fast_valid        (fast_valid),
    .fast_ready        (fast_ready),
    .fast_sent         (fast_sent),
    .ret_valid         (ret_valid),
    .ret_meta          (ret_meta),
    .ret_entry         (ret_entry),
    .ret_beat          (ret_beat),
    .ret_poison        (ret_poison),
    .ret_line_poison   (ret_line_poison),
    .ret_drop          (ret_drop),
    .ret_marked        (ret_marked),
    .ret_verified      (ret_verified),
    .ret_lanes         (ret_lanes),
    .ret_code          (ret_code),
    .ret_two           (ret_two),
    .ret_split         (ret_split),
    .ret_half          (ret_half),
    .ret_slot          (ret_slot),
    .ret_page          (ret_page),
    .ret_stale         (ret_stale),
    .ret_tag           (ret_tag),
    .rf_valid          (rf_valid),
    .rf_codes          (rf_codes),
    .deliver_ready     (deliver_ready),
    .read_valid        (read_valid),
    .read_entry        (read_entry),
    .out_room          (out_room),
    .info_tag          (info_tag),
    .info_code         (info_code),
    .info_poison       (info_poison),
    .info_zero         (info_zero),
    .occupancy         (occupancy),
    .ev_replay         (ev_replay),
    .busy              (entries_busy)
  );

  // command and verdict channels
  cru_issue u_issue (
    .clk           (clk),
    .clk_table     (clk_table),
    .rst           (rst),
    .sc_credit     (sc_credit),
    .sc_cmd_valid  (cmd_valid),
    .sc_cmd_addr   (sc_cmd_addr),
    .sc_cmd_beats  (sc_cmd_beats),
    .sc_cmd_id     (sc_cmd_id),
    .sc_cmd_kind   (sc_cmd_kind),
    .sc_vrd_valid  (vrd_out_valid),
    .sc_vrd_id     (sc_vrd_id),
    .sc_vrd_kind   (sc_vrd_kind),
    .meta_base     (meta_base),
    .spec_request  (spec_request),
    .spec_entry    (spec_entry),
    .spec_addr     (spec_addr),
    .spec_beats    (spec_beats),
    .spec_grant    (spec_grant),
    .early_request (early_request),
    .early_entry   (early_entry),
    .early_meta    (early_meta),
    .early_pair    (early_pair),
    .early_addr    (early_addr),
    .early_two     (early_two),
    .early_sent    (early_sent),
    .vrd_valid     (vrd_valid),
    .vrd_entry     (result_entry),
    .vrd_kind      (vrd_kind),
    .result_hit    (result_hit),
    .result_pair   (result_pair),
    .result_addr   (result_loc_addr),
    .result_two    (result_loc_two),
    .fast_load     (fast_load),
    .fast_valid    (fast_valid),
    .fast_ready    (fast_ready),
    .fast_sent     (fast_sent),
    .issue_request (issue_request),
    .pick_entry    (pick_entry),
    .pick_meta     (pick_meta),
    .pick_data     (pick_data),
    .pick_page     (pick_page),
    .pick_loc_addr (pick_loc_addr),
    .pick_two      (pick_two),
    .pick_split    (pick_split),
    .pick_part     (pick_part),
    .pick_stall    (pick_stall),
    .sent_valid    (sent_valid),
    .sent_meta     (sent_meta),
    .ev_speculate  (ev_speculate),
    .ev_confirm    (ev_confirm),
    .ev_cancel     (ev_cancel),
    .ev_proceed    (ev_proceed),
    .ev_refill     (ev_refill),
    .busy          (issue_busy)
  );

  // return path and decompressor output
  cru_return u_return (
    .clk             (clk),
    .clk_ret         (clk_ret),
    .rst             (rst),
    .rr_valid        (rr_valid),
    .rr_id           (rr_id),
    .rr_beat         (rr_beat),
    .rr_data         (rr_data),
    .rr_poison       (rr_poison),
    .dc_valid        (line_valid),
    .dc_data         (dc_data),
    .dc_tag          (dc_tag),
    .dc_size         (dc_size),
    .dc_poison       (dc_poison),
    .dc_ready        (dc_ready),
    .ret_valid       (ret_valid),
    .ret_meta        (ret_meta),
    .ret_entry       (ret_entry),
    .ret_beat        (ret_beat),
    .ret_poison      (ret_poison),
    .ret_line_poison (ret_line_poison),
    .ret_drop        (ret_drop),
    .ret_marked      (ret_marked),
    .ret_verified    (ret_verified),
    .ret_lanes       (ret_lanes),
    .ret_code        (ret_code),
    .ret_two         (ret_two),
    .ret_split       (ret_split),
    .ret_half        (ret_half),
    .ret_slot        (ret_slot),
    .ret_page        (ret_page),
    .ret_stale       (ret_stale),
    .ret_tag         (ret_tag),
    .rf_valid        (rf_valid),
    .rf_page         (rf_page),
    .rf_codes        (rf_codes),
    .rf_ptr          (rf_ptr),
    .deliver_ready   (deliver_ready),
    .read_valid      (read_valid),
    .read_entry      (read_entry),
    .out_room        (out_room),
    .info_tag        (info_tag),
    .info_code       (info_code),
    .info_poison     (info_poison),
    .info_zero       (info_zero),
    .ev_poison       (ev_poison),
    .busy            (ret_busy)
  );

endmodule
