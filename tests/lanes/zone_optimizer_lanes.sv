// Zone optimizer at another lane count

module zone_optimizer (
  input  logic clk,
  input  logic rst_n,
  input  logic [127:0] hist_tdata,
  input  logic hist_tvalid,
  input  logic hist_tlast,
  output logic hist_tready,
  output logic [63:0] level_tdata,
  output logic level_tvalid,
  output logic level_tlast,
  input  logic level_tready,
  output logic [63:0] field_tdata,
  output logic field_tvalid,
  output logic field_tlast,
  input  logic field_tready,
  input  logic scan_en,
  input  logic [15:0] scan_in,
  output logic [15:0] scan_out
);

  zone_optimizer_core #(
    .LANES(`ZONE_LANES)
  ) core (
    .*
  );

endmodule
