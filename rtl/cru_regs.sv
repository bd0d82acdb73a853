module cru_regs (
  input  logic        clk,
  input  logic        rst,
  input  logic        reg_clk,
  input  logic        reg_rst_n,
  input  logic        core_rst_n,
  input  logic        scan_mode,

  input  logic        rg_req,
  input  logic        rg_write,
  input  logic [9:2]  rg_addr,
  input  logic [31:0] rg_wdata,
  output logic        rg_ack,
  output logic [31:0] rg_rdata,

  output logic        ctl_spec_enable,
  output logic        ctl_train_enable,
  output logic [31:0] meta_base,
  input  logic [6:0]  occupancy,

  input  logic        ev_accept,
  input  logic        ev_speculate,
  input  logic        ev_confirm,
  input  logic        ev_cancel,
  input  logic        ev_proceed,
  input  logic        ev_replay,
  input  logic        ev_refill,
  input  logic        ev_poison
);

  localparam logic [31:0] VERSION = 32'h0001_0000;

  // word addresses
  localparam logic [7:0] ADDR_VERSION = 8'h00;
  localparam logic [7:0] ADDR_CONTROL = 8'h01;
  localparam logic [7:0] ADDR_META_BASE = 8'h02;
  localparam logic [7:0] ADDR_STATUS = 8'h03;
  localparam logic [7:0] ADDR_READS = 8'h04;
  localparam logic [7:0] ADDR_SPECULATED = 8'h05;
  localparam logic [7:0] ADDR_CONFIRMS = 8'h06;
  localparam logic [7:0] ADDR_CANCELS = 8'h07;
  localparam logic [7:0] ADDR_PROCEEDS = 8'h08;
  localparam logic [7:0] ADDR_REPLAYS = 8'h09;
  localparam logic [7:0] ADDR_REFILLS = 8'h0A;
  localparam logic [7:0] ADDR_POISONED = 8'h0B;

  // the core reset reaches the register side through a reset synchronizer, so that the
  // acknowledge is withheld from the moment the core reset is asserted
  logic core_up;
  logic core_back;
  logic reg_up;

  cru_reset_sync #(.STAGES(2)) u_core_reset_sync (
    .clk       (reg_clk),
    .rst_n_in  (core_rst_n),
    .scan_mode (scan_mode),
    .rst_n_out (core_up)
  );

  cru_sync u_core_reset_echo (
    .clk (clk),
    .d   (core_up),
    .q   (core_back)
  );

  cru_sync u_reg_reset_sync (
    .clk (clk),
    .d   (reg_rst_n),
    .q   (reg_up)
  );

  // handshake flags
  logic request_q;
  logic request_seen;
  logic ack_q;
  logic ack_seen;

  cru_sync u_request_sync (
    .clk (clk),
    .d   (request_q),
    .q   (request_seen)
  );

  cru_sync u_ack_sync (
    .clk (reg_clk),
    .d   (ack_q),
    .q   (ack_seen)
  );

  // register side
  logic        busy_q;
  logic        rg_ack_q;
  logic        start;
  logic        finish;
  logic        access_write_q;
  logic [7:0]  access_addr_q;
  logic [31:0] access_wdata_q;
  logic [31:0] read_data_q;

  // a request still high two cycles after an acknowledge means that a core reset withheld the
  // acknowledge, so the access is started again
  assign start = rg_req && !busy_q && !rg_ack_q && ack_seen == request_q;
  assign finish = busy_q && ack_seen == request_q;

  always_ff @(posedge reg_clk) begin
    if (!reg_rst_n || !core_up) begin
      request_q <= 1'b0;
      busy_q <= 1'b0;
    end else if (start) begin
      request_q <= !request_q;
      busy_q <= 1'b1;
    end else if (finish) begin
      busy_q <= 1'b0;
    end
  end

  always_ff @(posedge reg_clk) begin
    if (start) begin
      access_write_q <= rg_write;
      access_addr_q <= rg_addr;
      access_wdata_q <= rg_wdata;
    end
  end

  always_ff @(posedge reg_clk) begin
    if (!reg_rst_n || !core_up) begin
      rg_ack_q <= 1'b0;
    end else begin
      rg_ack_q <= finish;
    end
  end

  always_ff @(posedge reg_clk) begin
    if (!reg_rst_n) begin
      rg_rdata <= '0;
    end else if (finish) begin
      rg_rdata <= read_data_q;
    end
  end

  // acknowledge falls at once with either reset
  assign rg_ack = rg_ack_q && reg_rst_n && core_up;

  // core side
  logic        armed;
  logic        access;
  logic [7:0]  event_q;
  logic [31:0] count_q [8];
  logic [31:0] read_value;

  // after a core reset the core side serves requests only once the register side has seen the
  // reset end, because a request toggled just before the reset may still be in the synchronizer
  assign armed = !rst && core_back;
  assign access = armed && reg_up && request_seen != ack_q;

  always_ff @(posedge clk) begin
    if (rst || !reg_up) begin
      ack_q <= 1'b0;
    end else if (access) begin
      ack_q <= request_seen;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      ctl_spec_enable <= 1'b1;
      ctl_train_enable <= 1'b1;
      meta_base <= '0;
    end else if (access && access_write_q) begin
      if (access_addr_q == ADDR_CONTROL) begin
        ctl_spec_enable <= access_wdata_q[0];
        ctl_train_enable <= access_wdata_q[1];
      end
      if (access_addr_q == ADDR_META_BASE) begin
        meta_base <= access_wdata_q;
      end
    end
  end

  always_comb begin
    case (access_addr_q)
      ADDR_VERSION: read_value = VERSION;
      ADDR_CONTROL: read_value = {30'd0, ctl_train_enable, ctl_spec_enable};
      ADDR_META_BASE: read_value = meta_base;
      ADDR_STATUS: read_value = {25'd0, occupancy};
      ADDR_READS: read_value = count_q[0];
      ADDR_SPECULATED: read_value = count_q[1];
      ADDR_CONFIRMS: read_value = count_q[2];
      ADDR_CANCELS: read_value = count_q[3];
      ADDR_PROCEEDS: read_value = count_q[4];
      ADDR_REPLAYS: read_value = count_q[5];
      ADDR_REFILLS: read_value = count_q[6];
      ADDR_POISONED: read_value = count_q[7];
      default: read_value = '0;
    endcase
  end

  always_ff @(posedge clk) begin
    if (access) begin
      read_data_q <= read_value;
    end
  end

  // event counters
  always_ff @(posedge clk) begin
    if (rst) begin
      event_q <= '0;
    end else begin
      event_q <= {ev_poison, ev_refill, ev_replay, ev_proceed, ev_cancel, ev_confirm, ev_speculate, ev_accept};
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < 8; i++) begin
      if (rst) begin
        count_q[i] <= '0;
      end else if (event_q[i]) begin
        count_q[i] <= count_q[i] + 32'd1;
      end
    end
  end

endmodule
