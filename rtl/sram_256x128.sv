// Single-port SRAM, 256 words of 128 bits

module sram_256x128 (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,
  input  logic         ce,
  input  logic         we,
  input  logic [7:0]   addr,
  input  logic [127:0] wdata,
  output logic [127:0] rdata
);

  logic macro_clk;

  // Clock the macro only on the edges that sample an access, and during reset.
  // The enable settles in the cycle before the edge, as the macro's own ce_in
  // does, and the gate's latch holds it while the clock is high. In scan shift
  // the test enable runs the clock, as it does every other gate's.
  clock_gate u_clock_gate (
    .clk(clk),
    .enable(ce | reset),
    .test_enable(scan_en),
    .gated_clk(macro_clk)
  );

  fakeram_256x128 u_macro (
    .clk(macro_clk),
    .ce_in(ce),
    .we_in(we),
    .addr_in(addr),
    .wd_in(wdata),
    .rd_out(rdata)
  );

endmodule
