package cru_pkg;

  // read table size, 53 to 64; synthesis may pass another through CRU_OUTSTANDING
`ifndef CRU_OUTSTANDING
`define CRU_OUTSTANDING 64
`endif
  parameter int OUTSTANDING = `CRU_OUTSTANDING;
  parameter int ENTRY_BITS = 6;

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

endpackage
