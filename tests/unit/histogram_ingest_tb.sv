// Histogram ingest unit test

module histogram_ingest_tb;

  localparam longint CYCLE_LIMIT = 300000;
  localparam int BEATS = 1024;

  typedef enum int {
    BUFFER_FREE,
    BUFFER_FULL,
    BUFFER_ACTIVE
  } buffer_state_t;

  logic         clk;
  logic         reset;
  logic         scan_en;
  logic         beat_write;
  logic [9:0]   beat_index;
  logic [127:0] beat_data;
  logic         frame_good;
  logic         frame_abort;
  logic         frame_start;
  logic         frame_release;
  logic         buffer_free;
  logic         frame_waiting;
  logic         active_buffer;
  logic [3:0]   write_enable;
  logic         write_buffer;
  logic [7:0]   write_address;
  logic [127:0] write_data;

  histogram_ingest u_ingest (
    .clk(clk),
    .reset(reset),
    .scan_en(scan_en),
    .beat_write(beat_write),
    .beat_index(beat_index),
    .beat_data(beat_data),
    .frame_good(frame_good),
    .frame_abort(frame_abort),
    .frame_start(frame_start),
    .frame_release(frame_release),
    .buffer_free(buffer_free),
    .frame_waiting(frame_waiting),
    .active_buffer(active_buffer),
    .write_enable(write_enable),
    .write_buffer(write_buffer),
    .write_address(write_address),
    .write_data(write_data)
  );

  buffer_state_t model_state [2];
  logic          model_write_pointer;
  logic          model_read_pointer;
  logic          model_active;
  logic [127:0]  memory [2][4][256];
  logic [127:0]  frame_data [BEATS];
  logic [127:0]  full_words [$];
  logic          write_pending;
  logic [9:0]    pending_index;
  logic [127:0]  pending_data;
  logic          pending_buffer;
  int            errors;
  int            checks;
  int            cases;
  int            frames_good;
  int            frames_aborted;
  int            gated_edges;
  int            coincident_starts;
  int            gap_percent;
  longint        cycle;
  logic          auto_sequencer;
  logic          frame_running;
  int            run_cycles;

  always #5 clk = ~clk;

  always @(posedge u_ingest.gated_clk) begin
    gated_edges++;
  end

  // Report one check
  function automatic void check(input logic condition, input string message);
    checks++;
    if (condition !== 1'b1) begin
      errors++;
      $display("histogram_ingest_tb: cycle %0d: ERROR: %s", cycle, message);
    end
  endfunction

  function automatic void model_reset();
    model_state[0] = BUFFER_FREE;
    model_state[1] = BUFFER_FREE;
    model_write_pointer = 1'b0;
    model_read_pointer = 1'b0;
    model_active = 1'b0;
    write_pending = 1'b0;
    full_words.delete();
  endfunction

  // Compare with the buffer model, then advance it
  always @(posedge clk) begin
    logic [127:0] stored;
    cycle++;
    if (cycle > CYCLE_LIMIT) begin
      $fatal(1, "histogram_ingest_tb FAIL: no progress after %0d cycles", cycle);
    end
    if (!reset) begin
      check(!$isunknown({buffer_free, frame_waiting, active_buffer, write_enable, write_buffer}), "control output unknown");
      check(buffer_free === (model_state[model_write_pointer] == BUFFER_FREE), "buffer_free differs from the model");
      check(frame_waiting === ((model_state[0] == BUFFER_FULL) || (model_state[1] == BUFFER_FULL)), "frame_waiting differs from the model");
      if ((model_state[0] == BUFFER_ACTIVE) || (model_state[1] == BUFFER_ACTIVE)) begin
        check(active_buffer === model_active, "active_buffer differs from the model");
      end
      if (write_pending) begin
        check(write_enable === 4'b0001 << pending_index[1:0], $sformatf("write_enable %b for beat %0d", write_enable, pending_index));
        check(write_address === pending_index[9:2], $sformatf("write_address %0d for beat %0d", write_address, pending_index));
        check(write_buffer === pending_buffer, $sformatf("write_buffer %0d for beat %0d", write_buffer, pending_index));
        check(write_data === pending_data, $sformatf("write_data for beat %0d", pending_index));
      end
      else begin
        check(write_enable === 4'b0000, "write without a beat");
      end
      for (int bank = 0; bank < 4; bank++) begin
        if (write_enable[bank] === 1'b1) begin
          memory[write_buffer][bank][write_address] = write_data;
        end
      end
    end
    if (!reset && frame_good && frame_start) begin
      coincident_starts++;
    end
    write_pending = !reset && beat_write;
    pending_index = beat_index;
    pending_data = beat_data;
    pending_buffer = model_write_pointer;
    if (reset) begin
      model_reset();
    end
    else begin
      if (frame_release && (model_state[model_active] == BUFFER_ACTIVE)) begin
        model_state[model_active] = BUFFER_FREE;
      end
      if (frame_start && (model_state[model_read_pointer] == BUFFER_FULL)) begin
        model_state[model_read_pointer] = BUFFER_ACTIVE;
        model_active = model_read_pointer;
        model_read_pointer = !model_read_pointer;
        for (int beat = 0; beat < BEATS; beat++) begin
          stored = full_words.pop_front();
          check(memory[model_active][beat % 4][beat / 4] === stored, $sformatf("buffer %0d holds a wrong word for beat %0d at frame start", model_active, beat));
        end
      end
      if (frame_good) begin
        check(model_state[model_write_pointer] == BUFFER_FREE, "frame_good into a buffer that is not free");
        model_state[model_write_pointer] = BUFFER_FULL;
        model_write_pointer = !model_write_pointer;
      end
    end
  end

  // Start and release frames as the sequencer would
  always @(negedge clk) begin
    if (auto_sequencer) begin
      frame_start <= 1'b0;
      frame_release <= 1'b0;
      if (frame_running) begin
        run_cycles--;
        if (run_cycles <= 0) begin
          frame_release <= 1'b1;
          frame_running = 1'b0;
        end
      end
      else if (frame_waiting && ($urandom_range(99) < 10)) begin
        frame_start <= 1'b1;
        frame_running = 1'b1;
        run_cycles = $urandom_range(3000, 1);
      end
      else if (!frame_waiting && ($urandom_range(99) < 2)) begin
        frame_start <= 1'b1;
      end
      else if ($urandom_range(99) < 2) begin
        frame_release <= 1'b1;
      end
    end
  end

  // Test steps
  task automatic begin_case(input string name);
    cases++;
    $display("histogram_ingest_tb: case %0d: %s (cycle %0d, %0d checks so far)", cases, name, cycle, checks);
  endtask

  task automatic idle(input int count);
    repeat (count) begin
      @(negedge clk);
    end
  endtask

  // Send a frame as the decoder does, ending good or with an abort at beat abort_beat
  task automatic send_frame(input logic good, input int abort_beat, input int stop_beat);
    while (!buffer_free) begin
      @(negedge clk);
    end
    for (int beat = 0; beat < BEATS; beat++) begin
      while ($urandom_range(99) < gap_percent) begin
        @(negedge clk);
      end
      if (beat == stop_beat) begin
        return;
      end
      beat_write = 1'b1;
      beat_index = 10'(beat);
      beat_data = {$urandom(), $urandom(), $urandom(), $urandom()};
      frame_data[beat] = beat_data;
      frame_good = good && (beat == BEATS - 1);
      frame_abort = !good && (beat == abort_beat);
      @(negedge clk);
      beat_write = 1'b0;
      frame_good = 1'b0;
      frame_abort = 1'b0;
      beat_index = 10'($urandom());
      beat_data = {$urandom(), $urandom(), $urandom(), $urandom()};
      if (!good && (beat == abort_beat)) begin
        frames_aborted++;
        return;
      end
    end
    for (int beat = 0; beat < BEATS; beat++) begin
      full_words.push_back(frame_data[beat]);
    end
    frames_good++;
  endtask

  task automatic pulse(ref logic signal);
    signal = 1'b1;
    @(negedge clk);
    signal = 1'b0;
    @(negedge clk);
  endtask

  task automatic expect_state(input logic free, input logic waiting, input string label);
    @(negedge clk);
    check(buffer_free === free, $sformatf("%s: buffer_free %b, expected %b", label, buffer_free, free));
    check(frame_waiting === waiting, $sformatf("%s: frame_waiting %b, expected %b", label, frame_waiting, waiting));
  endtask

  task automatic apply_reset(input int length);
    reset = 1'b1;
    idle(length);
    reset = 1'b0;
    @(negedge clk);
  endtask

  initial begin
    int edges_before;

    clk = 1'b0;
    reset = 1'b1;
    scan_en = 1'b0;
    beat_write = 1'b0;
    beat_index = '0;
    beat_data = '0;
    frame_good = 1'b0;
    frame_abort = 1'b0;
    frame_start = 1'b0;
    frame_release = 1'b0;
    errors = 0;
    checks = 0;
    cases = 0;
    frames_good = 0;
    frames_aborted = 0;
    gated_edges = 0;
    coincident_starts = 0;
    gap_percent = 0;
    cycle = 0;
    auto_sequencer = 1'b0;
    frame_running = 1'b0;
    model_reset();

    // Power up with the clock gate closed and the write pointer on buffer B
    force u_ingest.write_enable_q = 4'b0000;
    force u_ingest.write_pointer_q = 1'b1;
    #1;
    release u_ingest.write_enable_q;
    release u_ingest.write_pointer_q;
    idle(4);
    reset = 1'b0;

    begin_case("state after reset");
    expect_state(1'b1, 1'b0, "after reset");

    begin_case("clock gated while idle");
    edges_before = gated_edges;
    idle(20);
    check(gated_edges == edges_before, $sformatf("%0d gated clock edges while idle", gated_edges - edges_before));

    begin_case("one good frame fills buffer A");
    send_frame(1'b1, 0, -1);
    expect_state(1'b1, 1'b1, "one frame");

    begin_case("second good frame fills buffer B");
    gap_percent = 30;
    send_frame(1'b1, 0, -1);
    expect_state(1'b0, 1'b1, "both buffers full");

    begin_case("frame start makes buffer A active");
    pulse(frame_start);
    check(active_buffer === 1'b0, "active buffer after the first start");
    expect_state(1'b0, 1'b1, "A active, B full");

    begin_case("release frees buffer A");
    pulse(frame_release);
    expect_state(1'b1, 1'b1, "A free, B full");

    begin_case("aborted frame leaves buffer A free");
    send_frame(1'b0, 700, -1);
    expect_state(1'b1, 1'b1, "after abort");

    begin_case("good frame overwrites the aborted one");
    gap_percent = 0;
    send_frame(1'b1, 0, -1);
    expect_state(1'b0, 1'b1, "both full again");

    begin_case("frame start on buffer B, then A");
    pulse(frame_start);
    check(active_buffer === 1'b1, "active buffer B");
    pulse(frame_release);
    expect_state(1'b1, 1'b1, "B free, A full, write pointer on B");
    pulse(frame_start);
    check(active_buffer === 1'b0, "active buffer A");
    expect_state(1'b1, 1'b0, "A active, B free, write pointer on B");

    begin_case("start and release without a frame are ignored");
    pulse(frame_start);
    check(active_buffer === 1'b0, "active buffer moved by a start without a full buffer");
    pulse(frame_release);
    expect_state(1'b1, 1'b0, "A released");
    pulse(frame_release);
    pulse(frame_start);
    expect_state(1'b1, 1'b0, "spurious start and release");

    begin_case("frame good and frame start in one cycle");
    send_frame(1'b1, 0, -1);
    gap_percent = 0;
    fork
      send_frame(1'b1, 0, -1);
      begin
        while (!(beat_write && (beat_index == 10'd1023))) begin
          @(negedge clk);
          #1;
        end
        frame_start = 1'b1;
        @(negedge clk);
        frame_start = 1'b0;
      end
    join
    check(coincident_starts == 1, "frame_good and frame_start did not meet in one cycle");
    expect_state(1'b0, 1'b1, "one active, one full");
    pulse(frame_release);
    pulse(frame_start);
    pulse(frame_release);
    expect_state(1'b1, 1'b0, "both consumed");

    begin_case("reset with one buffer active and a frame half written");
    send_frame(1'b1, 0, -1);
    pulse(frame_start);
    send_frame(1'b1, 0, 300);
    beat_write = 1'b1;
    beat_index = 10'd300;
    apply_reset(3);
    beat_write = 1'b0;
    full_words.delete();
    expect_state(1'b1, 1'b0, "after reset");
    check(write_enable === 4'b0000, "write after reset");

    begin_case("scan enable opens the gate without changing the state");
    scan_en = 1'b1;
    edges_before = gated_edges;
    idle(10);
    check(gated_edges == edges_before + 10, $sformatf("%0d gated clock edges in 10 cycles with scan enable", gated_edges - edges_before));
    send_frame(1'b1, 0, -1);
    expect_state(1'b1, 1'b1, "frame with scan enable");
    scan_en = 1'b0;
    pulse(frame_start);
    pulse(frame_release);

    begin_case("random frames with a running sequencer");
    auto_sequencer = 1'b1;
    for (int frame = 0; frame < 24; frame++) begin
      gap_percent = $urandom_range(60);
      if ($urandom_range(3) == 0) begin
        send_frame(1'b0, $urandom_range(BEATS - 1), -1);
      end
      else begin
        send_frame(1'b1, 0, -1);
      end
      idle($urandom_range(20));
      if (frame == 12) begin
        @(negedge clk);
        reset = 1'b1;
        frame_running = 1'b0;
        idle(4);
        reset = 1'b0;
        $display("histogram_ingest_tb: reset among random frames (cycle %0d)", cycle);
      end
    end
    while (frame_waiting || frame_running) begin
      @(negedge clk);
    end
    auto_sequencer = 1'b0;
    idle(4);
    expect_state(1'b1, 1'b0, "after random frames");

    begin_case("end of test");
    check(full_words.size() == 0, $sformatf("%0d good frames never started", full_words.size() / BEATS));
    $display("histogram_ingest_tb: %0d cases, %0d checks, %0d good and %0d aborted frames, %0d cycles", cases, checks, frames_good, frames_aborted, cycle);
    $display("histogram_ingest_tb: %0d passed, %0d failed", checks - errors, errors);
    if (errors == 0) begin
      $display("histogram_ingest_tb PASS");
      $finish;
    end
    else begin
      $fatal(1, "histogram_ingest_tb FAIL: %0d errors", errors);
    end
  end

endmodule
