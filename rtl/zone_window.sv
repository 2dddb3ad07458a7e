// Zone window

module zone_window
  import zone_pkg::*;
#(
  parameter int LANES = 8
) (
  input  logic clk,
  input  logic reset,
  input  logic scan_en,
  input  logic enable,
  input  logic [1:0] pass,
  input  config_t active,

  // State macros, read in the cycle of the controls below
  input  logic [3:0] state_read,
  input  logic [3:0][127:0] state_read_data,
  input  logic row_valid_in,
  input  logic row_first_in,
  input  logic row_last_in,
  input  logic [2:0] kernel_row_in,
  input  logic low_valid_in,
  input  logic high_valid_in,
  input  logic low_bank_in,
  input  logic [2:0] offset_in,
  input  logic [3:0] count_in,

  // Captured level and history words for the zone updaters
  output logic [1:0][127:0] level_capture,

  // Lane broadcast
  output logic [LANES-1:0] row_valid,
  output logic [LANES-1:0] row_first,
  output logic [LANES-1:0] row_last,
  output logic [LANES-1:0] block_active,
  output logic [LANES-1:0][6:0][15:0] window,
  output logic [LANES-1:0][6:0][7:0] weights
);

  localparam int WEST_LANES = LANES / 2;
  localparam int SLOTS = LANES + 6;

  logic gated_clk;
  logic [1:0] base;

  // Capture stage, with the selects of the shift stage decoded one-hot
  logic [3:0] read_q;
  logic capture_row_valid;
  logic capture_row_first;
  logic capture_row_last;
  logic [3:0] capture_low_select;
  logic [3:0] capture_high_select;
  logic [7:0] capture_shift_select;
  logic [6:0] capture_row_select;
  logic [6:0] capture_transposed_select;
  logic [3:0] capture_count;
  logic [127:0] state_capture_q [4];

  // Shift stage
  logic shift_row_valid;
  logic shift_row_first;
  logic shift_row_last;
  logic [3:0] shift_low_select;
  logic [3:0] shift_high_select;
  logic [7:0] shift_shift_select;
  logic [6:0] shift_row_select;
  logic [6:0] shift_transposed_select;
  logic [3:0] shift_count;
  logic [127:0] low_word;
  logic [127:0] high_word;
  logic [15:0][15:0] joined;
  logic [15:0] slots [SLOTS];
  logic [6:0][7:0] row_weights;

  // Broadcast stage, one copy for each side of the window channel
  logic west_row_valid_q;
  logic west_row_first_q;
  logic west_row_last_q;
  logic east_row_valid_q;
  logic east_row_first_q;
  logic east_row_last_q;
  logic [LANES-1:0] block_active_q;
  logic [15:0] west_slots_q [WEST_LANES + 6];
  logic [15:0] east_slots_q [WEST_LANES:SLOTS-1];
  logic [6:0][7:0] west_weights_q;
  logic [6:0][7:0] east_weights_q;

  clock_gate u_clock_gate (
    .clk (clk),
    .enable (enable | reset),
    .test_enable (scan_en),
    .gated_clk (gated_clk)
  );

  // Delay the controls to the macro outputs and decode the selects
  assign base = (pass == PASS_UPDATE) ? 2'd2 : 2'd0;

  always_ff @(posedge gated_clk) begin
    if (reset) begin
      read_q <= '0;
      capture_row_valid <= 1'b0;
      capture_row_first <= 1'b0;
      capture_row_last <= 1'b0;
      capture_low_select <= '0;
      capture_high_select <= '0;
    end else begin
      read_q <= state_read;
      capture_row_valid <= row_valid_in;
      capture_row_first <= row_first_in;
      capture_row_last <= row_last_in;
      for (int macro = 0; macro < 4; macro++) begin
        capture_low_select[macro] <= low_valid_in && base + {1'b0, low_bank_in} == 2'(macro);
        capture_high_select[macro] <= high_valid_in && base + {1'b0, !low_bank_in} == 2'(macro);
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    for (int shift = 0; shift < 8; shift++) begin
      capture_shift_select[shift] <= offset_in == 3'(shift);
    end
    for (int row = 0; row < KERNEL_TAPS; row++) begin
      capture_row_select[row] <= pass != PASS_UPDATE && kernel_row_in == 3'(row);
      capture_transposed_select[row] <= pass == PASS_UPDATE && kernel_row_in == 3'(KERNEL_TAPS - 1 - row);
    end
    capture_count <= count_in;
  end

  // Capture each macro's word beside the macro
  always_ff @(posedge gated_clk) begin
    for (int macro = 0; macro < 4; macro++) begin
      if (read_q[macro]) begin
        state_capture_q[macro] <= state_read_data[macro];
      end
    end
  end

  assign level_capture = {state_capture_q[1], state_capture_q[0]};

  always_ff @(posedge gated_clk) begin
    if (reset) begin
      shift_row_valid <= 1'b0;
      shift_row_first <= 1'b0;
      shift_row_last <= 1'b0;
      shift_low_select <= '0;
      shift_high_select <= '0;
    end else begin
      shift_row_valid <= capture_row_valid;
      shift_row_first <= capture_row_first;
      shift_row_last <= capture_row_last;
      shift_low_select <= capture_low_select;
      shift_high_select <= capture_high_select;
    end
  end

  always_ff @(posedge gated_clk) begin
    shift_shift_select <= capture_shift_select;
    shift_row_select <= capture_row_select;
    shift_transposed_select <= capture_transposed_select;
    shift_count <= capture_count;
  end

  // Order the two words and zero those off the grid
  always_comb begin
    low_word = '0;
    high_word = '0;
    for (int macro = 0; macro < 4; macro++) begin
      low_word = low_word | (state_capture_q[macro] & {128{shift_low_select[macro]}});
      high_word = high_word | (state_capture_q[macro] & {128{shift_high_select[macro]}});
    end
    joined = {high_word, low_word};
  end

  // Shift so that slot m holds column first - 3 + m
  always_comb begin
    for (int m = 0; m < SLOTS; m++) begin
      slots[m] = '0;
      for (int shift = 0; shift < 8; shift++) begin
        if (m + shift < 16) begin
          slots[m] = slots[m] | (joined[m + shift] & {16{shift_shift_select[shift]}});
        end
      end
    end
  end

  // Select the kernel row. The update pass takes row -dy with its taps
  // reversed, which is the transposed kernel.
  always_comb begin
    row_weights = '0;
    for (int row = 0; row < KERNEL_TAPS; row++) begin
      for (int tap = 0; tap < KERNEL_TAPS; tap++) begin
        row_weights[tap] = row_weights[tap]
                           | (active.weight[KERNEL_TAPS * row + tap] & {8{shift_row_select[row]}})
                           | (active.weight[KERNEL_TAPS * row + KERNEL_TAPS - 1 - tap] & {8{shift_transposed_select[row]}});
      end
    end
  end

  // Load the broadcast registers
  always_ff @(posedge gated_clk) begin
    if (reset) begin
      west_row_valid_q <= 1'b0;
      west_row_first_q <= 1'b0;
      west_row_last_q <= 1'b0;
      east_row_valid_q <= 1'b0;
      east_row_first_q <= 1'b0;
      east_row_last_q <= 1'b0;
      block_active_q <= '0;
    end else begin
      west_row_valid_q <= shift_row_valid;
      west_row_first_q <= shift_row_first;
      west_row_last_q <= shift_row_last;
      east_row_valid_q <= shift_row_valid;
      east_row_first_q <= shift_row_first;
      east_row_last_q <= shift_row_last;
      for (int lane = 0; lane < LANES; lane++) begin
        block_active_q[lane] <= shift_row_valid && 4'(lane) <= shift_count;
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    for (int m = 0; m < WEST_LANES + 6; m++) begin
      west_slots_q[m] <= slots[m];
    end
    for (int m = WEST_LANES; m < SLOTS; m++) begin
      east_slots_q[m] <= slots[m];
    end
    west_weights_q <= row_weights;
    east_weights_q <= row_weights;
  end

  // Wire each lane to its side's copy
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    if (lane < WEST_LANES) begin : g_west
      assign row_valid[lane] = west_row_valid_q;
      assign row_first[lane] = west_row_first_q;
      assign row_last[lane] = west_row_last_q;
      assign weights[lane] = west_weights_q;
      for (genvar tap = 0; tap < KERNEL_TAPS; tap++) begin : g_tap
        assign window[lane][tap] = west_slots_q[lane + tap];
      end
    end else begin : g_east
      assign row_valid[lane] = east_row_valid_q;
      assign row_first[lane] = east_row_first_q;
      assign row_last[lane] = east_row_last_q;
      assign weights[lane] = east_weights_q;
      for (genvar tap = 0; tap < KERNEL_TAPS; tap++) begin : g_tap
        assign window[lane][tap] = east_slots_q[lane + tap];
      end
    end
  end

  assign block_active = block_active_q;

endmodule
