// Reset synchronizer

module reset_synchronizer (
  input  logic clk,
  input  logic rst_n,
  output logic reset
);

  logic first_qn;
  logic reset_q;

  // Set the first stage asynchronously so reset asserts without a clock
  DFFASRHQNx1_ASAP7_75t_L u_first (
    .QN(first_qn),
    .D(1'b1),
    .RESETN(rst_n),
    .SETN(1'b1),
    .CLK(clk)
  );

  always_ff @(posedge clk) begin
    reset_q <= first_qn;
  end

  assign reset = reset_q;

endmodule
