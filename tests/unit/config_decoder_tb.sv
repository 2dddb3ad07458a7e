// Configuration decoder unit test

module config_decoder_tb;

  import zone_pkg::*;

  localparam longint CYCLE_LIMIT = 400000;

  typedef enum int {
    KIND_OTHER,
    KIND_HISTOGRAM_DATA,
    KIND_CONFIG_DATA
  } beat_kind_t;

  typedef struct {
    logic [127:0] data;
    logic         last;
    beat_kind_t   kind;
  } beat_t;

  typedef enum int {
    EVENT_WRITE,
    EVENT_GOOD,
    EVENT_ABORT
  } event_kind_t;

  typedef struct {
    event_kind_t  kind;
    logic [9:0]   index;
    logic [127:0] data;
  } event_t;

  typedef enum int {
    ERROR_NONE,
    ERROR_EARLY,
    ERROR_LATE,
    ERROR_HEADER_LAST
  } error_t;

  logic         clk;
  logic         reset;
  logic [127:0] hist_tdata;
  logic         hist_tvalid;
  logic         hist_tlast;
  logic         hist_tready;
  logic         buffer_free;
  logic         frame_waiting;
  logic         frame_start;
  logic         frame_release;
  logic         beat_write;
  logic [9:0]   beat_index;
  logic [127:0] beat_data;
  logic         frame_good;
  logic         frame_abort;
  config_t      active_config;
  logic         active_buffer;
  logic [3:0]   write_enable;
  logic         write_buffer;
  logic [7:0]   write_address;
  logic [127:0] write_data;

  config_decoder u_decoder (
    .clk(clk),
    .reset(reset),
    .scan_en(1'b0),
    .hist_tdata(hist_tdata),
    .hist_tvalid(hist_tvalid),
    .hist_tlast(hist_tlast),
    .hist_tready(hist_tready),
    .buffer_free(buffer_free),
    .frame_waiting(frame_waiting),
    .frame_start(frame_start),
    .beat_write(beat_write),
    .beat_index(beat_index),
    .beat_data(beat_data),
    .frame_good(frame_good),
    .frame_abort(frame_abort),
    .active_config(active_config)
  );

  histogram_ingest u_ingest (
    .clk(clk),
    .reset(reset),
    .scan_en(1'b0),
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

  beat_t      send_queue[$];
  event_t     expected_events[$];
  config_t    frame_configs[$];
  config_t    expected_shadow;
  config_t    start_expected;
  beat_kind_t current_kind;
  int         valid_percent;
  int         errors;
  int         checks;
  int         cases;
  int         transfers;
  int         data_transfers;
  longint     cycle;
  logic       accepted;
  logic       reset_last;
  logic       start_pending;
  logic       auto_sequencer;
  logic       frame_running;
  int         run_cycles;

  always #5 clk = ~clk;

  // Report one check
  function automatic void check(input logic condition, input string message);
    checks++;
    if (condition !== 1'b1) begin
      errors++;
      $display("config_decoder_tb: cycle %0d: ERROR: %s", cycle, message);
    end
  endfunction

  // Model the register map of the interface document
  function automatic config_t model_reset();
    config_t value;
    value = '0;
    value.weight[24] = 8'h80;
    for (int bin = 0; bin < 8; bin++) begin
      value.bin_code[bin] = 8'(32 * bin + 16);
    end
    value.target = 16'd16384;
    value.dark_bin = 3'd1;
    value.b0 = 12'h400;
    value.level_init = 10'd512;
    value.iterations = 4'd12;
    return value;
  endfunction

  function automatic void model_write(ref config_t value, input logic [7:0] address, input logic [15:0] data);
    if (address <= 8'h30) begin
      value.weight[address] = data[7:0];
    end
    else if ((address >= 8'h40) && (address <= 8'h47)) begin
      value.bin_code[address - 8'h40] = data[7:0];
    end
    else begin
      case (address)
        8'h50: value.target = data;
        8'h51: value.dark_bin = data[2:0];
        8'h52: value.halo_floor = data;
        8'h53: value.alpha = data[7:0];
        8'h54: value.clip_shift = data[4:0];
        8'h55: value.beta = data[7:0];
        8'h56: value.halo_shift = data[4:0];
        8'h57: value.mu = data[7:0];
        8'h58: value.step_shift = data[4:0];
        8'h59: value.b0 = data[11:0];
        8'h5A: value.b1 = data[11:0];
        8'h5B: value.a1 = data[11:0];
        8'h5C: value.level_init = data[9:0];
        8'h5D: value.iterations = (data[3:0] == 4'd0) ? 4'd1 : (data[3:0] > 4'd12) ? 4'd12 : data[3:0];
        default: begin
        end
      endcase
    end
  endfunction

  function automatic void model_beat(ref config_t value, input logic [127:0] data);
    for (int slot = 0; slot < 4; slot++) begin
      model_write(value, data[32 * slot + 24 +: 8], data[32 * slot +: 16]);
    end
  endfunction

  // Build beats
  function automatic logic [127:0] random_word();
    return {$urandom(), $urandom(), $urandom(), $urandom()};
  endfunction

  function automatic logic [127:0] make_header(input logic [31:0] sync, input logic [7:0] kind, input logic [15:0] count);
    logic [127:0] data;
    data = random_word();
    data[127:96] = sync;
    data[95:88] = kind;
    data[79:64] = count;
    return data;
  endfunction

  function automatic logic [7:0] random_address();
    int pick;
    pick = $urandom_range(99);
    if (pick < 35) begin
      return 8'($urandom_range(8'h30));
    end
    else if (pick < 50) begin
      return 8'($urandom_range(8'h47, 8'h40));
    end
    else if (pick < 80) begin
      return 8'($urandom_range(8'h5D, 8'h50));
    end
    else if (pick < 90) begin
      return 8'hFF;
    end
    else begin
      case ($urandom_range(3))
        0: return 8'($urandom_range(8'h3F, 8'h31));
        1: return 8'($urandom_range(8'h4F, 8'h48));
        2: return 8'($urandom_range(8'hFE, 8'h5E));
        default: return 8'hFF;
      endcase
    end
  endfunction

  function automatic logic [127:0] make_writes(input logic [7:0] address [4], input logic [15:0] data [4]);
    logic [127:0] beat;
    beat = random_word();
    for (int slot = 0; slot < 4; slot++) begin
      beat[32 * slot + 24 +: 8] = address[slot];
      beat[32 * slot +: 16] = data[slot];
    end
    return beat;
  endfunction

  function automatic logic [127:0] random_config_beat();
    logic [7:0] address [4];
    logic [15:0] data [4];
    for (int slot = 0; slot < 4; slot++) begin
      address[slot] = random_address();
      data[slot] = 16'($urandom());
    end
    return make_writes(address, data);
  endfunction

  function automatic void push_beat(input logic [127:0] data, input logic last, input beat_kind_t kind);
    beat_t beat;
    beat.data = data;
    beat.last = last;
    beat.kind = kind;
    send_queue.push_back(beat);
  endfunction

  function automatic void push_event(input event_kind_t kind, input int index, input logic [127:0] data);
    event_t item;
    item.kind = kind;
    item.index = 10'(index);
    item.data = data;
    expected_events.push_back(item);
  endfunction

  // Queue a configuration packet and predict the shadow registers
  function automatic void queue_config(input logic [127:0] beats [$], input error_t error, input int error_beat, input int extra);
    int count;
    count = beats.size();
    push_beat(make_header(SYNC_WORD, TYPE_CONFIG, 16'(count)), error == ERROR_HEADER_LAST, KIND_OTHER);
    if (error == ERROR_HEADER_LAST) begin
      return;
    end
    for (int beat = 0; beat < count; beat++) begin
      if ((error == ERROR_EARLY) && (beat == error_beat)) begin
        push_beat(beats[beat], 1'b1, KIND_CONFIG_DATA);
        return;
      end
      if ((error == ERROR_LATE) && (beat == count - 1)) begin
        push_beat(beats[beat], 1'b0, KIND_CONFIG_DATA);
        for (int drop = 0; drop < extra; drop++) begin
          push_beat(random_config_beat(), drop == extra - 1, KIND_OTHER);
        end
        return;
      end
      push_beat(beats[beat], beat == count - 1, KIND_CONFIG_DATA);
      model_beat(expected_shadow, beats[beat]);
    end
  endfunction

  function automatic void queue_random_config(input int count, input error_t error, input int error_beat, input int extra);
    logic [127:0] beats [$];
    for (int beat = 0; beat < count; beat++) begin
      beats.push_back(random_config_beat());
    end
    queue_config(beats, error, error_beat, extra);
  endfunction

  // Queue a histogram frame and predict the decoder's events
  function automatic void queue_histogram(input error_t error, input int error_beat, input int extra);
    logic [127:0] data;
    push_beat(make_header(SYNC_WORD, TYPE_HISTOGRAM, 16'(HISTOGRAM_BEATS)), error == ERROR_HEADER_LAST, KIND_OTHER);
    if (error == ERROR_HEADER_LAST) begin
      push_event(EVENT_ABORT, 0, '0);
      return;
    end
    for (int beat = 0; beat < HISTOGRAM_BEATS; beat++) begin
      data = random_word();
      push_event(EVENT_WRITE, beat, data);
      if ((error == ERROR_EARLY) && (beat == error_beat)) begin
        push_beat(data, 1'b1, KIND_HISTOGRAM_DATA);
        push_event(EVENT_ABORT, 0, '0);
        return;
      end
      push_beat(data, (beat == HISTOGRAM_BEATS - 1) && (error == ERROR_NONE), KIND_HISTOGRAM_DATA);
    end
    if (error == ERROR_LATE) begin
      push_event(EVENT_ABORT, 0, '0);
      for (int drop = 0; drop < extra; drop++) begin
        push_beat(random_word(), drop == extra - 1, KIND_OTHER);
      end
      return;
    end
    push_event(EVENT_GOOD, 0, '0);
    frame_configs.push_back(expected_shadow);
  endfunction

  // Queue a packet that must be dropped whole
  function automatic void queue_dropped(input logic [127:0] header, input int beats);
    push_beat(header, beats == 0, KIND_OTHER);
    for (int beat = 0; beat < beats; beat++) begin
      if (beat % 3 == 1) begin
        push_beat(make_header(SYNC_WORD, TYPE_CONFIG, 16'd1), beat == beats - 1, KIND_OTHER);
      end
      else begin
        push_beat(random_config_beat(), beat == beats - 1, KIND_OTHER);
      end
    end
  endfunction

  // Drive the stream with random gaps
  always @(negedge clk) begin
    beat_t beat;
    if (!hist_tvalid || accepted) begin
      if ((send_queue.size() != 0) && ($urandom_range(99) < valid_percent)) begin
        beat = send_queue.pop_front();
        hist_tvalid <= 1'b1;
        hist_tdata <= beat.data;
        hist_tlast <= beat.last;
        current_kind = beat.kind;
      end
      else begin
        hist_tvalid <= 1'b0;
        hist_tdata <= random_word();
        hist_tlast <= 1'($urandom());
        current_kind = KIND_OTHER;
      end
    end
  end

  // Start and release frames as the sequencer would
  always @(negedge clk) begin
    if (auto_sequencer) begin
      frame_start <= 1'b0;
      frame_release <= 1'b0;
    end
    if (auto_sequencer && !reset) begin
      if (frame_running) begin
        run_cycles--;
        if (run_cycles <= 0) begin
          frame_release <= 1'b1;
          frame_running = 1'b0;
        end
      end
      else if (frame_waiting && ($urandom_range(99) < 20)) begin
        frame_start <= 1'b1;
        frame_running = 1'b1;
        run_cycles = $urandom_range(300, 1);
      end
    end
  end

  // Check every cycle
  always @(posedge clk) begin
    event_t item;
    cycle++;
    if (cycle > CYCLE_LIMIT) begin
      $fatal(1, "config_decoder_tb FAIL: no progress after %0d cycles", cycle);
    end
    accepted = hist_tvalid && hist_tready;
    if (reset) begin
      check(hist_tready === 1'b0, "hist_tready high in reset");
    end
    else begin
      check(!$isunknown({hist_tready, beat_write, frame_good, frame_abort, buffer_free, frame_waiting}), "control output unknown");
      check(!$isunknown(active_config), "active configuration unknown");
      if (reset_last) begin
        check(hist_tready === 1'b1, "hist_tready low in the first cycle after reset");
        if (hist_tvalid) begin
          check(accepted, "beat not accepted in the first cycle after reset");
        end
      end
    end
    if (accepted) begin
      transfers++;
      if (current_kind == KIND_HISTOGRAM_DATA) begin
        data_transfers++;
        check(buffer_free === 1'b1, "histogram beat accepted while its buffer is not free");
      end
      if (current_kind == KIND_CONFIG_DATA) begin
        data_transfers++;
        check(frame_waiting === 1'b0, "configuration beat accepted while a frame waits");
      end
    end
    if (beat_write) begin
      if ((expected_events.size() == 0) || (expected_events[0].kind != EVENT_WRITE)) begin
        check(1'b0, $sformatf("unexpected beat write, index %0d", beat_index));
      end
      else begin
        item = expected_events.pop_front();
        check(beat_index === item.index, $sformatf("beat index %0d, expected %0d", beat_index, item.index));
        check(beat_data === item.data, $sformatf("beat data of index %0d", item.index));
      end
    end
    if (frame_good) begin
      check(beat_write && (beat_index == 10'd1023), "frame_good without the last beat's write");
      if ((expected_events.size() == 0) || (expected_events[0].kind != EVENT_GOOD)) begin
        check(1'b0, "unexpected frame_good");
      end
      else begin
        void'(expected_events.pop_front());
      end
    end
    if (frame_abort) begin
      if ((expected_events.size() == 0) || (expected_events[0].kind != EVENT_ABORT)) begin
        check(1'b0, "unexpected frame_abort");
      end
      else begin
        void'(expected_events.pop_front());
      end
    end
    if (start_pending) begin
      check(active_config === start_expected, "active configuration differs from the expected one at frame start");
    end
    start_pending = frame_start;
    if (frame_start) begin
      if (frame_waiting) begin
        if (frame_configs.size() == 0) begin
          check(1'b0, "frame started that the bench did not send");
        end
        else begin
          start_expected = frame_configs.pop_front();
        end
      end
      else begin
        start_expected = expected_shadow;
      end
    end
    reset_last = reset;
  end

  // Test steps
  task automatic begin_case(input string name);
    cases++;
    $display("config_decoder_tb: case %0d: %s (cycle %0d, %0d checks so far)", cases, name, cycle, checks);
  endtask

  task automatic wait_idle();
    while ((send_queue.size() != 0) || hist_tvalid) begin
      @(negedge clk);
    end
    repeat (4) begin
      @(negedge clk);
    end
  endtask

  task automatic pulse_start();
    @(negedge clk);
    frame_start = 1'b1;
    @(negedge clk);
    frame_start = 1'b0;
    @(negedge clk);
  endtask

  task automatic pulse_release();
    @(negedge clk);
    frame_release = 1'b1;
    @(negedge clk);
    frame_release = 1'b0;
  endtask

  task automatic check_shadow(input string label);
    wait_idle();
    check(!frame_waiting, $sformatf("%s: a frame waits", label));
    pulse_start();
    check(active_config === expected_shadow, $sformatf("%s: active configuration", label));
  endtask

  task automatic consume_frames();
    wait_idle();
    while (frame_waiting) begin
      pulse_start();
      pulse_release();
    end
  endtask

  task automatic apply_reset(input int length);
    @(negedge clk);
    reset = 1'b1;
    @(negedge clk);
    foreach (send_queue[index]) begin
      send_queue[index].kind = KIND_OTHER;
    end
    current_kind = KIND_OTHER;
    expected_events.delete();
    frame_configs.delete();
    expected_shadow = model_reset();
    frame_running = 1'b0;
    repeat (length - 1) begin
      @(negedge clk);
    end
    reset = 1'b0;
  endtask

  task automatic wait_data_transfers(input int count);
    int target;
    target = data_transfers + count;
    while (data_transfers < target) begin
      @(negedge clk);
    end
  endtask

  initial begin
    logic [7:0] address [4];
    logic [15:0] data [4];
    logic [127:0] beats [$];
    logic [15:0] iteration_values [8];
    int held_transfers;
    int count;

    clk = 1'b0;
    reset = 1'b1;
    hist_tvalid = 1'b0;
    hist_tdata = '0;
    hist_tlast = 1'b0;
    frame_start = 1'b0;
    frame_release = 1'b0;
    valid_percent = 100;
    errors = 0;
    checks = 0;
    cases = 0;
    transfers = 0;
    data_transfers = 0;
    cycle = 0;
    accepted = 1'b0;
    reset_last = 1'b0;
    start_pending = 1'b0;
    auto_sequencer = 1'b0;
    frame_running = 1'b0;
    current_kind = KIND_OTHER;
    expected_shadow = model_reset();
    repeat (4) begin
      @(negedge clk);
    end
    reset = 1'b0;

    begin_case("reset values");
    @(negedge clk);
    check(active_config === expected_shadow, "active configuration after reset");
    check_shadow("reset values after frame start");

    begin_case("every register written once");
    beats.delete();
    for (int register = 0; register < 18; register++) begin
      for (int slot = 0; slot < 4; slot++) begin
        int index;
        index = 4 * register + slot;
        if (index < 49) begin
          address[slot] = 8'(index);
        end
        else if (index < 57) begin
          address[slot] = 8'(64 + index - 49);
        end
        else if (index < 71) begin
          address[slot] = 8'(80 + index - 57);
        end
        else begin
          address[slot] = 8'hFF;
        end
        data[slot] = 16'($urandom());
      end
      beats.push_back(make_writes(address, data));
    end
    queue_config(beats, ERROR_NONE, 0, 0);
    check_shadow("every register");

    begin_case("slot order, no-op and unknown addresses");
    beats.delete();
    address = '{8'h50, 8'h50, 8'h50, 8'h50};
    data = '{16'h1111, 16'h2222, 16'h3333, 16'h4444};
    beats.push_back(make_writes(address, data));
    address = '{8'h52, 8'hFF, 8'h52, 8'h5E};
    data = '{16'h0101, 16'h0202, 16'h0303, 16'h0404};
    beats.push_back(make_writes(address, data));
    address = '{8'hFF, 8'h31, 8'h48, 8'h80};
    data = '{16'hFFFF, 16'hFFFF, 16'hFFFF, 16'hFFFF};
    beats.push_back(make_writes(address, data));
    address = '{8'h51, 8'h54, 8'h59, 8'h5C};
    data = '{16'hFFFA, 16'hFFE3, 16'hF801, 16'hFC05};
    beats.push_back(make_writes(address, data));
    queue_config(beats, ERROR_NONE, 0, 0);
    check_shadow("slot order");
    check(active_config.target == 16'h4444, "slot 3 wins over earlier slots");
    check(active_config.halo_floor == 16'h0303, "no-op slot skipped");
    check(active_config.dark_bin == 3'd2, "high data bits ignored");

    begin_case("later beat wins");
    beats.delete();
    address = '{8'h57, 8'hFF, 8'hFF, 8'hFF};
    data = '{16'h0012, 16'h0, 16'h0, 16'h0};
    beats.push_back(make_writes(address, data));
    data = '{16'h0034, 16'h0, 16'h0, 16'h0};
    beats.push_back(make_writes(address, data));
    queue_config(beats, ERROR_NONE, 0, 0);
    check_shadow("later beat");
    check(active_config.mu == 8'h34, "later beat wins");

    begin_case("iteration count clamp");
    iteration_values = '{16'd0, 16'd1, 16'd12, 16'd13, 16'd15, 16'd7, 16'h0010, 16'hFFFC};
    for (int value = 0; value < 8; value++) begin
      beats.delete();
      address = '{8'h5D, 8'hFF, 8'hFF, 8'hFF};
      data = '{iteration_values[value], 16'h0, 16'h0, 16'h0};
      beats.push_back(make_writes(address, data));
      queue_config(beats, ERROR_NONE, 0, 0);
      check_shadow($sformatf("iterations written as %0d", iteration_values[value]));
      $display("config_decoder_tb: iterations written as 0x%h read back %0d", iteration_values[value], active_config.iterations);
    end

    begin_case("good histogram frame");
    queue_histogram(ERROR_NONE, 0, 0);
    wait_idle();
    check(frame_waiting, "frame not waiting after a good frame");
    consume_frames();

    begin_case("random valid, configuration of 64 beats");
    valid_percent = 40;
    queue_random_config(64, ERROR_NONE, 0, 0);
    check_shadow("64 beats");
    queue_random_config(1, ERROR_NONE, 0, 0);
    check_shadow("one beat");

    begin_case("wrong sync word, unknown type, illegal count");
    valid_percent = 70;
    queue_dropped(make_header(SYNC_WORD ^ 32'h0000_0100, TYPE_CONFIG, 16'd2), 2);
    queue_dropped(make_header(SYNC_WORD ^ 32'h8000_0000, TYPE_HISTOGRAM, 16'd1024), 5);
    queue_dropped(make_header(SYNC_WORD, 8'h00, 16'd1), 1);
    queue_dropped(make_header(SYNC_WORD, 8'h03, 16'd1), 3);
    queue_dropped(make_header(SYNC_WORD, 8'hFF, 16'd1024), 4);
    queue_dropped(make_header(SYNC_WORD, TYPE_HISTOGRAM, 16'd1023), 6);
    queue_dropped(make_header(SYNC_WORD, TYPE_HISTOGRAM, 16'd1025), 2);
    queue_dropped(make_header(SYNC_WORD, TYPE_HISTOGRAM, 16'd0), 1);
    queue_dropped(make_header(SYNC_WORD, TYPE_CONFIG, 16'd0), 2);
    queue_dropped(make_header(SYNC_WORD, TYPE_CONFIG, 16'd65), 7);
    queue_dropped(make_header(SYNC_WORD, TYPE_CONFIG, 16'h8001), 2);
    check_shadow("dropped packets");
    check(!frame_waiting, "dropped packets filled a buffer");

    begin_case("illegal header with tlast, then a good packet");
    queue_dropped(make_header(SYNC_WORD, 8'h07, 16'd3), 0);
    queue_random_config(2, ERROR_NONE, 0, 0);
    check_shadow("after illegal header with tlast");

    begin_case("legal headers with tlast");
    queue_random_config(3, ERROR_HEADER_LAST, 0, 0);
    queue_histogram(ERROR_HEADER_LAST, 0, 0);
    queue_random_config(1, ERROR_NONE, 0, 0);
    check_shadow("after headers with tlast");
    check(!frame_waiting, "histogram header with tlast filled a buffer");

    begin_case("early tlast in a configuration packet");
    queue_random_config(6, ERROR_EARLY, 3, 0);
    queue_random_config(2, ERROR_NONE, 0, 0);
    check_shadow("early tlast");

    begin_case("late tlast in a configuration packet");
    queue_random_config(5, ERROR_LATE, 0, 3);
    check_shadow("late tlast");

    begin_case("lost tlast costs the next packet");
    queue_random_config(2, ERROR_LATE, 0, 0);
    beats.delete();
    for (int beat = 0; beat < 3; beat++) begin
      beats.push_back(random_config_beat());
    end
    push_beat(make_header(SYNC_WORD, TYPE_CONFIG, 16'd3), 1'b0, KIND_OTHER);
    for (int beat = 0; beat < 3; beat++) begin
      push_beat(beats[beat], beat == 2, KIND_OTHER);
    end
    queue_random_config(1, ERROR_NONE, 0, 0);
    check_shadow("lost tlast");

    begin_case("early tlast in a histogram frame");
    valid_percent = 100;
    queue_histogram(ERROR_EARLY, 500, 0);
    queue_histogram(ERROR_EARLY, 0, 0);
    queue_histogram(ERROR_EARLY, 1022, 0);
    wait_idle();
    check(buffer_free && !frame_waiting, "aborted frames left a buffer full");

    begin_case("late tlast in a histogram frame");
    queue_histogram(ERROR_LATE, 0, 4);
    queue_histogram(ERROR_LATE, 0, 1);
    wait_idle();
    check(buffer_free && !frame_waiting, "late frames left a buffer full");
    queue_random_config(1, ERROR_NONE, 0, 0);
    check_shadow("after late histogram frames");

    begin_case("third frame waits for a free buffer");
    valid_percent = 80;
    queue_histogram(ERROR_NONE, 0, 0);
    queue_histogram(ERROR_NONE, 0, 0);
    wait_idle();
    check(!buffer_free && frame_waiting, "two frames do not fill both buffers");
    held_transfers = transfers;
    queue_histogram(ERROR_NONE, 0, 0);
    repeat (60) begin
      @(negedge clk);
    end
    check(transfers == held_transfers + 1, "third frame: not exactly the header accepted");
    pulse_start();
    repeat (40) begin
      @(negedge clk);
    end
    check(transfers == held_transfers + 1, "third frame: data accepted while both buffers are in use");
    pulse_release();
    wait_idle();
    check(transfers == held_transfers + 1 + HISTOGRAM_BEATS, "third frame: not every beat accepted");
    consume_frames();

    begin_case("configuration waits for the received frame to start");
    queue_histogram(ERROR_NONE, 0, 0);
    wait_idle();
    held_transfers = transfers;
    queue_random_config(3, ERROR_NONE, 0, 0);
    repeat (50) begin
      @(negedge clk);
    end
    check(transfers == held_transfers + 1, "configuration: data accepted while a frame waits");
    pulse_start();
    wait_idle();
    check(transfers == held_transfers + 4, "configuration: not every beat accepted after frame start");
    pulse_release();
    check_shadow("configuration after frame start");

    begin_case("reset in a histogram frame");
    valid_percent = 100;
    queue_histogram(ERROR_NONE, 0, 0);
    wait_data_transfers(300);
    apply_reset(4);
    queue_random_config(2, ERROR_NONE, 0, 0);
    check_shadow("after reset in a histogram frame");
    check(buffer_free && !frame_waiting, "buffers not free after reset");

    begin_case("reset in a configuration packet");
    valid_percent = 60;
    queue_random_config(20, ERROR_NONE, 0, 0);
    wait_data_transfers(8);
    apply_reset(5);
    queue_random_config(1, ERROR_NONE, 0, 0);
    check_shadow("after reset in a configuration packet");

    begin_case("reset with both buffers full");
    valid_percent = 100;
    queue_histogram(ERROR_NONE, 0, 0);
    queue_histogram(ERROR_NONE, 0, 0);
    wait_idle();
    apply_reset(4);
    @(negedge clk);
    check(buffer_free && !frame_waiting, "buffers not free after reset");

    begin_case("header in the first cycle after reset");
    @(negedge clk);
    reset = 1'b1;
    expected_shadow = model_reset();
    queue_random_config(2, ERROR_NONE, 0, 0);
    repeat (4) begin
      @(negedge clk);
    end
    check(hist_tvalid, "header not offered during reset");
    reset = 1'b0;
    check_shadow("header after reset");

    begin_case("random packets with a running sequencer");
    auto_sequencer = 1'b1;
    for (int packet = 0; packet < 60; packet++) begin
      int pick;
      valid_percent = $urandom_range(100, 20);
      pick = $urandom_range(99);
      if (pick < 22) begin
        queue_histogram(ERROR_NONE, 0, 0);
      end
      else if (pick < 28) begin
        queue_histogram(error_t'($urandom_range(3, 1)), $urandom_range(1022), $urandom_range(5, 1));
      end
      else if (pick < 70) begin
        queue_random_config($urandom_range(8, 1), ERROR_NONE, 0, 0);
      end
      else if (pick < 85) begin
        count = $urandom_range(8, 2);
        queue_random_config(count, error_t'($urandom_range(3, 1)), $urandom_range(count - 2), $urandom_range(4, 1));
      end
      else begin
        queue_dropped(make_header(SYNC_WORD, 8'($urandom_range(255, 3)), 16'($urandom())), $urandom_range(4));
      end
      if ($urandom_range(3) == 0) begin
        wait_idle();
      end
    end
    wait_idle();
    while (frame_waiting || frame_running) begin
      @(negedge clk);
    end
    auto_sequencer = 1'b0;
    repeat (4) begin
      @(negedge clk);
    end
    check_shadow("after random packets");

    begin_case("end of test");
    wait_idle();
    check(expected_events.size() == 0, $sformatf("%0d expected events never seen", expected_events.size()));
    check(frame_configs.size() == 0, $sformatf("%0d good frames never started", frame_configs.size()));

    $display("config_decoder_tb: %0d cases, %0d checks, %0d transfers, %0d cycles", cases, checks, transfers, cycle);
    $display("config_decoder_tb: %0d passed, %0d failed", checks - errors, errors);
    if (errors == 0) begin
      $display("config_decoder_tb PASS");
      $finish;
    end
    else begin
      $fatal(1, "config_decoder_tb FAIL: %0d errors", errors);
    end
  end

endmodule
