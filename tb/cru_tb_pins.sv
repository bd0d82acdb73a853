interface cru_tb_pins;

  logic clk;
  logic reg_clk;
  logic rst_n = 1;
  logic reg_rst_n = 1;
  logic rq_ready;
  logic dc_valid;
  logic rg_req = 0;
  logic rg_write = 0;
  logic [9:2] rg_addr = '0;
  logic [31:0] rg_wdata = '0;
  logic rg_ack;
  logic [31:0] rg_rdata;

endinterface
