module cru_reset_sync #(
  parameter int STAGES = 2
) (
  input  logic clk,
  input  logic rst_n_in,
  input  logic scan_mode,
  output logic rst_n_out
);

  logic [STAGES-1:0] chain_q;

  // asserted at once, released after STAGES edges
  always_ff @(posedge clk or negedge rst_n_in) begin
    if (!rst_n_in) begin
      chain_q <= '0;
    end else begin
      chain_q <= {chain_q[STAGES-2:0], 1'b1};
    end
  end

  // the tester drives the reset directly in scan
  assign rst_n_out = scan_mode ? rst_n_in : chain_q[STAGES-1];

endmodule
