// Zone level updater

module zone_updater
  import zone_pkg::*;
(
  input  logic clk,
  input  logic reset,
  input  logic gather_valid,
  input  logic signed [30:0] gather,
  input  logic [9:0] level,
  input  logic [9:0] history,
  input  config_t active,
  output logic update_valid,
  output logic [9:0] new_level,
  output logic [9:0] new_history
);

  // Delay the valid flag
  logic [6:1] valid_q;

  always_ff @(posedge clk) begin
    if (reset)
      valid_q <= '0;
    else
      valid_q <= {valid_q[5:1], gather_valid};
  end

  assign update_valid = valid_q[6];

  // Copy the configuration beside the lane. The copy is a cycle behind the
  // active registers, which change only at frame start, outside every update
  // pass, and it keeps the wire from the configuration decoder and its gated
  // clock off the multipliers' cycle.
  logic [7:0] mu_q;
  logic [4:0] step_shift_q;

  always_ff @(posedge clk) begin
    mu_q <= active.mu;
    step_shift_q <= active.step_shift;
  end

  // Take the zone, and mu * G as two half products
  logic signed [34:0] step_low_q;
  logic signed [34:0] step_high_q;
  logic [9:0] level_q;
  logic [9:0] history_q;

  always_ff @(posedge clk) begin
    step_low_q <= 35'(gather) * signed'({31'b0, mu_q[3:0]});
    step_high_q <= 35'(gather) * signed'({31'b0, mu_q[7:4]});
  end

  always_ff @(posedge clk) begin
    if (gather_valid) begin
      level_q <= level;
      history_q <= history;
    end
  end

  // Join the halves of mu * G
  logic signed [38:0] step_product_q;

  always_ff @(posedge clk) begin
    step_product_q <= 39'(step_low_q) + (39'(step_high_q) <<< 4);
  end

  // Shift the step. Only a step within 11 signed bits can leave the level
  // inside 0 to 1023, so the rest is kept as two flags. A step fits when every
  // product bit from step_shift + 10 up equals the sign bit, which spares the
  // upper bits of the shifter.
  logic signed [38:0] shifted;
  logic [28:0] reach;
  logic [28:0] disagrees;
  logic signed [10:0] step_delta_q;
  logic step_over_q;
  logic step_under_q;

  assign shifted = step_product_q >>> step_shift_q;
  assign reach = {29{1'b1}} << step_shift_q;
  assign disagrees = (step_product_q[38:10] ^ {29{step_product_q[38]}}) & reach;

  always_ff @(posedge clk) begin
    step_delta_q <= shifted[10:0];
    step_over_q <= !step_product_q[38] && (|disagrees);
    step_under_q <= step_product_q[38] && (|disagrees);
  end

  // Add the step to the level and clamp. The result is held, because it is
  // also the new filter history.
  logic signed [11:0] stepped;
  logic [9:0] step_q;

  assign stepped = signed'({2'b0, level_q}) + 12'(step_delta_q);

  always_ff @(posedge clk) begin
    if (valid_q[3]) begin
      if (step_over_q)
        step_q <= 10'd1023;
      else if (step_under_q)
        step_q <= '0;
      else if (stepped < 0)
        step_q <= '0;
      else if (stepped > 12'sd1023)
        step_q <= 10'd1023;
      else
        step_q <= stepped[9:0];
    end
  end

  // Multiply the filter terms in turn on one multiplier: b1 * x_prev, then
  // a1 * l, then b0 * x once the step is known. Each coefficient is picked a
  // cycle ahead into a register, off the multiplier's cycle.
  logic signed [11:0] coefficient_q;
  logic [9:0] operand;
  logic signed [21:0] filter_product_q;

  always_ff @(posedge clk) begin
    coefficient_q <= ({12{gather_valid}} & active.b1)
                   | ({12{valid_q[1]}} & active.a1)
                   | ({12{valid_q[3]}} & active.b0);
  end

  assign operand = ({10{valid_q[1]}} & history_q)
                 | ({10{valid_q[2]}} & level_q)
                 | ({10{valid_q[4]}} & step_q);

  always_ff @(posedge clk) begin
    filter_product_q <= coefficient_q * signed'({12'b0, operand});
  end

  // Collect b1 * x_prev - a1 * l with the rounding constant
  logic signed [22:0] filter_offset_q;

  always_ff @(posedge clk) begin
    if (valid_q[2])
      filter_offset_q <= 23'(filter_product_q) + 23'sd512;
    else if (valid_q[3])
      filter_offset_q <= filter_offset_q - 23'(filter_product_q);
  end

  // Add b0 * x, then round down and clamp
  logic signed [23:0] filter_sum;
  logic signed [13:0] filter_output;
  logic [9:0] new_level_q;

  assign filter_sum = 24'(filter_offset_q) + 24'(filter_product_q);
  assign filter_output = filter_sum[23:10];

  always_ff @(posedge clk) begin
    if (filter_output < 0)
      new_level_q <= '0;
    else if (filter_output > 14'sd1023)
      new_level_q <= 10'd1023;
    else
      new_level_q <= filter_output[9:0];
  end

  assign new_level = new_level_q;
  assign new_history = step_q;

  // Check the configuration's read window
  // The copies and the coefficient register read active from the cycle
  // before gather_valid to three cycles after it, so it must not change in
  // between. Hold the check off until the first reset has cleared the state.
  // reset_seen and active_previous feed only the assertion, so synthesis
  // drops them.
  logic reset_seen = 1'b0;
  config_t active_previous;

  always_ff @(posedge clk) begin
    if (reset) begin
      reset_seen <= 1'b1;
    end
    active_previous <= active;
  end

  active_steady: assert property (@(posedge clk) disable iff (reset || !reset_seen)
    (gather_valid || |valid_q[3:1]) |-> active == active_previous);

endmodule
