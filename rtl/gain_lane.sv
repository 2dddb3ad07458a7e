// Backlight and gain lane

module gain_lane
  import zone_pkg::*;
(
  input  logic clk,
  input  logic reset,
  input  logic [1:0] pass,
  input  logic row_valid,
  input  logic row_first,
  input  logic row_last,
  input  logic block_active,
  input  logic signed [6:0][15:0] window,
  input  logic [6:0][7:0] weights,
  input  logic [63:0] histogram,
  input  logic histogram_load,
  input  config_t active,
  output logic result_valid,
  output logic signed [15:0] error_sum,
  output logic [11:0] gain,
  output logic [15:0] backlight,
  output logic gather_valid,
  output logic signed [30:0] gather
);

  // Each row of a product holds the window value with its sign bit
  // inverted, or 2^15 where the weight bit is 0, so every row is positive and
  // needs no sign extension. A product then carries 255 * 2^15 of bias, and
  // one constant row takes the 7 * 255 * 2^15 of a kernel row off again
  // (modulo 2^27).
  localparam logic [26:0] TREE_BIAS = 27'(2311) << 15;

  // Delay the step flags. result_q[k] is high in cycle X+k of a gain or
  // closing step, and its bits also time the stages below.
  logic [3:1] first_q;
  logic [3:1] last_q;
  logic gather_valid_q;
  logic [23:4] result_q;

  always_ff @(posedge clk) begin
    first_q <= {first_q[2:1], row_first};
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      last_q <= '0;
      gather_valid_q <= 1'b0;
      result_q <= '0;
    end else begin
      last_q <= {last_q[2:1], row_last & block_active};
      gather_valid_q <= last_q[3] & (pass == PASS_UPDATE);
      result_q <= {result_q[22:4], last_q[3] & (pass != PASS_UPDATE)};
    end
  end

  // Form each product as a carry-save pair. Over eight rows shifted by 0 to
  // 7, the tree leaves bit 23 of the sum and bits 4:0 of the carry at 0, so
  // those bits are not registered.
  logic [7:0][23:0] product_rows [KERNEL_TAPS];
  logic [23:0] product_sum [KERNEL_TAPS];
  logic [23:0] product_carry [KERNEL_TAPS];
  logic [22:0] product_sum_q [KERNEL_TAPS];
  logic [18:0] product_carry_q [KERNEL_TAPS];

  always_comb begin
    for (int tap = 0; tap < KERNEL_TAPS; tap++)
      for (int bit_index = 0; bit_index < 8; bit_index++)
        if (weights[tap][bit_index])
          product_rows[tap][bit_index] = 24'({~window[tap][15], window[tap][14:0]}) << bit_index;
        else
          product_rows[tap][bit_index] = 24'(16'h8000) << bit_index;
  end

  for (genvar tap = 0; tap < KERNEL_TAPS; tap++) begin : g_tap
    carry_save_tree #(
      .ROWS(8),
      .WIDTH(24)
    ) u_product_tree (
      .rows(product_rows[tap]),
      .sum(product_sum[tap]),
      .carry(product_carry[tap])
    );
  end

  always_ff @(posedge clk) begin
    for (int tap = 0; tap < KERNEL_TAPS; tap++) begin
      product_sum_q[tap] <= product_sum[tap][22:0];
      product_carry_q[tap] <= product_carry[tap][23:5];
    end
  end

  // Reduce the seven products of the row. Bits 2:0 of the carry stay at 0.
  logic [14:0][26:0] tree_rows;
  logic [26:0] tree_sum;
  logic [26:0] tree_carry;
  logic [26:0] tree_sum_q;
  logic [26:3] tree_carry_q;

  always_comb begin
    for (int tap = 0; tap < KERNEL_TAPS; tap++) begin
      tree_rows[2*tap] = 27'(product_sum_q[tap]);
      tree_rows[2*tap+1] = 27'({product_carry_q[tap], 5'b0});
    end
    tree_rows[14] = TREE_BIAS;
  end

  carry_save_tree #(
    .ROWS(15),
    .WIDTH(27)
  ) u_row_tree (
    .rows(tree_rows),
    .sum(tree_sum),
    .carry(tree_carry)
  );

  always_ff @(posedge clk) begin
    tree_sum_q <= tree_sum;
    tree_carry_q <= tree_carry[26:3];
  end

  // Add the row, then accumulate the rows of the step
  logic [26:0] row_sum_q;
  logic signed [29:0] accumulator_q;

  always_ff @(posedge clk) begin
    row_sum_q <= tree_sum_q + {tree_carry_q, 3'b0};
  end

  always_ff @(posedge clk) begin
    if (first_q[3])
      accumulator_q <= 30'(signed'(row_sum_q));
    else
      accumulator_q <= accumulator_q + 30'(signed'(row_sum_q));
  end

  assign gather_valid = gather_valid_q;
  assign gather = 31'(accumulator_q);

  // Saturate to the backlight and set up the divider: dividend 2048 T + BL,
  // divisor 2 BL and its triple. Levels are never negative, so the gain-pass
  // sum lies in 0 to 2^24 - 1.
  logic [15:0] step_backlight;
  logic [27:0] dividend;
  logic [16:0] divisor_q;
  logic [18:0] divisor_triple_q;
  logic [16:0] remainder_q;
  logic [11:0] quotient_q;

  assign step_backlight = (|accumulator_q[23:18]) ? 16'hFFFF : accumulator_q[17:2];
  assign dividend = {active.target, 11'b0} + 28'(step_backlight);

  always_ff @(posedge clk) begin
    if (result_q[4]) begin
      divisor_q <= {step_backlight, 1'b0};
      divisor_triple_q <= {1'b0, step_backlight, 2'b0} + {2'b0, step_backlight, 1'b0};
    end
  end

  // Divide, two quotient bits a cycle for six cycles
  logic [18:0] partial;
  logic [19:0] less_one;
  logic [19:0] less_two;
  logic [19:0] less_three;
  logic [16:0] next_remainder;
  logic [1:0] digit;

  assign partial = {remainder_q, quotient_q[11:10]};
  assign less_one = {1'b0, partial} - {3'b0, divisor_q};
  assign less_two = {1'b0, partial} - {2'b0, divisor_q, 1'b0};
  assign less_three = {1'b0, partial} - {1'b0, divisor_triple_q};

  always_comb begin
    if (!less_three[19]) begin
      digit = 2'd3;
      next_remainder = less_three[16:0];
    end else if (!less_two[19]) begin
      digit = 2'd2;
      next_remainder = less_two[16:0];
    end else if (!less_one[19]) begin
      digit = 2'd1;
      next_remainder = less_one[16:0];
    end else begin
      digit = 2'd0;
      next_remainder = partial[16:0];
    end
  end

  always_ff @(posedge clk) begin
    if (result_q[4]) begin
      remainder_q <= {1'b0, dividend[27:12]};
      quotient_q <= dividend[11:0];
    end else begin
      remainder_q <= next_remainder;
      quotient_q <= {quotient_q[9:0], digit};
    end
  end

  // Cap the gain where the quotient would reach 4096, BL = 0 included
  logic overflow_q;
  logic [11:0] gain_q;
  logic [15:0] held_backlight_q;

  always_ff @(posedge clk) begin
    if (result_q[5])
      overflow_q <= remainder_q >= divisor_q;
  end

  always_ff @(posedge clk) begin
    if (result_q[11]) begin
      gain_q <= overflow_q ? 12'hFFF : quotient_q;
      held_backlight_q <= divisor_q[16:1];
    end
  end

  // Hold the histogram for the clip stage, because the next step loads
  // histogram_q before this one has used its bins
  logic [63:0] histogram_q;
  logic [63:0] clip_histogram_q;
  logic dark;
  logic dark_q;

  always_ff @(posedge clk) begin
    if (histogram_load)
      histogram_q <= histogram;
  end

  always_ff @(posedge clk) begin
    if (result_q[8])
      clip_histogram_q <= histogram_q;
  end

  always_comb begin
    dark = 1'b1;
    for (int bin = 0; bin < BINS; bin++)
      if (bin >= active.dark_bin && clip_histogram_q[8*bin+:8] != 8'd0)
        dark = 1'b0;
  end

  always_ff @(posedge clk) begin
    if (result_q[15])
      dark_q <= dark;
  end

  // Find the excess of two bins over 1.0. The bin codes are picked a cycle
  // ahead, off the path from the configuration.
  logic [15:0] code_pair_q;
  logic [19:0] scaled [2];
  logic [19:0] excess [2];
  logic [19:0] excess_q [2];

  always_ff @(posedge clk) begin
    code_pair_q <= ({16{result_q[11]}} & active.bin_code[1:0])
                 | ({16{result_q[12]}} & active.bin_code[3:2])
                 | ({16{result_q[13]}} & active.bin_code[5:4])
                 | ({16{result_q[14]}} & active.bin_code[7:6]);
  end

  always_comb begin
    for (int side = 0; side < 2; side++) begin
      scaled[side] = code_pair_q[8*side+:8] * gain_q;
      if (scaled[side][19:18] != 2'd0)
        excess[side] = scaled[side] - 20'h40000;
      else
        excess[side] = '0;
    end
  end

  always_ff @(posedge clk) begin
    excess_q <= excess;
  end

  // Weigh the excess by the counts into a carry-save sum, whose carry bits
  // 1:0 stay at 0. The counts are picked a cycle ahead, which also keeps the
  // last pair past the reload of clip_histogram_q.
  logic [15:0] count_pair_q;
  logic [17:0][30:0] energy_rows;
  logic [30:0] energy_sum;
  logic [30:0] energy_carry;
  logic [30:0] energy_sum_q;
  logic [30:2] energy_carry_q;

  always_ff @(posedge clk) begin
    count_pair_q <= ({16{result_q[12]}} & clip_histogram_q[15:0])
                  | ({16{result_q[13]}} & clip_histogram_q[31:16])
                  | ({16{result_q[14]}} & clip_histogram_q[47:32])
                  | ({16{result_q[15]}} & clip_histogram_q[63:48]);
  end

  always_comb begin
    for (int side = 0; side < 2; side++)
      for (int bit_index = 0; bit_index < 8; bit_index++)
        if (count_pair_q[8*side+bit_index])
          energy_rows[8*side+bit_index] = 31'(excess_q[side]) << bit_index;
        else
          energy_rows[8*side+bit_index] = '0;
    energy_rows[16] = result_q[13] ? '0 : energy_sum_q;
    energy_rows[17] = result_q[13] ? '0 : {energy_carry_q, 2'b0};
  end

  carry_save_tree #(
    .ROWS(18),
    .WIDTH(31)
  ) u_energy_tree (
    .rows(energy_rows),
    .sum(energy_sum),
    .carry(energy_carry)
  );

  always_ff @(posedge clk) begin
    energy_sum_q <= energy_sum;
    energy_carry_q <= energy_carry[30:2];
  end

  // Add up the clip energy and saturate it
  logic [30:0] energy_total_q;
  logic [23:0] energy_q;

  always_ff @(posedge clk) begin
    energy_total_q <= energy_sum_q + {energy_carry_q, 2'b0};
  end

  always_ff @(posedge clk) begin
    if (|energy_total_q[30:24])
      energy_q <= 24'hFFFFFF;
    else
      energy_q <= energy_total_q[23:0];
  end

  // Hold BL - halo_floor with its borrow. The halo term drops it where the
  // block is not dark or the borrow is set, a cycle later, to keep the mux off
  // the path from the configuration.
  logic [16:0] halo_q;
  logic halo_used;

  always_ff @(posedge clk) begin
    if (result_q[16])
      halo_q <= {1'b0, held_backlight_q} - {1'b0, active.halo_floor};
  end

  assign halo_used = dark_q && !halo_q[16];

  // Form the clip term: alpha * E as a carry-save pair, add, then shift.
  // As in the products above, the top sum bit and the five low carry bits stay
  // at 0. A shifted term of 2^25 or more saturates the error sum whatever the
  // halo term, so only a flag is kept for the bits from 25 up.
  logic [7:0][31:0] clip_rows;
  logic [31:0] clip_sum;
  logic [31:0] clip_carry;
  logic [30:0] clip_sum_q;
  logic [31:5] clip_carry_q;
  logic [31:0] clip_product_q;
  logic [31:0] clip_shifted;
  logic [24:0] clip_term_q;
  logic clip_large_q;

  always_comb begin
    for (int bit_index = 0; bit_index < 8; bit_index++)
      if (active.alpha[bit_index])
        clip_rows[bit_index] = 32'(energy_q) << bit_index;
      else
        clip_rows[bit_index] = '0;
  end

  assign clip_shifted = clip_product_q >> active.clip_shift;

  carry_save_tree #(
    .ROWS(8),
    .WIDTH(32)
  ) u_clip_tree (
    .rows(clip_rows),
    .sum(clip_sum),
    .carry(clip_carry)
  );

  always_ff @(posedge clk) begin
    clip_sum_q <= clip_sum[30:0];
    clip_carry_q <= clip_carry[31:5];
    clip_product_q <= 32'(clip_sum_q) + {clip_carry_q, 5'b0};
    clip_term_q <= clip_shifted[24:0];
    clip_large_q <= |(clip_product_q[31:25] & (7'h7F << active.clip_shift));
  end

  // Form the halo term. halo_q and dark_q stay put from X+17 to X+22, so
  // these registers load every cycle and hold the right term at the
  // subtraction.
  logic [7:0][23:0] halo_rows;
  logic [23:0] halo_sum;
  logic [23:0] halo_carry;
  logic [22:0] halo_sum_q;
  logic [23:5] halo_carry_q;
  logic [23:0] halo_term_q;

  always_comb begin
    for (int bit_index = 0; bit_index < 8; bit_index++)
      if (active.beta[bit_index] && halo_used)
        halo_rows[bit_index] = 24'(halo_q[15:0]) << bit_index;
      else
        halo_rows[bit_index] = '0;
  end

  carry_save_tree #(
    .ROWS(8),
    .WIDTH(24)
  ) u_halo_tree (
    .rows(halo_rows),
    .sum(halo_sum),
    .carry(halo_carry)
  );

  always_ff @(posedge clk) begin
    halo_sum_q <= halo_sum[22:0];
    halo_carry_q <= halo_carry[23:5];
    halo_term_q <= (24'(halo_sum_q) + {halo_carry_q, 5'b0}) >> active.halo_shift;
  end

  // Subtract and clamp to ssat16
  logic signed [25:0] difference;
  logic signed [15:0] error_sum_q;

  assign difference = signed'({1'b0, clip_term_q}) - signed'({2'b0, halo_term_q});

  always_ff @(posedge clk) begin
    if (clip_large_q || difference > 26'sd32767)
      error_sum_q <= 16'sh7FFF;
    else if (difference < -26'sd32768)
      error_sum_q <= 16'sh8000;
    else
      error_sum_q <= difference[15:0];
  end

  // Check the carry-save bits that are left out of the registers
  always_ff @(posedge clk) begin
    for (int tap = 0; tap < KERNEL_TAPS; tap++)
      assert (product_sum[tap][23] == 1'b0 && product_carry[tap][4:0] == 5'b0);
    assert (tree_carry[2:0] == 3'b0);
    assert (energy_carry[1:0] == 2'b0);
    assert (clip_sum[31] == 1'b0 && clip_carry[4:0] == 5'b0);
    assert (halo_sum[23] == 1'b0 && halo_carry[4:0] == 5'b0);
  end

  // Hold the results
  logic [11:0] result_gain_q;
  logic [15:0] result_backlight_q;

  always_ff @(posedge clk) begin
    if (result_q[16]) begin
      result_gain_q <= gain_q;
      result_backlight_q <= held_backlight_q;
    end
  end

  assign result_valid = result_q[23];
  assign error_sum = error_sum_q;
  assign gain = result_gain_q;
  assign backlight = result_backlight_q;

endmodule
