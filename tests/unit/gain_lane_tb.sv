// Gain lane unit test

module gain_lane_tb;
  import zone_pkg::*;

  localparam int MAX_STEPS = 4096;
  localparam int MAX_CONFIGS = 256;
  localparam int RESET_CYCLES = 2;
  localparam int START_RESET_CYCLES = 4;
  localparam int ERROR_LIMIT = 20;
  localparam longint CYCLE_LIMIT = 100000;

  typedef struct packed {
    logic [7:0] gap;
    logic [2:0] reset_row;
    logic [1:0] pass;
    logic block_active;
    logic [7:0] config_index;
    logic check_error;
    logic [63:0] histogram;
    logic [15:0] error_sum;
    logic [11:0] gain;
    logic [15:0] backlight;
    logic [30:0] gather;
  } step_t;

  typedef struct packed {
    logic [6:0][15:0] window;
    logic [6:0][7:0] weights;
  } row_t;

  typedef struct {
    longint cycle;
    int index;
  } expect_t;

  logic clk;
  logic reset;
  logic [1:0] pass;
  logic row_valid;
  logic row_first;
  logic row_last;
  logic block_active;
  logic signed [6:0][15:0] window;
  logic [6:0][7:0] weights;
  logic [63:0] histogram;
  logic histogram_load;
  config_t active;
  logic result_valid;
  logic signed [15:0] error_sum;
  logic [11:0] gain;
  logic [15:0] backlight;
  logic gather_valid;
  logic signed [30:0] gather;

  gain_lane dut (
    .clk(clk),
    .reset(reset),
    .pass(pass),
    .row_valid(row_valid),
    .row_first(row_first),
    .row_last(row_last),
    .block_active(block_active),
    .window(window),
    .weights(weights),
    .histogram(histogram),
    .histogram_load(histogram_load),
    .active(active),
    .result_valid(result_valid),
    .error_sum(error_sum),
    .gain(gain),
    .backlight(backlight),
    .gather_valid(gather_valid),
    .gather(gather)
  );

  initial clk = 1'b0;
  always #1 clk = !clk;

  // Vectors
  logic [31:0] counts [2];
  logic [$bits(step_t)-1:0] step_words [MAX_STEPS];
  logic [$bits(row_t)-1:0] row_words [MAX_STEPS * KERNEL_TAPS];
  logic [$bits(config_t)-1:0] config_words [MAX_CONFIGS];
  string folder;
  int step_count;

  initial begin
    if (!$value$plusargs("vectors=%s", folder))
      folder = "build/unit";
    $readmemh({folder, "/lane_counts.hex"}, counts);
    $readmemh({folder, "/lane_steps.hex"}, step_words);
    $readmemh({folder, "/lane_rows.hex"}, row_words);
    $readmemh({folder, "/lane_configs.hex"}, config_words);
    step_count = int'(counts[0]);
    if (step_count < 1 || step_count > MAX_STEPS || int'(counts[1]) > MAX_CONFIGS)
      $fatal(1, "gain_lane_tb: bad vector counts %0d and %0d in %s", counts[0], counts[1], folder);
    $display("gain_lane_tb: %0d steps from %s", step_count, folder);
  end

  // Drive the steps and check every cycle
  longint cycle = 0;
  int step_index = 0;
  int row_index = -1;
  int gap_left = 0;
  int reset_left = START_RESET_CYCLES;
  int drain_left = LANE_GAIN_LATENCY + 8;
  int load_index = -1;
  int errors = 0;
  int results_checked = 0;
  int gathers_checked = 0;
  int resets = 0;
  expect_t result_queue [$];
  expect_t gather_queue [$];
  step_t step;
  step_t due;
  row_t row;

  function automatic step_t step_at(int index);
    return step_t'(step_words[index]);
  endfunction

  task automatic fail(string message);
    errors++;
    $display("gain_lane_tb: cycle %0d: ERROR: %s", cycle - 1, message);
    if (errors >= ERROR_LIMIT)
      $fatal(1, "gain_lane_tb FAIL: stopped after %0d errors", errors);
  endtask

  // Drop what a reset in this cycle cuts off, which is anything due later
  task automatic cut_expectations();
    while (result_queue.size() > 0 && result_queue[$].cycle > cycle)
      void'(result_queue.pop_back());
    while (gather_queue.size() > 0 && gather_queue[$].cycle > cycle)
      void'(gather_queue.pop_back());
  endtask

  always @(posedge clk) begin
    // Check what the lane showed in the cycle that just ended, from the first
    // cycle after the first reset edge
    if (cycle > 1) begin
      if (result_queue.size() > 0 && result_queue[0].cycle == cycle - 1) begin
        due = step_at(result_queue[0].index);
        if (result_valid !== 1'b1)
          fail($sformatf("step %0d: result_valid is %b where a result is due", result_queue[0].index, result_valid));
        else if (backlight !== due.backlight || gain !== due.gain)
          fail($sformatf("step %0d: backlight %h gain %h, expected %h %h", result_queue[0].index,
                         backlight, gain, due.backlight, due.gain));
        else if (due.check_error && error_sum !== due.error_sum)
          fail($sformatf("step %0d: error sum %h, expected %h", result_queue[0].index, error_sum, due.error_sum));
        results_checked++;
        void'(result_queue.pop_front());
      end else if (result_valid !== 1'b0) begin
        fail($sformatf("result_valid is %b with no result due", result_valid));
      end

      if (gather_queue.size() > 0 && gather_queue[0].cycle == cycle - 1) begin
        due = step_at(gather_queue[0].index);
        if (gather_valid !== 1'b1)
          fail($sformatf("step %0d: gather_valid is %b where a gather is due", gather_queue[0].index, gather_valid));
        else if (gather !== due.gather)
          fail($sformatf("step %0d: gather %h, expected %h", gather_queue[0].index, gather, due.gather));
        gathers_checked++;
        void'(gather_queue.pop_front());
      end else if (gather_valid !== 1'b0) begin
        fail($sformatf("gather_valid is %b with no gather due", gather_valid));
      end
    end

    // Idle inputs carry noise, which the lane must ignore
    reset <= 1'b0;
    row_valid <= 1'b0;
    row_first <= 1'b0;
    row_last <= 1'b0;
    histogram_load <= 1'b0;
    histogram <= {$urandom, $urandom};
    for (int tap = 0; tap < KERNEL_TAPS; tap++) begin
      window[tap] <= 16'($urandom);
      weights[tap] <= 8'($urandom);
    end
    block_active <= 1'($urandom);
    if (cycle == 0) begin
      pass <= PASS_GAIN;
      active <= config_t'(config_words[0]);
    end

    // Load the histogram of the step whose last row came in the cycle before
    if (load_index >= 0) begin
      histogram_load <= 1'b1;
      histogram <= step_at(load_index).histogram;
      load_index = -1;
    end

    if (reset_left > 0) begin
      reset <= 1'b1;
      reset_left--;
      cut_expectations();
    end else if (step_index < step_count) begin
      step = step_at(step_index);
      if (row_index < 0) begin
        row_index = 0;
        gap_left = int'(step.gap);
      end
      if (gap_left > 0) begin
        gap_left--;
      end else begin
        // Drive one kernel row
        row = row_t'(row_words[KERNEL_TAPS * step_index + row_index]);
        row_valid <= 1'b1;
        row_first <= row_index == 0;
        row_last <= row_index == KERNEL_TAPS - 1;
        block_active <= step.block_active;
        window <= row.window;
        weights <= row.weights;
        if (row_index == 0) begin
          pass <= step.pass;
          active <= config_t'(config_words[step.config_index]);
        end

        if (int'(step.reset_row) == row_index) begin
          // Cut the step short with a reset in the next cycles
          reset_left = RESET_CYCLES;
          resets++;
          row_index = -1;
          step_index++;
        end else if (row_index == KERNEL_TAPS - 1) begin
          if (step.block_active && step.pass == PASS_UPDATE)
            gather_queue.push_back('{cycle + longint'(LANE_GATHER_LATENCY), step_index});
          else if (step.block_active)
            result_queue.push_back('{cycle + longint'(LANE_GAIN_LATENCY), step_index});
          load_index = step_index;
          row_index = -1;
          step_index++;
          if (step_index % 100 == 0)
            $display("gain_lane_tb: %0d steps driven by cycle %0d", step_index, cycle);
        end else begin
          row_index++;
        end
      end
    end else if (drain_left > 0) begin
      drain_left--;
    end else begin
      if (result_queue.size() > 0 || gather_queue.size() > 0)
        fail($sformatf("%0d results and %0d gathers never came", result_queue.size(), gather_queue.size()));
      $display("gain_lane_tb: %0d results and %0d gathers checked, %0d resets, %0d cycles",
               results_checked, gathers_checked, resets, cycle);
      $display("gain_lane_tb: %0d passed, %0d failed", results_checked + gathers_checked - errors, errors);
      if (errors == 0 && results_checked > 0 && gathers_checked > 0)
        $display("gain_lane_tb PASS");
      else
        $fatal(1, "gain_lane_tb FAIL: %0d errors", errors);
      $finish;
    end

    if (cycle > CYCLE_LIMIT)
      $fatal(1, "gain_lane_tb FAIL: no end after %0d cycles", cycle);
    cycle++;
  end

endmodule
