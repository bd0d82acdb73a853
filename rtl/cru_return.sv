module cru_return
  import cru_pkg::*;
(
  input  logic                   clk,
  input  logic                   clk_ret,
  input  logic                   rst,

  // read return
  input  logic                   rr_valid,
  input  logic [7:0]             rr_id,
  input  logic                   rr_beat,
  input  logic [511:0]           rr_data,
  input  logic                   rr_poison,

  // decompressor
  output logic                   dc_valid,
  output logic [511:0]           dc_data,
  output logic [15:0]            dc_tag,
  output logic [2:0]             dc_size,
  output logic                   dc_poison,
  input  logic                   dc_ready,

  // returned beat and its read-table entry
  output logic                   ret_valid,
  output logic                   ret_meta,
  output logic [ENTRY_BITS-1:0]  ret_entry,
  output logic                   ret_beat,
  output logic                   ret_poison,
  output logic                   ret_line_poison,
  input  logic                   ret_drop,
  input  logic                   ret_marked,
  input  logic                   ret_verified,
  input  logic [2:0]             ret_lanes,
  input  logic [2:0]             ret_code,
  input  logic                   ret_two,
  input  logic                   ret_split,
  input  logic                   ret_half,
  input  logic                   ret_slot,
  input  logic [26:0]            ret_page,
  input  logic                   ret_stale,
  input  logic [15:0]            ret_tag,

  // metadata refill
  output logic                   rf_valid,
  output logic [26:0]            rf_page,
  output logic [191:0]           rf_codes,
  output logic [31:0]            rf_ptr,

  // delivery
  input  logic [OUTSTANDING-1:0] deliver_ready,
  output logic                   read_valid,
  output logic [ENTRY_BITS-1:0]  read_entry,
  output logic                   out_room,
  input  logic [15:0]            info_tag,
  input  logic [2:0]             info_code,
  input  logic                   info_poison,
  input  logic                   info_zero,

  output logic                   ev_poison,
  output logic                   busy
);

  // input register on the free-running clock
  logic         rr_valid_q;
  logic [7:0]   rr_id_q;
  logic         rr_beat_q;
  logic         rr_poison_q;
  logic [511:0] rr_data_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      rr_valid_q <= 1'b0;
    end else begin
      rr_valid_q <= rr_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (rr_valid) begin
      rr_id_q <= rr_id;
      rr_beat_q <= rr_beat;
      rr_poison_q <= rr_poison;
      rr_data_q <= rr_data;
    end
  end

  assign ret_valid = rr_valid_q;
  assign ret_meta = rr_id_q[7];
  assign ret_entry = rr_id_q[ENTRY_BITS-1:0];
  assign ret_beat = rr_beat_q;
  assign ret_poison = rr_poison_q;

  // page half of a metadata beat
  logic [223:0] meta_half;

  assign meta_half = ret_page[0] ? rr_data_q[479:256] : rr_data_q[223:0];
  assign rf_valid = rr_valid_q & rr_id_q[7] & !ret_stale & !rr_poison_q;
  assign rf_page = ret_page;
  assign rf_codes = meta_half[191:0];
  assign rf_ptr = meta_half[223:192];

  // The beat is checked against its entry in R1, the cycle after it is registered, and is aligned
  // and merged in R2 one cycle later, which keeps the 64-entry field lookup off the 512-bit
  // datapath. The entry itself is updated in R1, so only the data arrives a cycle later.
  logic         keep;
  logic         ret_complete;
  logic         single;
  logic         part0_now;
  logic         stored_poison;
  logic         straight;
  logic         hold_write;
  logic         staging_poison_q;
  logic [1:0]   split_poison_q;

  assign keep = rr_valid_q & !rr_id_q[7] & !ret_drop;
  assign single = !ret_split & !ret_two;
  assign part0_now = ret_split & !rr_id_q[6];
  assign stored_poison = ret_split ? split_poison_q[ret_slot] : staging_poison_q;
  assign ret_complete = keep & (ret_split ? ret_half : ret_two ? rr_beat_q : 1'b1);
  assign ret_line_poison = rr_poison_q | (!single & stored_poison);

  // poison of a first beat or part, kept in R1 for the line poison of the next one
  always_ff @(posedge clk_ret) begin
    if (keep & !ret_split & ret_two & !rr_beat_q) begin
      staging_poison_q <= rr_poison_q;
    end
    if (keep & ret_split & !ret_half) begin
      split_poison_q[ret_slot] <= rr_poison_q;
    end
  end

  // R2 register
  logic                  r2_straight_q;
  logic                  r2_hold_q;
  logic                  r2_stage_q;
  logic                  r2_park_q;
  logic [511:0]          r2_data_q;
  logic [2:0]            r2_lanes_q;
  logic [3:0]            r2_units_q;
  logic                  r2_single_q;
  logic                  r2_part0_q;
  logic                  r2_split_q;
  logic                  r2_slot_q;
  logic [ENTRY_BITS-1:0] r2_entry_q;
  logic                  r2_poison_q;
  logic [15:0]           r2_tag_q;
  logic [2:0]            r2_size_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      r2_straight_q <= 1'b0;
      r2_hold_q <= 1'b0;
      r2_stage_q <= 1'b0;
      r2_park_q <= 1'b0;
    end else begin
      r2_straight_q <= straight;
      r2_hold_q <= hold_write;
      r2_stage_q <= keep & !ret_split & ret_two & !rr_beat_q;
      r2_park_q <= keep & ret_split & !ret_half;
    end
  end

  always_ff @(posedge clk_ret) begin
    if (keep) begin
      r2_data_q <= rr_data_q;
      r2_lanes_q <= ret_lanes;
      r2_units_q <= code_units(ret_code);
      r2_single_q <= single;
      r2_part0_q <= part0_now;
      r2_split_q <= ret_split;
      r2_slot_q <= ret_slot;
      r2_entry_q <= rr_id_q[ENTRY_BITS-1:0];
      r2_poison_q <= ret_line_poison;
      r2_tag_q <= ret_tag;
      r2_size_q <= ret_code;
    end
  end

  // offsets are multiples of 8 bytes, so the aligner rotates whole 64-bit lanes
  logic [7:0]   rotate_by;
  logic [511:0] rotated;
  logic [511:0] stored;
  logic [511:0] low_part;
  logic [511:0] high_part;
  logic [511:0] line;
  logic [511:0] staging_q;
  logic [511:0] split_q [2];

  // the two parts of a split line arrive in either order
  assign stored = r2_split_q ? split_q[r2_slot_q] : staging_q;
  assign low_part = r2_part0_q ? rotated : stored;
  assign high_part = r2_part0_q ? stored : rotated;

  assign rotate_by = 8'd1 << r2_lanes_q;

  always_comb begin
    rotated = 512'd0;
    for (int lane = 0; lane < 8; lane++) begin
      for (int step = 0; step < 8; step++) begin
        rotated[64*lane +: 64] = rotated[64*lane +: 64] | ({64{rotate_by[step]}} & r2_data_q[64 * ((lane + step) % 8) +: 64]);
      end
    end
  end

  // merge and size mask
  always_comb begin
    for (int lane = 0; lane < 8; lane++) begin
      if (4'(lane) >= r2_units_q) begin
        line[64*lane +: 64] = 64'd0;
      end else if (r2_single_q) begin
        line[64*lane +: 64] = rotated[64*lane +: 64];
      end else if (lane + int'(r2_lanes_q) < 8) begin
        line[64*lane +: 64] = low_part[64*lane +: 64];
      end else begin
        line[64*lane +: 64] = high_part[64*lane +: 64];
      end
    end
  end

  // first beat of a two-beat command, and the first part of a split line to return
  always_ff @(posedge clk_ret) begin
    if (r2_stage_q) begin
      staging_q <= rotated;
    end
    if (r2_park_q) begin
      split_q[r2_slot_q] <= rotated;
    end
  end

  // output stage occupancy and the delivery choice
  logic                  out0_valid;
  logic                  out1_valid;
  logic                  out2_valid;
  logic                  leave;
  logic                  arrive;
  logic                  hold_read;
  logic                  pick_valid;
  logic [ENTRY_BITS-1:0] pick_entry;
  logic [ENTRY_BITS-1:0] pointer;
  logic [1:0]            out_count;
  logic [2:0]            room_need;

  assign leave = out0_valid & dc_ready;
  assign out_count = 2'(out0_valid) + 2'(out1_valid) + 2'(out2_valid);
  assign arrive = r2_straight_q | read_valid;

  // A line sent straight in R1 lands one cycle later, so it needs a free output entry after
  // this cycle's arrival even if nothing leaves. Its tag has its own lookup, so a hold read
  // arriving in the same cycle does not send it to the hold buffer. The read comes last in the
  // room check, because read_valid also selects the 512-bit arrival.
  assign out_room = read_valid ? (out_count <= 2'd1) : ((3'(out_count) + 3'(r2_straight_q)) <= 3'd2);
  assign straight = ret_complete & ret_verified & out_room & !ret_marked;
  assign hold_write = ret_complete & !straight;

  // A hold read lands one cycle later as well, so it yields to a verified line completed in
  // R1 that may go straight. It also yields to the hold write of the line in R2. Its room
  // check leaves out this cycle's departure, which keeps dc_ready off the macro enables and
  // still reads one line a cycle while the decompressor takes one.
  assign room_need = 3'(out_count) + 3'(arrive);
  assign hold_read = pick_valid & !(ret_complete & ret_verified & out_room) & !r2_hold_q & (room_need <= 3'd2);

  // hold buffer, one 512-bit slot per entry
  logic                  hold_enable;
  logic [ENTRY_BITS-1:0] hold_addr;
  logic [511:0]          hold_rdata;

  assign hold_enable = r2_hold_q | hold_read;
  assign hold_addr = r2_hold_q ? r2_entry_q : pick_entry;

  cru_sram_64x256 u_hold0 (
    .clk    (clk_ret),
    .enable (hold_enable),
    .write  (r2_hold_q),
    .addr   (hold_addr),
    .wdata  (line[255:0]),
    .rdata  (hold_rdata[255:0])
  );

  cru_sram_64x256 u_hold1 (
    .clk    (clk_ret),
    .enable (hold_enable),
    .write  (r2_hold_q),
    .addr   (hold_addr),
    .wdata  (line[511:256]),
    .rdata  (hold_rdata[511:256])
  );

  // delivery choice, skipping the entry read in the last cycle
  logic [SLOTS-1:0] candidates;

  always_comb begin
    candidates = SLOTS'(deliver_ready);
    if (pick_valid) begin
      candidates[pick_entry] = 1'b0;
    end
    if (read_valid) begin
      candidates[read_entry] = 1'b0;
    end
  end

  always_ff @(posedge clk_ret) begin
    if (rst) begin
      pick_valid <= 1'b0;
      pick_entry <= '0;
      pointer <= '0;
      read_valid <= 1'b0;
      read_entry <= '0;
    end else begin
      if (!pick_valid | hold_read) begin
        pick_valid <= |candidates;
        pick_entry <= rotate_pick(candidates, pointer);
      end
      if (hold_read) begin
        pointer <= pick_entry + 1'b1;
      end
      read_valid <= hold_read;
      read_entry <= pick_entry;
    end
  end

  // arrival at the output stage
  logic [511:0] arrive_data;
  logic [15:0]  arrive_tag;
  logic [2:0]   arrive_size;
  logic         arrive_poison;

  assign arrive_data = !read_valid ? line : info_zero ? 512'd0 : hold_rdata;
  assign arrive_tag = read_valid ? info_tag : r2_tag_q;
  assign arrive_size = read_valid ? info_code : r2_size_q;
  assign arrive_poison = read_valid ? info_poison : r2_poison_q;

  // three-entry output stage on the free-running clock, where the arrival takes the first
  // entry left free after a departure
  logic [511:0] out1_data;
  logic [15:0]  out1_tag;
  logic [2:0]   out1_size;
  logic         out1_poison;
  logic [511:0] out2_data;
  logic [15:0]  out2_tag;
  logic [2:0]   out2_size;
  logic         out2_poison;
  logic [1:0]   kept;
  logic [1:0]   next_count;

  assign kept = out_count - 2'(leave);
  assign next_count = kept + 2'(arrive);

  always_ff @(posedge clk) begin
    if (rst) begin
      out0_valid <= 1'b0;
      out1_valid <= 1'b0;
      out2_valid <= 1'b0;
    end else begin
      out0_valid <= next_count != 2'd0;
      out1_valid <= next_count[1];
      out2_valid <= next_count == 2'd3;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      dc_data <= 512'd0;
      dc_tag <= 16'd0;
      dc_size <= 3'd0;
      dc_poison <= 1'b0;
    end else if (!out0_valid | leave) begin
      if (out1_valid) begin
        dc_data <= out1_data;
        dc_tag <= out1_tag;
        dc_size <= out1_size;
        dc_poison <= out1_poison;
      end else if (arrive) begin
        dc_data <= arrive_data;
        dc_tag <= arrive_tag;
        dc_size <= arrive_size;
        dc_poison <= arrive_poison;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (leave & out2_valid) begin
      out1_data <= out2_data;
      out1_tag <= out2_tag;
      out1_size <= out2_size;
      out1_poison <= out2_poison;
    end else if (arrive & (kept == 2'd1)) begin
      out1_data <= arrive_data;
      out1_tag <= arrive_tag;
      out1_size <= arrive_size;
      out1_poison <= arrive_poison;
    end
  end

  always_ff @(posedge clk) begin
    if (arrive & (kept == 2'd2)) begin
      out2_data <= arrive_data;
      out2_tag <= arrive_tag;
      out2_size <= arrive_size;
      out2_poison <= arrive_poison;
    end
  end

  assign dc_valid = out0_valid;

  assign ev_poison = leave & dc_poison;

  assign busy = rr_valid_q | pick_valid | read_valid;

endmodule
