// Histogram crossbar

module histogram_crossbar
  import zone_pkg::*;
#(
  parameter int LANES = 8
) (
  input  logic clk,
  input  logic reset,
  input  logic [127:0] capture [8],
  input  logic active_buffer,

  // Read of one block pair, in the cycle of the read
  input  logic [3:0] read,
  input  logic [2:0] read_slot,

  // Delivery to the lanes, one cycle ahead
  input  logic deliver,
  input  logic odd,
  output logic [LANES-1:0][63:0] histogram,
  output logic [LANES-1:0] histogram_load
);

  // A step needs block pairs for LANES + 1 halves at most
  localparam int PAIRS = LANES / 2 + 1;

  logic read_valid_q;
  logic [1:0] read_bank_q;
  logic [2:0] read_slot_q;
  logic capture_valid_q;
  logic [1:0] capture_bank_q;
  logic [2:0] capture_slot_q;
  logic [127:0] selected;
  logic [PAIRS-1:0][127:0] staging_q;
  logic [2*PAIRS-1:0][63:0] halves;
  logic [LANES-1:0] load_q;
  logic [LANES-1:0] odd_q;

  // Follow the read to its capture register
  always_ff @(posedge clk) begin
    if (reset) begin
      read_valid_q <= 1'b0;
      capture_valid_q <= 1'b0;
    end else begin
      read_valid_q <= |read;
      capture_valid_q <= read_valid_q;
    end
  end

  always_ff @(posedge clk) begin
    read_bank_q <= {read[3] | read[2], read[3] | read[1]};
    read_slot_q <= read_slot;
    capture_bank_q <= read_bank_q;
    capture_slot_q <= read_slot_q;
  end

  // Select buffer and bank, and stage the pair for its lanes
  assign selected = capture[{active_buffer, capture_bank_q}];

  always_ff @(posedge clk) begin
    for (int slot = 0; slot < PAIRS; slot++) begin
      if (capture_valid_q && capture_slot_q == 3'(slot)) begin
        staging_q[slot] <= selected;
      end
    end
  end

  // Lane j takes half j of the step, counted from its first block. Each
  // lane gets its own load and select, because together they would drive
  // every histogram register of the block.
  always_ff @(posedge clk) begin
    if (reset) begin
      load_q <= '0;
    end else begin
      load_q <= {LANES{deliver}};
    end
  end

  always_ff @(posedge clk) begin
    odd_q <= {LANES{odd}};
  end

  assign halves = staging_q;
  assign histogram_load = load_q;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    assign histogram[lane] = odd_q[lane] ? halves[lane + 1] : halves[lane];
  end

endmodule
