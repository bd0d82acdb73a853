module cru_issue
  import cru_pkg::*;
(
  input  logic                   clk,
  input  logic                   clk_table,
  input  logic                   rst,

  // scheduler commands, credits and verdicts
  input  logic                   sc_credit,
  output logic                   sc_cmd_valid,
  output logic [31:0]            sc_cmd_addr,
  output logic                   sc_cmd_beats,
  output logic [7:0]             sc_cmd_id,
  output logic [1:0]             sc_cmd_kind,
  output logic                   sc_vrd_valid,
  output logic [7:0]             sc_vrd_id,
  output logic [1:0]             sc_vrd_kind,

  input  logic [31:0]            meta_base,

  // speculative command and verdict from the locator
  input  logic                   spec_request,
  input  logic [ENTRY_BITS-1:0]  spec_entry,
  input  logic [31:0]            spec_addr,
  input  logic                   spec_beats,
  output logic                   spec_grant,
  input  logic                   early_request,
  input  logic [ENTRY_BITS-1:0]  early_entry,
  input  logic                   early_meta,
  input  logic [25:0]            early_pair,
  input  logic [31:0]            early_addr,
  input  logic                   early_two,
  output logic                   early_sent,
  input  logic                   vrd_valid,
  input  logic [ENTRY_BITS-1:0]  vrd_entry,
  input  logic [1:0]             vrd_kind,

  // command of the newest lookup result
  input  logic                   result_hit,
  input  logic [25:0]            result_pair,
  input  logic [31:0]            result_addr,
  input  logic                   result_two,
  input  logic                   fast_load,
  input  logic                   fast_valid,
  input  logic                   fast_ready,
  output logic                   fast_sent,

  // read-table entries with a command to send
  input  logic [OUTSTANDING-1:0] issue_request,
  output logic [ENTRY_BITS-1:0]  pick_entry,
  input  logic                   pick_meta,
  input  logic                   pick_data,
  input  logic [26:0]            pick_page,
  input  logic [31:0]            pick_loc_addr,
  input  logic                   pick_two,
  input  logic                   pick_split,
  input  logic                   pick_part,
  input  logic                   pick_stall,
  output logic                   sent_valid,
  output logic                   sent_meta,

  // event counters
  output logic                   ev_speculate,
  output logic                   ev_confirm,
  output logic                   ev_cancel,
  output logic                   ev_proceed,
  output logic                   ev_refill,

  output logic                   busy
);

  // credits are registered on the free-running clock, because clk_table opens only in the next cycle
  logic credit_pulse;

  always_ff @(posedge clk) begin
    if (rst) begin
      credit_pulse <= 1'b0;
    end else begin
      credit_pulse <= sc_credit;
    end
  end

  // credit counter
  logic       pick_valid;
  logic       repick;
  logic [5:0] credits;
  logic       has_credit;
  logic       pick_ready;
  logic       other_send;
  logic       send;

  logic       page_ok;
  logic       needs_page;
  logic       part_one;
  logic       use_meta;

  assign has_credit = credits != 6'd0;
  assign spec_grant = spec_request & has_credit;
  assign pick_ready = pick_valid & (pick_meta | pick_data);
  // part 1 of a split line takes the slot after its part 0 unless a speculative command does,
  // ahead of its own entry's metadata command
  assign part_one = pick_valid & pick_data & pick_split & pick_part;
  assign use_meta = pick_meta & !part_one;
  assign needs_page = use_meta | (pick_split & !pick_part);
  assign early_sent = early_request & has_credit & !spec_grant & !part_one;
  assign fast_sent = fast_ready & has_credit & !spec_grant & !part_one & !early_sent;
  assign other_send = pick_ready & has_credit & !spec_grant & !early_sent & !fast_sent & (page_ok | !needs_page);
  assign send = spec_grant | early_sent | fast_sent | other_send;

  assign sent_valid = other_send;
  assign sent_meta = use_meta;

  always_ff @(posedge clk_table) begin
    if (rst) begin
      credits <= 6'd0;
    end else begin
      credits <= credits + 6'(credit_pulse) - 6'(send);
    end
  end

  // the chosen entry's page is registered ahead of the metadata address adder, so a metadata
  // command or a split part 0 waits a cycle after each new choice or borrowed read
  logic [26:0] page_q;
  logic [31:0] meta_addr;
  logic [31:0] data_addr;

  always_ff @(posedge clk_table) begin
    page_q <= pick_page;
  end

  always_ff @(posedge clk_table) begin
    if (rst) begin
      page_ok <= 1'b0;
    end else begin
      page_ok <= pick_valid & !repick & !pick_stall;
    end
  end

  assign meta_addr = meta_base + 32'(page_q[26:1]);
  assign data_addr = (pick_split & !pick_part) ? {1'b0, page_q, 4'hf} : pick_loc_addr;

  // the command of the newest lookup result, built when it is offered
  logic                  fast_meta;
  logic [ENTRY_BITS-1:0] fast_entry;
  logic [31:0]           fast_addr;
  logic                  fast_two;

  always_ff @(posedge clk_table) begin
    if (fast_load) begin
      fast_meta <= !result_hit;
      fast_entry <= vrd_entry;
      fast_addr <= result_hit ? result_addr : meta_base + 32'(result_pair);
      fast_two <= result_hit & result_two;
    end
  end

  always_ff @(posedge clk_table) begin
    if (rst) begin
      sc_cmd_valid <= 1'b0;
      sc_cmd_addr <= 32'd0;
      sc_cmd_beats <= 1'b0;
      sc_cmd_id <= 8'd0;
      sc_cmd_kind <= 2'd0;
    end else begin
      sc_cmd_valid <= send;
      if (spec_grant) begin
        sc_cmd_addr <= spec_addr;
        sc_cmd_beats <= spec_beats;
        sc_cmd_id <= {2'b00, spec_entry};
        sc_cmd_kind <= CMD_SPECULATIVE;
      end else if (early_sent) begin
        sc_cmd_addr <= early_meta ? meta_base + 32'(early_pair) : early_addr;
        sc_cmd_beats <= !early_meta & early_two;
        sc_cmd_id <= {early_meta, 1'b0, early_entry};
        sc_cmd_kind <= early_meta ? CMD_METADATA : CMD_VERIFIED;
      end else if (fast_sent) begin
        sc_cmd_addr <= fast_addr;
        sc_cmd_beats <= fast_two;
        sc_cmd_id <= {fast_meta, 1'b0, fast_entry};
        sc_cmd_kind <= fast_meta ? CMD_METADATA : CMD_VERIFIED;
      end else if (other_send & use_meta) begin
        sc_cmd_addr <= meta_addr;
        sc_cmd_beats <= 1'b0;
        sc_cmd_id <= {2'b10, pick_entry};
        sc_cmd_kind <= CMD_METADATA;
      end else if (other_send) begin
        sc_cmd_addr <= data_addr;
        sc_cmd_beats <= pick_two & !pick_split;
        sc_cmd_id <= {1'b0, pick_split & pick_part, pick_entry};
        sc_cmd_kind <= CMD_VERIFIED;
      end
    end
  end

  // verdict register
  always_ff @(posedge clk_table) begin
    if (rst) begin
      sc_vrd_valid <= 1'b0;
      sc_vrd_id <= 8'd0;
      sc_vrd_kind <= 2'd0;
    end else begin
      sc_vrd_valid <= vrd_valid;
      if (vrd_valid) begin
        sc_vrd_id <= {2'b00, vrd_entry};
        sc_vrd_kind <= vrd_kind;
      end
    end
  end

  // rotating choice of the next entry, registered so that the table can look up its command
  logic [SLOTS-1:0]      candidates;
  logic [ENTRY_BITS-1:0] pointer;

  // part 1 of a split line follows part 0 in the next command slot
  assign repick = !pick_ready | (other_send & !(!use_meta & pick_split & !pick_part));

  always_comb begin
    candidates = SLOTS'(issue_request);
    if (pick_valid) begin
      candidates[pick_entry] = 1'b0;
    end
    if (fast_valid) begin
      candidates[fast_entry] = 1'b0;
    end
  end

  always_ff @(posedge clk_table) begin
    if (rst) begin
      pick_valid <= 1'b0;
      pick_entry <= '0;
      pointer <= '0;
    end else begin
      if (repick) begin
        pick_valid <= |candidates;
        pick_entry <= rotate_pick(candidates, pointer);
      end
      if (other_send) begin
        pointer <= pick_entry + 1'b1;
      end
    end
  end

  // events
  assign ev_speculate = sc_cmd_valid & (sc_cmd_kind == CMD_SPECULATIVE);
  assign ev_refill = sc_cmd_valid & (sc_cmd_kind == CMD_METADATA);
  assign ev_confirm = sc_vrd_valid & (sc_vrd_kind == VERDICT_CONFIRM);
  assign ev_cancel = sc_vrd_valid & (sc_vrd_kind == VERDICT_CANCEL);
  assign ev_proceed = sc_vrd_valid & (sc_vrd_kind == VERDICT_PROCEED);

  assign busy = sc_cmd_valid | sc_vrd_valid | pick_valid;

endmodule
