package cru_pkg;

  // read table size, 54 to 64; synthesis may pass another through CRU_OUTSTANDING
`ifndef CRU_OUTSTANDING
`define CRU_OUTSTANDING 64
`endif
  parameter int OUTSTANDING = `CRU_OUTSTANDING;
  parameter int ENTRY_BITS = 6;
  localparam int SLOTS = 1 << ENTRY_BITS;

  // notice kinds on wn_kind
  localparam logic [1:0] NOTICE_POST = 2'd0;
  localparam logic [1:0] NOTICE_RETIRE = 2'd1;
  localparam logic [1:0] NOTICE_START = 2'd2;
  localparam logic [1:0] NOTICE_LAND = 2'd3;

  // command kinds on sc_cmd_kind
  localparam logic [1:0] CMD_SPECULATIVE = 2'd0;
  localparam logic [1:0] CMD_VERIFIED = 2'd1;
  localparam logic [1:0] CMD_METADATA = 2'd2;

  // verdict kinds on sc_vrd_kind
  localparam logic [1:0] VERDICT_CONFIRM = 2'd0;
  localparam logic [1:0] VERDICT_CANCEL = 2'd1;
  localparam logic [1:0] VERDICT_PROCEED = 2'd2;

  // size code to bytes, in units of 8 bytes
  function automatic logic [3:0] code_units(input logic [2:0] code);
    code_units = (code == 3'd7) ? 4'd8 : {1'b0, code};
  endfunction

  // lowest set bit, found in groups of eight
  function automatic logic [ENTRY_BITS-1:0] lowest(input logic [SLOTS-1:0] bits);
    logic [7:0] group_any;
    logic [2:0] group_low [8];
    logic [2:0] group;
    for (int g = 0; g < 8; g++) begin
      group_any[g] = |bits[8*g +: 8];
      group_low[g] = 3'd0;
      for (int i = 7; i >= 0; i--) begin
        if (bits[8*g + i]) begin
          group_low[g] = 3'(i);
        end
      end
    end
    group = 3'd0;
    for (int g = 7; g >= 0; g--) begin
      if (group_any[g]) begin
        group = 3'(g);
      end
    end
    lowest = {group, group_low[group]};
  endfunction

  // lowest set bit as a one-hot vector, found in groups of eight
  function automatic logic [SLOTS-1:0] lowest_hot(input logic [SLOTS-1:0] bits);
    logic [7:0] group_any;
    logic [7:0] group_first;
    logic       below;
    for (int g = 0; g < 8; g++) begin
      group_any[g] = |bits[8*g +: 8];
    end
    below = 1'b0;
    for (int g = 0; g < 8; g++) begin
      group_first[g] = group_any[g] & !below;
      below = below | group_any[g];
    end
    for (int g = 0; g < 8; g++) begin
      below = 1'b0;
      for (int i = 0; i < 8; i++) begin
        lowest_hot[8*g + i] = group_first[g] & bits[8*g + i] & !below;
        below = below | bits[8*g + i];
      end
    end
  endfunction

  // first request at or after start, wrapping round
  function automatic logic [ENTRY_BITS-1:0] rotate_pick(
    input logic [SLOTS-1:0]      bits,
    input logic [ENTRY_BITS-1:0] start
  );
    logic [SLOTS-1:0] upper;
    for (int i = 0; i < SLOTS; i++) begin
      upper[i] = bits[i] & (ENTRY_BITS'(i) >= start);
    end
    rotate_pick = (|upper) ? lowest(upper) : lowest(bits);
  endfunction

endpackage
