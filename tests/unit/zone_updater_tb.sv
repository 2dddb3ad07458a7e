// Zone updater unit test

module zone_updater_tb;
  import zone_pkg::*;

  localparam int MAX_UPDATES = 4096;
  localparam int MAX_CONFIGS = 256;
  localparam int SPACING = KERNEL_TAPS;
  localparam int RESET_DELAY = 2;
  localparam int RESET_CYCLES = 2;
  localparam int START_RESET_CYCLES = 4;
  localparam int ERROR_LIMIT = 20;
  localparam longint CYCLE_LIMIT = 100000;

  typedef struct packed {
    logic [7:0] gap;
    logic reset;
    logic [7:0] config_index;
    logic [30:0] gather;
    logic [9:0] level;
    logic [9:0] history;
    logic [9:0] new_history;
    logic [9:0] new_level;
  } update_t;

  typedef struct {
    longint cycle;
    int index;
  } expect_t;

  logic clk;
  logic reset;
  logic gather_valid;
  logic signed [30:0] gather;
  logic [9:0] level;
  logic [9:0] history;
  config_t active;
  logic update_valid;
  logic [9:0] new_level;
  logic [9:0] new_history;

  zone_updater dut (
    .clk(clk),
    .reset(reset),
    .gather_valid(gather_valid),
    .gather(gather),
    .level(level),
    .history(history),
    .active(active),
    .update_valid(update_valid),
    .new_level(new_level),
    .new_history(new_history)
  );

  initial clk = 1'b0;
  always #1 clk = !clk;

  // Vectors
  logic [31:0] counts [2];
  logic [$bits(update_t)-1:0] update_words [MAX_UPDATES];
  logic [$bits(config_t)-1:0] config_words [MAX_CONFIGS];
  string folder;
  int update_count;

  initial begin
    if (!$value$plusargs("vectors=%s", folder))
      folder = "build/unit";
    $readmemh({folder, "/updater_counts.hex"}, counts);
    $readmemh({folder, "/updater_steps.hex"}, update_words);
    $readmemh({folder, "/updater_configs.hex"}, config_words);
    update_count = int'(counts[0]);
    if (update_count < 1 || update_count > MAX_UPDATES || int'(counts[1]) > MAX_CONFIGS)
      $fatal(1, "zone_updater_tb: bad vector counts %0d and %0d in %s", counts[0], counts[1], folder);
    $display("zone_updater_tb: %0d updates from %s", update_count, folder);
  end

  // Drive the updates and check every cycle
  longint cycle = 0;
  int update_index = 0;
  int wait_left = 0;
  int reset_left = START_RESET_CYCLES;
  int reset_delay = -1;
  int drain_left = UPDATER_LATENCY + 8;
  int errors = 0;
  int updates_checked = 0;
  int resets = 0;
  bit waiting = 1'b0;
  expect_t queue [$];
  update_t update;
  update_t due;

  function automatic update_t update_at(int index);
    return update_t'(update_words[index]);
  endfunction

  task automatic fail(string message);
    errors++;
    $display("zone_updater_tb: cycle %0d: ERROR: %s", cycle - 1, message);
    if (errors >= ERROR_LIMIT)
      $fatal(1, "zone_updater_tb FAIL: stopped after %0d errors", errors);
  endtask

  always @(posedge clk) begin
    // Check what the updater showed in the cycle that just ended, from the
    // first cycle after the first reset edge
    if (cycle > 1) begin
      if (queue.size() > 0 && queue[0].cycle == cycle - 1) begin
        due = update_at(queue[0].index);
        if (update_valid !== 1'b1)
          fail($sformatf("update %0d: update_valid is %b where an update is due", queue[0].index, update_valid));
        else if (new_level !== due.new_level || new_history !== due.new_history)
          fail($sformatf("update %0d: level %0d history %0d, expected %0d %0d", queue[0].index,
                         new_level, new_history, due.new_level, due.new_history));
        updates_checked++;
        void'(queue.pop_front());
      end else if (update_valid !== 1'b0) begin
        fail($sformatf("update_valid is %b with no update due", update_valid));
      end
    end

    // Idle inputs carry noise, which the updater must ignore
    reset <= 1'b0;
    gather_valid <= 1'b0;
    gather <= 31'($urandom);
    level <= 10'($urandom);
    history <= 10'($urandom);
    if (cycle == 0)
      active <= config_t'(config_words[0]);

    if (reset_delay > 0)
      reset_delay--;
    if (reset_delay == 0) begin
      reset_left = RESET_CYCLES;
      reset_delay = -1;
      resets++;
    end

    if (reset_left > 0) begin
      // Drop what the reset cuts off, which is anything due later
      reset <= 1'b1;
      reset_left--;
      while (queue.size() > 0 && queue[$].cycle > cycle)
        void'(queue.pop_back());
      waiting = 1'b0;
      wait_left = 0;

      // Give the next zone's configuration during reset, so that a zone can
      // come in the first cycle after it
      if (update_index < update_count)
        active <= config_t'(config_words[update_at(update_index).config_index]);
    end else if (update_index < update_count) begin
      update = update_at(update_index);
      // Hold the configuration from the cycle ahead of the zone, as the
      // updater takes its copy of it a cycle late
      if (!waiting) begin
        waiting = 1'b1;
        wait_left += int'(update.gap);
      end
      if (wait_left > 0) begin
        wait_left--;
        if (wait_left == 0)
          active <= config_t'(config_words[update.config_index]);
      end else begin
        gather_valid <= 1'b1;
        gather <= update.gather;
        level <= update.level;
        history <= update.history;
        active <= config_t'(config_words[update.config_index]);
        queue.push_back('{cycle + longint'(UPDATER_LATENCY), update_index});
        if (update.reset)
          reset_delay = RESET_DELAY;
        waiting = 1'b0;
        wait_left = SPACING - 1;
        update_index++;
        if (update_index % 200 == 0)
          $display("zone_updater_tb: %0d updates driven by cycle %0d", update_index, cycle);
      end
    end else if (drain_left > 0) begin
      drain_left--;
    end else begin
      if (queue.size() > 0)
        fail($sformatf("%0d updates never came", queue.size()));
      $display("zone_updater_tb: %0d updates checked, %0d resets, %0d cycles", updates_checked, resets, cycle);
      $display("zone_updater_tb: %0d passed, %0d failed", updates_checked - errors, errors);
      if (errors == 0 && updates_checked > 0)
        $display("zone_updater_tb PASS");
      else
        $fatal(1, "zone_updater_tb FAIL: %0d errors", errors);
      $finish;
    end

    if (cycle > CYCLE_LIMIT)
      $fatal(1, "zone_updater_tb FAIL: no end after %0d cycles", cycle);
    cycle++;
  end

endmodule
