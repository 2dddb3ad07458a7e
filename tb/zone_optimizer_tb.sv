// Zone optimizer testbench

`timescale 1ns / 1ps

module zone_optimizer_tb;

  import zone_pkg::*;

  // Case file sizes
  localparam int STIMULUS_DEPTH = 16384;
  localparam int LEVEL_DEPTH = 4096;
  localparam int FIELD_DEPTH = 8192;
  localparam int MAX_FRAMES = 16;

  // Reset and run limits
  localparam int RESET_CYCLES = 4;
  localparam int SYNCHRONIZER_CYCLES = 2;
  localparam int FRAME_CYCLE_LIMIT = 282000;
  localparam int WATCHDOG_CYCLES = 300000;
  localparam int RUN_CYCLE_LIMIT = 3000000;
  localparam int DRAIN_CYCLES = 2000;
  localparam int LONG_STALL_CYCLES = 60000;

  // The workload's frames run 12 and 1 iterations.
  localparam int WORKLOAD_ITERATION_DIFFERENCE = 11;

  // Workload figures of the RTL at 4 and 5, 6, 7, and 8 to 10 lanes. A run must
  // give exactly one of these pairs, so that a longer drain or pass fails.
  localparam int SCHEDULES = 4;
  localparam int SCHEDULE_FRAME_CYCLES [SCHEDULES] = '{92447, 70047, 64447, 53247};
  localparam int SCHEDULE_ITERATION_CYCLES [SCHEDULES] = '{7233, 5441, 4993, 4097};

  typedef enum int {
    ALWAYS,
    RANDOM,
    LONG_STALLS,
    HOLD
  } handshake_mode_t;

  typedef enum int {
    RUNNING,
    RESET_LOW,
    RESET_RELEASE,
    FIRST_CYCLE
  } reset_phase_t;

  // Ports
  logic clk;
  logic rst_n;
  logic [127:0] hist_tdata;
  logic hist_tvalid;
  logic hist_tlast;
  logic hist_tready;
  logic [63:0] level_tdata;
  logic level_tvalid;
  logic level_tlast;
  logic level_tready;
  logic [63:0] field_tdata;
  logic field_tvalid;
  logic field_tlast;
  logic field_tready;
  logic scan_en;
  logic [15:0] scan_in;
  logic [15:0] scan_out;

  zone_optimizer dut (
    .clk(clk),
    .rst_n(rst_n),
    .hist_tdata(hist_tdata),
    .hist_tvalid(hist_tvalid),
    .hist_tlast(hist_tlast),
    .hist_tready(hist_tready),
    .level_tdata(level_tdata),
    .level_tvalid(level_tvalid),
    .level_tlast(level_tlast),
    .level_tready(level_tready),
    .field_tdata(field_tdata),
    .field_tvalid(field_tvalid),
    .field_tlast(field_tlast),
    .field_tready(field_tready),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Case data
  logic [131:0] stimulus [STIMULUS_DEPTH];
  logic [67:0] level_expected [LEVEL_DEPTH];
  logic [67:0] field_expected [FIELD_DEPTH];
  logic [31:0] counts [3];
  bit frame_header [STIMULUS_DEPTH];
  int frame_number [STIMULUS_DEPTH];
  int stimulus_count;
  int level_count;
  int field_count;
  int frame_headers;
  int level_frame_end [MAX_FRAMES];
  int field_frame_end [MAX_FRAMES];
  int level_frames;
  int field_frames;

  // Run settings
  string test_name;
  string case_root;
  string case_name;
  int seed;
  real period_ns;
  handshake_mode_t hist_mode;
  handshake_mode_t level_mode;
  handshake_mode_t field_mode;
  bit pace_frames;

  // Progress
  int cycle;
  int idle_cycles;
  int hist_index;
  int level_index;
  int field_index;
  int level_frames_seen;
  int field_frames_seen;
  int header_cycle [MAX_FRAMES];
  int level_end_cycle [MAX_FRAMES];
  int field_end_cycle [MAX_FRAMES];
  int resets_done;
  int last_input_cycle;
  int drain_cycles;

  // Reset sequencing
  reset_phase_t phase;
  int phase_edges;
  bit power_on;
  bit reset_request;

  // Output values seen before each edge
  logic seen_hist_tready;
  logic seen_level_tvalid;
  logic seen_level_tlast;
  logic [63:0] seen_level_tdata;
  logic seen_field_tvalid;
  logic seen_field_tlast;
  logic [63:0] seen_field_tdata;

  // Handshake state
  bit hist_waiting;
  bit level_waiting;
  bit field_waiting;
  logic [64:0] level_waiting_beat;
  logic [64:0] field_waiting_beat;
  int level_stall;
  int field_stall;
  bit level_long_stall;
  bit field_long_stall;
  logic [31:0] random_state;

  // Draw from a xorshift generator, which repeats a seed in every simulator
  function automatic logic [31:0] draw();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  function automatic string mode_name(handshake_mode_t mode);
    case (mode)
      ALWAYS: return "always";
      RANDOM: return "random";
      LONG_STALLS: return "long stalls";
      default: return "held";
    endcase
  endfunction

  task automatic fail(string message);
    $display("BENCH FAIL %s", message);
    $error("%s", message);
    $finish;
  endtask

  // Clock
  initial begin : clock
    clk = 1'b0;
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 0.7092;
    forever begin
      #(period_ns / 2.0);
      clk = ~clk;
    end
  end

  // Load one case
  task automatic load_case(string name);
    string folder;
    int frame;
    folder = {case_root, "/", name, "/"};
    counts[0] = 0;
    counts[1] = 0;
    counts[2] = 0;
    $readmemh({folder, "counts.hex"}, counts);
    stimulus_count = counts[0];
    level_count = counts[1];
    field_count = counts[2];
    if (stimulus_count == 0 || level_count == 0 || field_count == 0) begin
      fail($sformatf("case %s has no counts in %scounts.hex", name, folder));
    end
    if (stimulus_count > STIMULUS_DEPTH || level_count > LEVEL_DEPTH || field_count > FIELD_DEPTH) begin
      fail($sformatf("case %s is larger than the testbench holds", name));
    end
    $readmemh({folder, "stimulus.hex"}, stimulus, 0, stimulus_count - 1);
    $readmemh({folder, "expected_level.hex"}, level_expected, 0, level_count - 1);
    $readmemh({folder, "expected_field.hex"}, field_expected, 0, field_count - 1);

    // Find the histogram headers
    frame = 0;
    for (int index = 0; index < stimulus_count; index++) begin
      frame_header[index] = (index == 0 || stimulus[index - 1][128])
          && stimulus[index][127:96] == SYNC_WORD
          && stimulus[index][95:88] == TYPE_HISTOGRAM
          && stimulus[index][79:64] == HISTOGRAM_BEATS;
      frame_number[index] = frame;
      if (frame_header[index]) frame++;
    end
    frame_headers = frame;

    // Find the frame ends of both streams
    level_frames = 0;
    for (int index = 0; index < level_count; index++) begin
      if (level_expected[index][64] && level_frames < MAX_FRAMES) begin
        level_frame_end[level_frames] = index + 1;
        level_frames++;
      end
    end
    field_frames = 0;
    for (int index = 0; index < field_count; index++) begin
      if (field_expected[index][64] && field_frames < MAX_FRAMES) begin
        field_frame_end[field_frames] = index + 1;
        field_frames++;
      end
    end
    if (level_frames != field_frames || level_frames == 0 || level_frames > frame_headers) begin
      fail($sformatf("case %s: %0d level frames, %0d field frames, %0d histogram headers", name,
                     level_frames, field_frames, frame_headers));
    end
    $display("bench: case %s, %0d input beats, %0d level beats, %0d field beats, frames %0d", name,
             stimulus_count, level_count, field_count, level_frames);
  endtask

  // Check one output beat
  task automatic check_level_beat();
    logic [67:0] got;
    got = {3'b000, seen_level_tlast, seen_level_tdata};
    if (level_index >= level_count) begin
      fail($sformatf("level beat %0d: expected no beat, got %h", level_index, got));
    end
    if (got !== level_expected[level_index]) begin
      fail($sformatf("level beat %0d: expected %h, got %h", level_index, level_expected[level_index], got));
    end
    if (seen_level_tlast) begin
      if (level_frames_seen < MAX_FRAMES) level_end_cycle[level_frames_seen] = cycle;
      level_frames_seen++;
      $display("bench: cycle %0d, level frame %0d complete", cycle, level_frames_seen);
    end
    level_index++;
  endtask

  task automatic check_field_beat();
    logic [67:0] got;
    got = {3'b000, seen_field_tlast, seen_field_tdata};
    if (field_index >= field_count) begin
      fail($sformatf("field beat %0d: expected no beat, got %h", field_index, got));
    end
    if (got !== field_expected[field_index]) begin
      fail($sformatf("field beat %0d: expected %h, got %h", field_index, field_expected[field_index], got));
    end
    if (seen_field_tlast) begin
      if (field_frames_seen < MAX_FRAMES) field_end_cycle[field_frames_seen] = cycle;
      field_frames_seen++;
      $display("bench: cycle %0d, field frame %0d complete", cycle, field_frames_seen);
    end
    field_index++;
  endtask

  // Judge the transfers of one rising edge
  task automatic judge_edge();
    bit hist_transfer;
    bit level_transfer;
    bit field_transfer;
    bit closed;
    bit judged;

    cycle++;
    idle_cycles++;
    hist_transfer = hist_tvalid && seen_hist_tready;
    level_transfer = seen_level_tvalid && level_tready;
    field_transfer = seen_field_tvalid && field_tready;

    // Judge the first edge after rst_n falls as usual, because the internal reset only
    // follows it. At power-on the outputs are still undefined at that edge.
    closed = 1'b0;
    judged = 1'b1;
    if (phase == RESET_LOW) begin
      phase_edges++;
      closed = phase_edges > 1;
      judged = !power_on;
    end else if (phase == RESET_RELEASE) begin
      phase_edges++;
      closed = 1'b1;
    end

    // Ports stay closed in reset
    if (closed) begin
      if (hist_transfer || level_transfer || field_transfer) begin
        fail($sformatf("cycle %0d: a transfer completed in reset (hist %0d, level %0d, field %0d)", cycle,
                       hist_transfer, level_transfer, field_transfer));
      end
      hist_waiting = 1'b0;
      level_waiting = 1'b0;
      field_waiting = 1'b0;
      return;
    end
    if (!judged) return;

    // First cycle after reset
    if (phase == FIRST_CYCLE) begin
      if (!hist_transfer) begin
        fail($sformatf("cycle %0d: hist_tready is low in the first cycle after reset", cycle));
      end
      $display("bench: cycle %0d, beat accepted in the first cycle after reset", cycle);
      phase = RUNNING;
    end

    // Outputs hold an offered beat
    if (level_waiting && (!seen_level_tvalid || {seen_level_tlast, seen_level_tdata} !== level_waiting_beat)) begin
      fail($sformatf("level beat %0d: withdrawn or changed before it was accepted", level_index));
    end
    if (field_waiting && (!seen_field_tvalid || {seen_field_tlast, seen_field_tdata} !== field_waiting_beat)) begin
      fail($sformatf("field beat %0d: withdrawn or changed before it was accepted", field_index));
    end
    level_waiting = seen_level_tvalid && !level_tready;
    field_waiting = seen_field_tvalid && !field_tready;
    level_waiting_beat = {seen_level_tlast, seen_level_tdata};
    field_waiting_beat = {seen_field_tlast, seen_field_tdata};

    // Account the transfers
    hist_waiting = hist_tvalid && !hist_transfer;
    if (hist_transfer) begin
      if (frame_header[hist_index] && frame_number[hist_index] < MAX_FRAMES) begin
        header_cycle[frame_number[hist_index]] = cycle;
        $display("bench: cycle %0d, histogram header %0d accepted", cycle, frame_number[hist_index] + 1);
      end
      hist_index++;
      idle_cycles = 0;
    end
    if (level_transfer) begin
      check_level_beat();
      idle_cycles = 0;
    end
    if (field_transfer) begin
      check_field_beat();
      idle_cycles = 0;
    end

    // Watchdog
    if (idle_cycles > WATCHDOG_CYCLES || cycle > RUN_CYCLE_LIMIT) begin
      fail($sformatf("cycle %0d: no progress, at input beat %0d of %0d, level beat %0d of %0d, field beat %0d of %0d",
                     cycle, hist_index, stimulus_count, level_index, level_count, field_index, field_count));
    end
  endtask

  // Hold a frame header until the frames before it have left
  function automatic bit paced_out();
    int frame;
    if (!pace_frames || !frame_header[hist_index] || frame_number[hist_index] == 0) return 1'b0;
    frame = frame_number[hist_index] - 1;
    if (frame >= level_frames) return 1'b0;
    return level_index < level_frame_end[frame] || field_index < field_frame_end[frame];
  endfunction

  // Draw a ready, holding it low through a stall
  function automatic logic draw_ready(string stream, handshake_mode_t mode, inout int stall, inout bit long_stall);
    case (mode)
      ALWAYS: return 1'b1;
      RANDOM: return draw() % 8 < 5;
      LONG_STALLS: begin
        if (long_stall) begin
          long_stall = 1'b0;
          stall = LONG_STALL_CYCLES - 1;
          $display("bench: cycle %0d, %s_tready held low for %0d cycles", cycle, stream, LONG_STALL_CYCLES);
          return 1'b0;
        end
        if (stall > 0) begin
          stall--;
          return 1'b0;
        end
        if (draw() % 64 == 0) begin
          stall = 100 + draw() % 2000;
          return 1'b0;
        end
        return draw() % 8 != 0;
      end
      default: return 1'b0;
    endcase
  endfunction

  // Offer the first input beat of the case
  task automatic restart_case();
    hist_index = 0;
    level_index = 0;
    field_index = 0;
    level_frames_seen = 0;
    field_frames_seen = 0;
    hist_waiting = 1'b0;
    level_waiting = 1'b0;
    field_waiting = 1'b0;
    hist_tvalid = 1'b1;
    {hist_tlast, hist_tdata} = stimulus[0][128:0];
    level_tready = 1'b1;
    field_tready = 1'b1;
  endtask

  // Drive the inputs for the next edge
  task automatic drive_inputs();
    case (phase)
      RUNNING: begin
        if (reset_request) begin
          rst_n = 1'b0;
          phase = RESET_LOW;
          phase_edges = 0;
          reset_request = 1'b0;
          $display("bench: cycle %0d, rst_n asserted", cycle);
          return;
        end
      end
      RESET_LOW: begin
        if (phase_edges == 1) restart_case();
        if (phase_edges == RESET_CYCLES) begin
          rst_n = 1'b1;
          phase = RESET_RELEASE;
          phase_edges = 0;
        end
        return;
      end
      RESET_RELEASE: begin
        if (phase_edges == SYNCHRONIZER_CYCLES) begin
          phase = FIRST_CYCLE;
          power_on = 1'b0;
          resets_done++;
        end else begin
          return;
        end
      end
      default: ;
    endcase

    // Input stream
    if (!hist_waiting && phase != FIRST_CYCLE) begin
      if (hist_index < stimulus_count && !paced_out()
          && (hist_mode == ALWAYS || draw() % 4 != 0)) begin
        hist_tvalid = 1'b1;
        {hist_tlast, hist_tdata} = stimulus[hist_index][128:0];
      end else begin
        hist_tvalid = 1'b0;
        hist_tlast = draw() % 2 == 0;
        hist_tdata = {draw(), draw(), draw(), draw()};
      end
    end

    // Output streams
    level_tready = draw_ready("level", level_mode, level_stall, level_long_stall);
    field_tready = draw_ready("field", field_mode, field_stall, field_long_stall);
  endtask

  // Sample the outputs before the next edge
  task automatic sample_outputs();
    seen_hist_tready = hist_tready;
    seen_level_tvalid = level_tvalid;
    seen_level_tlast = level_tlast;
    seen_level_tdata = level_tdata;
    seen_field_tvalid = field_tvalid;
    seen_field_tlast = field_tlast;
    seen_field_tdata = field_tdata;
  endtask

  // Judge each edge, drive the inputs, then sample the outputs
  initial begin : engine
    rst_n = 1'b1;
    hist_tvalid = 1'b0;
    hist_tlast = 1'b0;
    hist_tdata = '0;
    level_tready = 1'b0;
    field_tready = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    phase = RESET_LOW;
    phase_edges = 0;
    power_on = 1'b1;
    reset_request = 1'b0;
    resets_done = 0;
    cycle = 0;
    idle_cycles = 0;
    hist_index = 0;
    level_index = 0;
    field_index = 0;
    level_frames_seen = 0;
    field_frames_seen = 0;
    hist_waiting = 1'b0;
    level_waiting = 1'b0;
    field_waiting = 1'b0;
    level_waiting_beat = '0;
    field_waiting_beat = '0;
    level_stall = 0;
    field_stall = 0;
    level_long_stall = 1'b0;
    field_long_stall = 1'b0;
    seen_hist_tready = 1'b0;
    seen_level_tvalid = 1'b0;
    seen_level_tlast = 1'b0;
    seen_level_tdata = '0;
    seen_field_tvalid = 1'b0;
    seen_field_tlast = 1'b0;
    seen_field_tdata = '0;

    // Give rst_n a falling edge, which sets the synchronizer's first stage
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 0.7092;
    #(period_ns / 4.0);
    rst_n = 1'b0;

    forever begin
      @(posedge clk);
      judge_edge();
      #(period_ns / 4.0);
      drive_inputs();
      @(negedge clk);
      sample_outputs();
    end
  end

  // Reset the block and wait until it has taken its first beat
  task automatic reset_block();
    reset_request = 1'b1;
    wait (!reset_request);
    wait (phase == RUNNING);
  endtask

  // Print the workload's figures and hold them to the limit and the schedule
  task automatic report_workload();
    int frame_cycles [2];
    int iteration_cycles;
    bit scheduled;
    if (level_frames < 2) fail("the workload case needs two frames");
    for (int frame = 0; frame < 2; frame++) begin
      frame_cycles[frame] = (level_end_cycle[frame] > field_end_cycle[frame] ? level_end_cycle[frame]
                                                                             : field_end_cycle[frame])
                            - header_cycle[frame];
      $display("bench: frame %0d took %0d cycles from its header to its last output beat", frame + 1,
               frame_cycles[frame]);
    end
    iteration_cycles = (frame_cycles[0] - frame_cycles[1]) / WORKLOAD_ITERATION_DIFFERENCE;
    $display("FIGURE frame_cycles %0d", frame_cycles[0]);
    $display("FIGURE iteration_cycles %0d", iteration_cycles);
    if (frame_cycles[0] > FRAME_CYCLE_LIMIT) begin
      fail($sformatf("frame 1 took %0d cycles, over the limit of %0d", frame_cycles[0], FRAME_CYCLE_LIMIT));
    end

    // Match the figures of one lane count
    scheduled = 1'b0;
    for (int schedule = 0; schedule < SCHEDULES; schedule++) begin
      if (frame_cycles[0] == SCHEDULE_FRAME_CYCLES[schedule]
          && iteration_cycles == SCHEDULE_ITERATION_CYCLES[schedule]) begin
        scheduled = 1'b1;
      end
    end
    if (!scheduled) begin
      fail($sformatf("frame_cycles %0d and iteration_cycles %0d are the figures of no lane count", frame_cycles[0],
                     iteration_cycles));
    end
    $display("bench: the workload figures match the schedule");
  endtask

  // Scenario of each run
  initial begin : scenario
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("cases=%s", case_root)) case_root = "tests/cases";
    random_state = 32'h9E37_79B9 ^ (seed * 32'h0101_0101 + 32'h1);
    hist_mode = RANDOM;
    level_mode = RANDOM;
    field_mode = RANDOM;
    pace_frames = 1'b0;
    case (test_name)
      "workload": begin
        case_name = "workload";
        hist_mode = ALWAYS;
        level_mode = ALWAYS;
        field_mode = ALWAYS;
        pace_frames = 1'b1;
      end
      "level_stall": begin
        case_name = "backpressure";
        level_mode = LONG_STALLS;
        field_mode = ALWAYS;
      end
      "field_stall": begin
        case_name = "backpressure";
        level_mode = ALWAYS;
        field_mode = LONG_STALLS;
      end
      "config_change", "config_first", "malformed", "iterations", "extremes", "random", "kernels": begin
        case_name = test_name;
      end
      "reset_hist", "reset_streams": begin
        case_name = "short";
      end
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    $display("bench: test %s, seed %0d, clock %0.4f ns, input %s, level %s, field %s", test_name, seed, period_ns,
             mode_name(hist_mode), mode_name(level_mode), mode_name(field_mode));
    load_case(case_name);
    wait (resets_done == 1);

    // Stall one output for longer than a frame takes, in the middle of its first frame
    if (test_name == "level_stall") begin
      wait (level_index == level_frame_end[0] / 2);
      level_long_stall = 1'b1;
    end
    if (test_name == "field_stall") begin
      wait (field_index == field_frame_end[0] / 2);
      field_long_stall = 1'b1;
    end

    // Cut the run with resets
    if (test_name == "reset_hist") begin
      wait (hist_index > stimulus_count / 2 && !frame_header[hist_index]);
      $display("bench: reset in input beat %0d of %0d", hist_index, stimulus_count);
      reset_block();
    end
    if (test_name == "reset_streams") begin
      field_mode = HOLD;
      wait (level_index == level_frame_end[0] * 2 / 5);
      $display("bench: reset in level beat %0d, field held", level_index);
      reset_block();
      level_mode = HOLD;
      field_mode = RANDOM;
      wait (field_index == field_frame_end[0] / 2);
      $display("bench: reset in field beat %0d, level held", field_index);
      reset_block();
      level_mode = RANDOM;
    end

    // Run to the end, then check that nothing more comes out for longer than the last frame took
    wait (hist_index == stimulus_count);
    last_input_cycle = cycle;
    wait (level_index == level_count && field_index == field_count);
    drain_cycles = DRAIN_CYCLES + (cycle - last_input_cycle) * 11 / 10;
    $display("bench: cycle %0d, every beat of the case has passed, watching %0d more cycles", cycle, drain_cycles);
    level_mode = ALWAYS;
    field_mode = ALWAYS;
    repeat (drain_cycles) @(posedge clk);
    $display("bench: cycle %0d, nothing more came out", cycle);
    if (test_name == "workload") report_workload();
    $display("BENCH PASS");
    $finish;
  end

endmodule
