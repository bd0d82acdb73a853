module cru_read_table
  import cru_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst,

  // lookup stage L1
  input  logic                   lk_valid,
  input  logic [ENTRY_BITS-1:0]  lk_entry,
  input  logic [32:0]            lk_addr,
  input  logic [15:0]            lk_tag,
  input  logic                   lk_replay,
  input  logic                   lk_held,
  output logic                   lk_data_clear,

  // notice register
  input  logic                   nt_valid,
  input  logic [1:0]             nt_kind,
  input  logic [32:0]            nt_addr,

  // allocation and replays
  output logic [6:0]             free_count,
  output logic                   free_soon,
  output logic                   free_valid,
  output logic [ENTRY_BITS-1:0]  free_entry,
  output logic                   rp_valid,
  output logic [ENTRY_BITS-1:0]  rp_entry,
  output logic [32:0]            rp_addr,
  input  logic                   rp_ready,

  // lookup result and owner search
  input  logic [26:0]            search_page,
  input  logic                   search_same_l3,
  input  logic                   search_same_page,
  output logic                   search_done,
  output logic                   owner_seen,
  input  logic                   result_valid,
  input  logic [ENTRY_BITS-1:0]  result_entry,
  input  logic                   result_marked,
  input  logic                   result_hit,
  input  logic                   result_speculated,
  input  logic                   result_confirm,
  input  logic                   result_zero,
  input  logic [8:0]             result_offset,
  input  logic [31:0]            result_loc_addr,
  input  logic [2:0]             result_loc_lanes,
  input  logic [2:0]             result_loc_code,
  input  logic                   result_loc_two,
  input  logic                   result_loc_split,
  input  logic                   result_early_sent,

  // commands
  output logic [OUTSTANDING-1:0] issue_request,
  input  logic [ENTRY_BITS-1:0]  pick_entry,
  output logic                   pick_meta,
  output logic                   pick_data,
  output logic [26:0]            pick_page,
  output logic [31:0]            pick_loc_addr,
  output logic                   pick_two,
  output logic                   pick_split,
  output logic                   pick_part,
  output logic                   pick_stall,
  input  logic                   sent_valid,
  input  logic                   sent_meta,
  input  logic                   early_sent,
  input  logic                   early_meta,
  input  logic [ENTRY_BITS-1:0]  early_entry,
  output logic                   fast_load,
  output logic                   fast_valid,
  output logic                   fast_ready,
  input  logic                   fast_sent,

  // returned beats
  input  logic                   ret_valid,
  input  logic                   ret_meta,
  input  logic [ENTRY_BITS-1:0]  ret_entry,
  input  logic                   ret_beat,
  input  logic                   ret_poison,
  input  logic                   ret_line_poison,
  output logic                   ret_drop,
  output logic                   ret_marked,
  output logic                   ret_verified,
  output logic [2:0]             ret_lanes,
  output logic [2:0]             ret_code,
  output logic                   ret_two,
  output logic                   ret_split,
  output logic                   ret_half,
  output logic                   ret_slot,
  output logic [26:0]            ret_page,
  output logic                   ret_stale,
  output logic [15:0]            ret_tag,

  // refill presented to the metadata cache
  input  logic                   rf_valid,
  input  logic [191:0]           rf_codes,

  // delivery
  output logic [OUTSTANDING-1:0] deliver_ready,
  input  logic                   read_valid,
  input  logic [ENTRY_BITS-1:0]  read_entry,
  input  logic                   out_room,
  output logic [15:0]            info_tag,
  output logic [2:0]             info_code,
  output logic                   info_poison,
  output logic                   info_zero,

  output logic [6:0]             occupancy,
  output logic                   ev_replay,
  output logic                   busy
);

  typedef enum logic [3:0] {
    FREE,
    LOOKUP,
    HELD,
    WAIT,
    SERVE,
    REPLAY,
    ISSUE,
    DATA,
    COMPLETE,
    DRAIN
  } entry_state_t;

  // entry state
  entry_state_t state_q [OUTSTANDING];
  logic [1:0]   count_q [OUTSTANDING];
  logic [OUTSTANDING-1:0] drop_q;
  logic [OUTSTANDING-1:0] verified_q;
  logic [OUTSTANDING-1:0] unverified_q;
  logic [OUTSTANDING-1:0] done_q;
  logic [OUTSTANDING-1:0] poison_q;
  logic [OUTSTANDING-1:0] part_q;
  logic [OUTSTANDING-1:0] half_q;
  logic [OUTSTANDING-1:0] owner_q;
  logic [OUTSTANDING-1:0] meta_send_q;
  logic [OUTSTANDING-1:0] meta_open_q;
  logic [OUTSTANDING-1:0] stale_q;

  // entry data
  logic [32:0]           addr_q [OUTSTANDING];
  logic [15:0]           tag_q [OUTSTANDING];
  logic [31:0]           loc_addr_q [OUTSTANDING];
  logic [2:0]            lanes_q [OUTSTANDING];
  logic [2:0]            code_q [OUTSTANDING];
  logic [OUTSTANDING-1:0] two_q;
  logic [OUTSTANDING-1:0] split_q;
  logic [OUTSTANDING-1:0] slot_q;
  logic [ENTRY_BITS-1:0] wait_owner_q [OUTSTANDING];

  // split registers, the refill register, the command offer and the marks of this cycle
  logic [1:0]             split_busy_q;
  logic [ENTRY_BITS-1:0]  split_owner_q [2];
  logic [191:0]           refill_codes_q;
  logic                   serve_valid_q;
  logic [ENTRY_BITS-1:0]  serve_entry_q;
  logic [OUTSTANDING-1:0] serve_hot_q;
  logic                   check_valid_q;
  logic [ENTRY_BITS-1:0]  check_entry_q;
  logic                   check_ok_q;
  logic [OUTSTANDING-1:0] mark;
  logic                   fast_meta_q;
  logic [OUTSTANDING-1:0] fast_hot_q;

  // notice kinds
  logic notice_post;
  logic notice_retire;
  logic notice_start;
  logic notice_land;

  assign notice_post = nt_valid & (nt_kind == NOTICE_POST);
  assign notice_retire = nt_valid & (nt_kind == NOTICE_RETIRE);
  assign notice_start = nt_valid & (nt_kind == NOTICE_START);
  assign notice_land = nt_valid & (nt_kind == NOTICE_LAND);

  // every index that selects an entry, decoded once
  logic [OUTSTANDING-1:0] at_lookup;
  logic [OUTSTANDING-1:0] at_result;
  logic [OUTSTANDING-1:0] at_replay;
  logic [OUTSTANDING-1:0] at_pick;
  logic [OUTSTANDING-1:0] at_page;
  logic [OUTSTANDING-1:0] at_return;
  logic [OUTSTANDING-1:0] at_read;
  logic [OUTSTANDING-1:0] at_split0;
  logic [OUTSTANDING-1:0] at_split1;
  logic [OUTSTANDING-1:0] at_serve;
  logic [OUTSTANDING-1:0] at_check;
  logic [OUTSTANDING-1:0] at_early;

  always_comb begin
    for (int e = 0; e < OUTSTANDING; e++) begin
      at_lookup[e] = lk_entry == ENTRY_BITS'(e);
      at_result[e] = result_entry == ENTRY_BITS'(e);
      at_replay[e] = rp_entry == ENTRY_BITS'(e);
      at_pick[e] = pick_entry == ENTRY_BITS'(e);
      at_return[e] = ret_entry == ENTRY_BITS'(e);
      at_page[e] = pick_stall ? ret_entry == ENTRY_BITS'(e) : pick_entry == ENTRY_BITS'(e);
      at_read[e] = read_entry == ENTRY_BITS'(e);
      at_split0[e] = split_owner_q[0] == ENTRY_BITS'(e);
      at_split1[e] = split_owner_q[1] == ENTRY_BITS'(e);
      at_serve[e] = serve_hot_q[e];
      at_check[e] = check_entry_q == ENTRY_BITS'(e);
      at_early[e] = early_entry == ENTRY_BITS'(e);
    end
  end

  // free entries outside L1
  logic                   new_in_l1;
  logic [OUTSTANDING-1:0] free_left;

  assign new_in_l1 = lk_valid & !lk_replay;

  // a held read in L1 is compared with the notice as if it were in the table already
  logic l1_page;
  logic l1_line;
  logic l1_release;

  assign l1_page = lk_addr[32:6] == nt_addr[32:6];
  assign l1_line = l1_page & (lk_addr[5:0] == nt_addr[5:0]);
  assign l1_release = (notice_land & l1_page) | (notice_retire & l1_line);

  // A metadata beat that returns in the cycle of a start of its page is not presented as a
  // refill. The entry states ignore that case and take every fresh beat as a refill, which
  // keeps the 64 notice compares out of the wake. The waiters of that beat are marked by the
  // same start, and only unserved entries of the older refill replay.
  logic                  stale_back;
  logic                  meta_fresh;
  logic                  meta_poisoned;

  assign stale_back = |(stale_q & at_return);
  assign meta_fresh = ret_valid & ret_meta & !stale_back & !ret_poison;
  assign meta_poisoned = ret_valid & ret_meta & !stale_back & ret_poison;

  // stored prediction of a replay after a proceed
  logic [9:0] stored_prediction;
  logic       result_match;

  always_comb begin
    stored_prediction = 10'd0;
    for (int e = 0; e < OUTSTANDING; e++) begin
      stored_prediction = stored_prediction | ({10{at_result[e]}} & {loc_addr_q[e][3:0], lanes_q[e], code_q[e]});
    end
  end

  assign result_match = (result_offset == {2'b00, stored_prediction[9:3]}) & (result_loc_code == stored_prediction[2:0]);

  // The owner search borrows the notice comparators at L3 in a cycle without a notice, and a
  // search that meets a notice finds no owner, so that miss sends its own metadata read. An
  // owner made by the result of a read ahead of the same page is added at each later edge.
  logic [26:0]            compare_page;
  logic [OUTSTANDING-1:0] page_match;
  logic [OUTSTANDING-1:0] search_l3_q;
  logic [OUTSTANDING-1:0] search_q;
  logic [OUTSTANDING-1:0] owner_back;
  logic [OUTSTANDING-1:0] owner_live;
  logic                   owner_found;
  logic [ENTRY_BITS-1:0]  owner_index;
  logic                   new_owner;

  assign compare_page = nt_valid ? nt_addr[32:6] : search_page;
  assign owner_live = search_q & owner_q & ~owner_back;
  assign owner_found = |owner_live;
  assign owner_index = lowest(SLOTS'(owner_live));
  assign new_owner = result_valid & !result_marked & !result_hit & (result_early_sent | !owner_found);
  assign owner_seen = |(search_l3_q & owner_q);

  always_ff @(posedge clk) begin
    search_done <= !nt_valid;
    for (int e = 0; e < OUTSTANDING; e++) begin
      search_l3_q[e] <= (!nt_valid & owner_q[e] & page_match[e]) | (new_owner & search_same_l3 & at_result[e]);
      search_q[e] <= search_l3_q[e] | (new_owner & search_same_page & at_result[e]);
    end
  end

  // split registers
  logic       split_free;
  logic       split_take;
  logic       take_slot;
  logic       split_done;
  logic [1:0] split_release;

  assign split_free = !split_busy_q[0] | !split_busy_q[1];
  assign take_slot = split_busy_q[0];
  assign split_take = sent_valid & !sent_meta & pick_split & !pick_part;
  assign split_done = ret_valid & !ret_meta & !ret_drop & ret_split & ret_half;
  assign split_release[0] = (split_done & !ret_slot) | (|(mark & at_split0));
  assign split_release[1] = (split_done & ret_slot) | (|(mark & at_split1));

  always_ff @(posedge clk) begin
    if (rst) begin
      split_busy_q <= 2'b00;
    end else begin
      for (int slot = 0; slot < 2; slot++) begin
        split_busy_q[slot] <= (split_take & (take_slot == 1'(slot)) & !(|(mark & at_pick))) | (split_busy_q[slot] & !split_release[slot]);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (split_take) begin
      split_owner_q[take_slot] <= pick_entry;
    end
  end

  // refill register and waiter check
  logic [OUTSTANDING-1:0] is_serve;
  logic [5:0]             serve_line;
  logic [2:0]             serve_code;
  logic                   serve_ok;

  always_ff @(posedge clk) begin
    if (rf_valid) begin
      refill_codes_q <= rf_codes;
    end
  end

  always_comb begin
    serve_line = 6'd0;
    serve_code = 3'd0;
    for (int e = 0; e < OUTSTANDING; e++) begin
      serve_line = serve_line | ({6{at_serve[e]}} & addr_q[e][5:0]);
      serve_code = serve_code | ({3{at_serve[e]}} & code_q[e]);
    end
  end

  // verified when every line up to L has the predicted code, so the predicted offset is true
  always_comb begin
    serve_ok = 1'b1;
    for (int i = 0; i < 64; i++) begin
      if ((6'(i) <= serve_line) & (refill_codes_q[3*i +: 3] != serve_code)) begin
        serve_ok = 1'b0;
      end
    end
  end

  // The check result is registered and applied to the entry one cycle after the compare, which
  // keeps the 64-code compare off the state update. An entry in either stage is not chosen again.
  // The chosen entry is also kept one-hot, so that its line and code are read without a decode.
  logic [OUTSTANDING-1:0] serve_next;
  logic [OUTSTANDING-1:0] in_check;

  assign in_check = {OUTSTANDING{check_valid_q}} & at_check;
  assign serve_next = is_serve & ~({OUTSTANDING{serve_valid_q}} & at_serve) & ~in_check;

  always_ff @(posedge clk) begin
    if (rst) begin
      serve_valid_q <= 1'b0;
      serve_entry_q <= '0;
      serve_hot_q <= '0;
      check_valid_q <= 1'b0;
      check_entry_q <= '0;
      check_ok_q <= 1'b0;
    end else begin
      serve_valid_q <= |serve_next;
      serve_entry_q <= lowest(SLOTS'(serve_next));
      serve_hot_q <= OUTSTANDING'(lowest_hot(SLOTS'(serve_next)));
      check_valid_q <= serve_valid_q;
      check_entry_q <= serve_entry_q;
      check_ok_q <= serve_ok;
    end
  end

  // per-entry requests
  logic [OUTSTANDING-1:0] meta_request;
  logic [OUTSTANDING-1:0] data_request;
  logic [OUTSTANDING-1:0] is_free;
  logic [OUTSTANDING-1:0] is_replay;
  logic [OUTSTANDING-1:0] is_busy;
  logic [OUTSTANDING-1:0] meta_mark;
  logic [OUTSTANDING-1:0] no_beats;
  logic [OUTSTANDING-1:0] read_frees;
  logic [OUTSTANDING-1:0] last_beat_frees;

  for (genvar e = 0; e < OUTSTANDING; e++) begin : g_entry
    logic         alloc;
    logic         result;
    logic         taken;
    logic         data_back;
    logic         meta_back;
    logic         complete;
    logic         stored;
    logic         sent_data;
    logic         sent_meta_here;
    logic         delivered;
    logic         same_page;
    logic         same_line;
    logic         live;
    logic         release_held;
    logic         wake;
    logic         wake_poison;
    logic         served;
    logic         replaced;
    logic         speculated_open;
    logic         mismatch;
    logic         discard;
    logic         loc_write;
    logic         early_data;
    entry_state_t state_d;
    logic [1:0]   count_d;
    logic         drop_d;
    logic         verified_d;
    logic         unverified_d;
    logic         done_d;
    logic         poison_d;
    logic         part_d;
    logic         half_d;
    logic         owner_d;
    logic         meta_send_d;
    logic         meta_open_d;
    logic         stale_d;

    // events for this entry
    assign alloc = lk_valid & at_lookup[e];
    assign result = result_valid & at_result[e];
    assign taken = rp_valid & rp_ready & at_replay[e];
    assign data_back = ret_valid & !ret_meta & at_return[e];
    assign meta_back = ret_valid & ret_meta & at_return[e];
    assign complete = data_back & !drop_q[e] & (split_q[e] ? half_q[e] : two_q[e] ? ret_beat : 1'b1);
    assign stored = data_back & !drop_q[e] & split_q[e] & !half_q[e];
    assign sent_data = (sent_valid & !sent_meta & at_pick[e]) | (fast_sent & !fast_meta_q & fast_hot_q[e]);
    assign sent_meta_here = (sent_valid & sent_meta & at_pick[e]) | (fast_sent & fast_meta_q & fast_hot_q[e]) | (early_sent & early_meta & at_early[e]);
    assign delivered = (read_valid & at_read[e]) | (complete & verified_q[e] & out_room & !mark[e]);

    // delivered now with no beat or metadata command left open, so free at the next edge
    assign no_beats[e] = count_q[e] == 2'd0;
    assign read_frees[e] = no_beats[e] & !meta_send_q[e] & !meta_open_q[e];
    assign last_beat_frees[e] = verified_q[e] & !drop_q[e] & (count_q[e] == 2'd1) & !meta_send_q[e] & !meta_open_q[e]
                              & (split_q[e] ? half_q[e] : two_q[e] ? ret_beat : 1'b1);

    // notice compares
    assign page_match[e] = addr_q[e][32:6] == compare_page;
    assign same_page = page_match[e];
    assign same_line = same_page & (addr_q[e][5:0] == nt_addr[5:0]);

    // a mark beats a line that completes in the same cycle, and a line completed by a poisoned
    // refill is still marked while its beats drain
    assign live = (state_q[e] != FREE) & (state_q[e] != DRAIN) & ((state_q[e] != COMPLETE) | (poison_q[e] & (count_q[e] != 2'd0)));
    assign mark[e] = ((notice_start & same_page) | (notice_post & same_line)) & live;
    assign meta_mark[e] = notice_start & same_page & (state_q[e] != FREE);
    assign release_held = ((notice_land & same_page) | (notice_retire & same_line)) & (state_q[e] == HELD);

    assign owner_back[e] = meta_back & !stale_q[e];
    assign wake = (state_q[e] == WAIT) & meta_fresh & (wait_owner_q[e] == ret_entry);
    assign wake_poison = (state_q[e] == WAIT) & meta_poisoned & (wait_owner_q[e] == ret_entry);
    // an entry compared in this cycle has already read the older refill
    assign served = in_check[e] & (state_q[e] == SERVE);
    assign replaced = (state_q[e] == SERVE) & meta_fresh & !served & !(serve_valid_q & at_serve[e]);

    // the speculative command stays open after a confirm or a proceed
    assign speculated_open = result_speculated & !result_marked & (result_confirm | !result_hit);
    assign mismatch = result & !result_marked & result_hit & unverified_q[e] & !result_match;
    assign early_data = result & result_hit & result_early_sent;
    assign discard = mark[e] | mismatch | (wake_poison & !mark[e]) | (early_data & result_marked);
    assign loc_write = result & (result_hit | result_speculated);

    always_comb begin
      state_d = state_q[e];
      count_d = count_q[e];
      verified_d = verified_q[e];
      unverified_d = unverified_q[e];
      done_d = done_q[e];
      poison_d = poison_q[e];
      part_d = part_q[e];
      half_d = half_q[e];
      owner_d = owner_q[e];
      meta_send_d = meta_send_q[e];
      meta_open_d = meta_open_q[e];
      stale_d = stale_q[e];

      // beats in DRAM
      if (data_back) begin
        count_d = count_q[e] - 2'd1;
      end
      if (sent_data) begin
        count_d = count_d + ((two_q[e] & !split_q[e]) ? 2'd2 : 2'd1);
        part_d = split_q[e] & !part_q[e];
      end
      // a verified command sent from V1 is counted with the result
      if ((result & speculated_open) | early_data) begin
        count_d = result_loc_two ? 2'd2 : 2'd1;
      end

      // a line completed before it is verified waits in the hold buffer
      if (complete) begin
        poison_d = ret_line_poison;
        done_d = !verified_q[e];
      end
      if (stored) begin
        half_d = 1'b1;
      end

      // marks, mismatches and poisoned refills drop the data of the entry
      if (discard) begin
        verified_d = 1'b0;
        unverified_d = 1'b0;
        done_d = 1'b0;
        poison_d = 1'b0;
        part_d = 1'b0;
        half_d = 1'b0;
      end

      // new read
      if (alloc & !lk_replay) begin
        verified_d = 1'b0;
        unverified_d = 1'b0;
        done_d = 1'b0;
        poison_d = 1'b0;
        part_d = 1'b0;
        half_d = 1'b0;
      end

      case (state_q[e])
        FREE: begin
          if (alloc & !lk_held) begin
            state_d = LOOKUP;
          end else if (alloc & l1_release) begin
            state_d = REPLAY;
          end else if (alloc) begin
            state_d = HELD;
          end
        end
        LOOKUP: begin
          if (alloc & !lk_held) begin
            state_d = LOOKUP;
          end else if (alloc & l1_release) begin
            state_d = REPLAY;
          end else if (alloc) begin
            state_d = HELD;
          end else if (result) begin
            part_d = 1'b0;
            half_d = 1'b0;
            if (result_marked) begin
              state_d = REPLAY;
            end else if (result_hit) begin
              verified_d = 1'b1;
              if (result_zero) begin
                state_d = COMPLETE;
              end else if (unverified_q[e] & result_match) begin
                unverified_d = 1'b0;
                state_d = DATA;
                if (done_q[e] | complete) begin
                  state_d = COMPLETE;
                end
              end else if (result_confirm | result_early_sent) begin
                state_d = DATA;
              end else begin
                state_d = ISSUE;
              end
            end else begin
              state_d = WAIT;
              if (speculated_open) begin
                unverified_d = 1'b1;
              end
            end
          end
        end
        HELD: begin
          if (release_held) begin
            state_d = REPLAY;
          end
        end
        WAIT: begin
          if (mark[e]) begin
            state_d = REPLAY;
          end else if (wake & unverified_q[e]) begin
            state_d = SERVE;
          end else if (wake) begin
            state_d = REPLAY;
          end else if (wake_poison) begin
            state_d = COMPLETE;
            poison_d = 1'b1;
          end
        end
        SERVE: begin
          if (mark[e] | replaced | (served & !check_ok_q)) begin
            state_d = REPLAY;
          end else if (served) begin
            verified_d = 1'b1;
            unverified_d = 1'b0;
            state_d = DATA;
            if (done_q[e] | complete) begin
              state_d = COMPLETE;
            end
          end
        end
        REPLAY: begin
          if (taken) begin
            state_d = LOOKUP;
          end
        end
        ISSUE: begin
          if (mark[e]) begin
            state_d = REPLAY;
          end else if (sent_data & (!split_q[e] | part_q[e])) begin
            state_d = DATA;
          end
        end
        DATA: begin
          if (mark[e]) begin
            state_d = REPLAY;
          end else if (complete & delivered) begin
            state_d = DRAIN;
          end else if (complete) begin
            state_d = COMPLETE;
          end
        end
        COMPLETE: begin
          if (mark[e]) begin
            state_d = REPLAY;
          end else if (delivered) begin
            state_d = DRAIN;
          end
        end
        default: begin
        end
      endcase

      // metadata command of an owner
      if (sent_meta_here) begin
        meta_send_d = 1'b0;
        meta_open_d = 1'b1;
      end
      // the returning refill serves the owner itself, so a command queued behind it is dropped
      if (meta_back) begin
        meta_open_d = 1'b0;
        if (stale_q[e]) begin
          stale_d = 1'b0;
        end else begin
          owner_d = 1'b0;
          meta_send_d = 1'b0;
        end
      end
      if (result & new_owner) begin
        owner_d = 1'b1;
        meta_send_d = !result_early_sent;
      end
      if (meta_mark[e]) begin
        owner_d = 1'b0;
        meta_send_d = 1'b0;
        stale_d = meta_open_d;
      end

      // freed once delivered with every ID closed
      if ((state_d == DRAIN) & (count_d == 2'd0) & !meta_send_d & !meta_open_d) begin
        state_d = FREE;
      end
    end

    assign drop_d = (drop_q[e] | discard) & (count_d != 2'd0);

    always_ff @(posedge clk) begin
      if (rst) begin
        state_q[e] <= FREE;
        count_q[e] <= 2'd0;
        drop_q[e] <= 1'b0;
        verified_q[e] <= 1'b0;
        unverified_q[e] <= 1'b0;
        done_q[e] <= 1'b0;
        poison_q[e] <= 1'b0;
        part_q[e] <= 1'b0;
        half_q[e] <= 1'b0;
        owner_q[e] <= 1'b0;
        meta_send_q[e] <= 1'b0;
        meta_open_q[e] <= 1'b0;
        stale_q[e] <= 1'b0;
      end else begin
        state_q[e] <= state_d;
        count_q[e] <= count_d;
        drop_q[e] <= drop_d;
        verified_q[e] <= verified_d;
        unverified_q[e] <= unverified_d;
        done_q[e] <= done_d;
        poison_q[e] <= poison_d;
        part_q[e] <= part_d;
        half_q[e] <= half_d;
        owner_q[e] <= owner_d;
        meta_send_q[e] <= meta_send_d;
        meta_open_q[e] <= meta_open_d;
        stale_q[e] <= stale_d;
      end
    end

    always_ff @(posedge clk) begin
      if (alloc & !lk_replay) begin
        addr_q[e] <= lk_addr;
        tag_q[e] <= lk_tag;
      end
      if (loc_write) begin
        loc_addr_q[e] <= result_loc_addr;
        lanes_q[e] <= result_loc_lanes;
        code_q[e] <= result_loc_code;
        two_q[e] <= result_loc_two;
        split_q[e] <= result_loc_split;
      end else if (wake_poison) begin
        code_q[e] <= 3'd0;
      end
      if (result & !result_hit) begin
        wait_owner_q[e] <= (owner_found & !result_early_sent) ? owner_index : ENTRY_BITS'(e);
      end
      if (split_take & at_pick[e]) begin
        slot_q[e] <= take_slot;
      end
    end

    // requests
    assign meta_request[e] = meta_send_q[e] & !meta_open_q[e];
    assign data_request[e] = (state_q[e] == ISSUE) & (part_q[e] | ((count_q[e] == 2'd0) & (!split_q[e] | split_free)));
    assign issue_request[e] = meta_request[e] | data_request[e];
    assign deliver_ready[e] = (state_q[e] == COMPLETE) & (count_q[e] == 2'd0);
    assign is_free[e] = state_q[e] == FREE;
    assign is_replay[e] = (state_q[e] == REPLAY) & !drop_q[e];
    assign is_serve[e] = state_q[e] == SERVE;
    assign is_busy[e] = state_q[e] != FREE;
  end

  // The newest lookup result that needs a command offers it to the issue unit from a register
  // of its own, ahead of the rotating choice. A split line is left to the rotating choice. The
  // offer stands while the entry still asks for that command, and a newer one replaces it.
  logic fast_still;

  assign fast_load = result_valid & !result_marked & !result_early_sent & (result_hit ? (!result_zero & !result_confirm & !result_loc_split) : !owner_found);
  assign fast_still = |(fast_hot_q & (fast_meta_q ? meta_request : data_request));
  assign fast_ready = fast_valid & fast_still;

  always_ff @(posedge clk) begin
    if (rst) begin
      fast_valid <= 1'b0;
    end else begin
      fast_valid <= fast_load | (fast_ready & !fast_sent);
    end
  end

  always_ff @(posedge clk) begin
    if (fast_load) begin
      fast_meta_q <= !result_hit;
      fast_hot_q <= at_result;
    end
  end

  // a metadata return borrows the command page read for its refill
  assign pick_stall = ret_valid & ret_meta;

  // read ports
  always_comb begin
    rp_addr = 33'd0;
    pick_page = 27'd0;
    pick_loc_addr = 32'd0;
    ret_lanes = 3'd0;
    ret_code = 3'd0;
    info_tag = 16'd0;
    info_code = 3'd0;
    ret_tag = 16'd0;
    for (int e = 0; e < OUTSTANDING; e++) begin
      rp_addr = rp_addr | ({33{at_replay[e]}} & addr_q[e]);
      pick_page = pick_page | ({27{at_page[e]}} & addr_q[e][32:6]);
      pick_loc_addr = pick_loc_addr | ({32{at_pick[e]}} & loc_addr_q[e]);
      ret_lanes = ret_lanes | ({3{at_return[e]}} & lanes_q[e]);
      ret_code = ret_code | ({3{at_return[e]}} & code_q[e]);
      info_tag = info_tag | ({16{at_read[e]}} & tag_q[e]);
      info_code = info_code | ({3{at_read[e]}} & code_q[e]);
      ret_tag = ret_tag | ({16{at_return[e]}} & tag_q[e]);
    end
  end

  assign pick_meta = |(meta_request & at_pick);
  assign pick_data = |(data_request & at_pick);
  assign pick_two = |(two_q & at_pick);
  assign pick_split = |(split_q & at_pick);
  assign pick_part = |(part_q & at_pick);

  assign ret_drop = |(drop_q & at_return);
  assign ret_marked = |(mark & at_return);
  assign ret_verified = |(verified_q & at_return);
  assign ret_two = |(two_q & at_return);
  assign ret_split = |(split_q & at_return);
  assign ret_half = |(half_q & at_return);
  assign ret_slot = |(slot_q & at_return);
  assign ret_page = pick_page;
  // the returning owner is never free, so its page from the borrowed read stands for its mark
  assign ret_stale = stale_back | (notice_start & (ret_page == nt_addr[32:6]));

  assign info_poison = |(poison_q & at_read);
  // A zero line is only ever delivered from a hold read, so its flag is looked up by the read
  // entry alone, which keeps the return entry out of the 512-bit output select.
  logic [OUTSTANDING-1:0] zero_code;

  always_comb begin
    for (int e = 0; e < OUTSTANDING; e++) begin
      zero_code[e] = code_q[e] == 3'd0;
    end
  end

  assign info_zero = |(zero_code & at_read);

  // an entry in L1 with no beat open and no unverified data may send a verified command from V1
  assign lk_data_clear = |(at_lookup & no_beats & ~unverified_q);

  // free entry offer outside L1
  assign free_valid = |free_left;
  assign free_entry = lowest(SLOTS'(free_left));

  // replay offer by rotating priority
  logic [OUTSTANDING-1:0] replay_left;
  logic [SLOTS-1:0]       replay_candidates;
  logic [ENTRY_BITS-1:0]  replay_pointer;

  assign replay_left = is_replay & ~({OUTSTANDING{rp_valid}} & at_replay);
  assign replay_candidates = SLOTS'(replay_left);

  always_ff @(posedge clk) begin
    if (rst) begin
      rp_valid <= 1'b0;
      rp_entry <= '0;
      replay_pointer <= '0;
    end else begin
      rp_valid <= |replay_candidates;
      rp_entry <= rotate_pick(replay_candidates, replay_pointer);
      if (rp_valid & rp_ready) begin
        replay_pointer <= rp_entry + 1'b1;
      end
    end
  end

  assign ev_replay = rp_valid & rp_ready;

  // entries in use and free, where the free count is registered and the new read now in L1 is
  // subtracted afterwards
  logic [6:0]             in_use;
  logic [6:0]             free_left_count;
  logic [6:0]             free_q;
  logic                   read_freed_q;
  logic                   return_freed_q;
  logic                   read_freeing;
  logic                   return_freeing;

  assign free_left = is_free & ~({OUTSTANDING{new_in_l1}} & at_lookup);

  always_comb begin
    in_use = 7'd0;
    free_left_count = 7'd0;
    for (int e = 0; e < OUTSTANDING; e++) begin
      in_use = in_use + 7'(is_busy[e]);
      free_left_count = free_left_count + 7'(free_left[e]);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      occupancy <= 7'd0;
      free_q <= 7'd0;
      read_freed_q <= 1'b0;
      return_freed_q <= 1'b0;
    end else begin
      occupancy <= in_use;
      free_q <= free_left_count;
      read_freed_q <= read_freeing;
      return_freed_q <= return_freeing;
    end
  end

  // An entry freed by its delivery is announced on free_soon in the delivery cycle, since a
  // request accepted at the next edge takes its entry two edges later, and counted through its
  // own flop from the edge that frees it. A line that meets a start or a post is left out, which
  // keeps the notice compare off rq_ready.
  assign read_freeing = read_valid & |(at_read & read_frees);
  assign return_freeing = ret_valid & !ret_meta & out_room & !notice_start & !notice_post & |(at_return & last_beat_frees);
  assign free_count = free_q + 7'(read_freed_q) + 7'(return_freed_q) - 7'(new_in_l1);
  assign free_soon = read_freeing | return_freeing;

  assign busy = nt_valid | (|is_replay) | (|is_serve) | serve_valid_q | check_valid_q | (|issue_request) | (|deliver_ready);

endmodule
