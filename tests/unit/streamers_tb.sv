// Output streamer unit test

module streamers_tb;

  localparam longint CYCLE_LIMIT = 200000;
  localparam int LEVEL_WORDS = 256;
  localparam int LEVEL_BEATS = 512;
  localparam int FIELD_WORDS = 1024;

  typedef enum int {
    READY_ALWAYS,
    READY_RANDOM,
    READY_NEVER
  } ready_mode_t;

  typedef struct {
    logic [63:0] data;
    logic        last;
  } beat_t;

  logic              clk;
  logic              reset;
  logic              scan_en;
  logic              level_start;
  logic              field_start;
  logic              level_read_enable;
  logic              level_read_bank;
  logic [7:0]        level_read_address;
  logic              level_reading;
  logic [63:0]       level_tdata;
  logic              level_tvalid;
  logic              level_tlast;
  logic              level_tready;
  logic              field_read_enable;
  logic [1:0]        field_read_bank;
  logic [7:0]        field_read_address;
  logic              field_reading;
  logic [63:0]       field_tdata;
  logic              field_tvalid;
  logic              field_tlast;
  logic              field_tready;
  logic [1:0][127:0] level_rdata;
  logic [3:0][63:0]  field_rdata;

  logic              bench_access;
  logic [1:0]        bench_level_ce;
  logic [3:0]        bench_field_ce;
  logic [7:0]        bench_address;
  logic [1:0][127:0] bench_level_data;
  logic [3:0][63:0]  bench_field_data;

  // Share the banks between the bench and the streamers
  for (genvar bank = 0; bank < 2; bank++) begin : g_level_ram
    sram_256x128 u_ram (
      .clk(clk),
      .reset(reset),
      .scan_en(1'b0),
      .ce(bench_access ? bench_level_ce[bank] : level_read_enable && (level_read_bank == 1'(bank))),
      .we(bench_access),
      .addr(bench_access ? bench_address : level_read_address),
      .wdata(bench_level_data[bank]),
      .rdata(level_rdata[bank])
    );
  end

  for (genvar bank = 0; bank < 4; bank++) begin : g_field_ram
    sram_256x64 u_ram (
      .clk(clk),
      .reset(reset),
      .scan_en(1'b0),
      .ce(bench_access ? bench_field_ce[bank] : field_read_enable && (field_read_bank == 2'(bank))),
      .we(bench_access),
      .addr(bench_access ? bench_address : field_read_address),
      .wdata(bench_field_data[bank]),
      .rdata(field_rdata[bank])
    );
  end

  level_streamer u_level (
    .clk(clk),
    .reset(reset),
    .scan_en(scan_en),
    .start(level_start),
    .read_enable(level_read_enable),
    .read_bank(level_read_bank),
    .read_address(level_read_address),
    .read_data_bank0(level_rdata[0]),
    .read_data_bank1(level_rdata[1]),
    .reading(level_reading),
    .level_tdata(level_tdata),
    .level_tvalid(level_tvalid),
    .level_tlast(level_tlast),
    .level_tready(level_tready)
  );

  field_streamer u_field (
    .clk(clk),
    .reset(reset),
    .scan_en(scan_en),
    .start(field_start),
    .read_enable(field_read_enable),
    .read_bank(field_read_bank),
    .read_address(field_read_address),
    .read_data(field_rdata),
    .reading(field_reading),
    .field_tdata(field_tdata),
    .field_tvalid(field_tvalid),
    .field_tlast(field_tlast),
    .field_tready(field_tready)
  );

  logic [127:0] level_words [LEVEL_WORDS];
  logic [63:0]  field_words [FIELD_WORDS];
  beat_t        level_expected [$];
  beat_t        field_expected [$];
  ready_mode_t  level_mode;
  ready_mode_t  field_mode;
  int           level_ready_percent;
  int           field_ready_percent;
  int           errors;
  int           checks;
  int           cases;
  longint       cycle;
  int           level_beats;
  int           field_beats;
  longint       level_first_cycle;
  longint       field_first_cycle;
  longint       level_last_cycle;
  longint       field_last_cycle;
  int           level_reads;
  int           field_reads;
  logic         level_reading_last;
  logic         field_reading_last;
  logic         level_stalled;
  logic         field_stalled;
  logic [64:0]  level_held;
  logic [64:0]  field_held;
  int           gated_edges;
  longint       start_cycle;

  always #5 clk = ~clk;

  always @(posedge u_level.gated_clk) begin
    gated_edges++;
  end

  always @(posedge u_field.gated_clk) begin
    gated_edges++;
  end

  // Report one check
  function automatic void check(input logic condition, input string message);
    checks++;
    if (condition !== 1'b1) begin
      errors++;
      $display("streamers_tb: cycle %0d: ERROR: %s", cycle, message);
    end
  endfunction

  // Drive the ready inputs
  always @(negedge clk) begin
    case (level_mode)
      READY_ALWAYS: level_tready <= 1'b1;
      READY_RANDOM: level_tready <= $urandom_range(99) < level_ready_percent;
      default: level_tready <= 1'b0;
    endcase
    case (field_mode)
      READY_ALWAYS: field_tready <= 1'b1;
      READY_RANDOM: field_tready <= $urandom_range(99) < field_ready_percent;
      default: field_tready <= 1'b0;
    endcase
  end

  // Check both streams and the bank reads
  always @(posedge clk) begin
    beat_t expected;
    cycle++;
    if (cycle > CYCLE_LIMIT) begin
      $fatal(1, "streamers_tb FAIL: no progress after %0d cycles", cycle);
    end
    if (reset) begin
      check(level_tvalid === 1'b0, "level_tvalid high in reset");
      check(field_tvalid === 1'b0, "field_tvalid high in reset");
    end
    else begin
      check(!$isunknown({level_tvalid, level_tlast, level_reading, level_read_enable}), "level control output unknown");
      check(!$isunknown({field_tvalid, field_tlast, field_reading, field_read_enable}), "field control output unknown");
      check(!(bench_access && (level_read_enable || field_read_enable)), "read issued while the bench owns the banks");
      check(!level_read_enable || level_reading, "level read outside reading");
      check(!field_read_enable || field_reading, "field read outside reading");
      if (level_stalled) begin
        check(level_tvalid && ({level_tlast, level_tdata} === level_held), "level beat changed while stalled");
      end
      if (field_stalled) begin
        check(field_tvalid && ({field_tlast, field_tdata} === field_held), "field beat changed while stalled");
      end
      if (level_tvalid && level_tready) begin
        if (level_expected.size() == 0) begin
          check(1'b0, "unexpected level beat");
        end
        else begin
          expected = level_expected.pop_front();
          check(level_tdata === expected.data, $sformatf("level beat %0d data %h, expected %h", level_beats, level_tdata, expected.data));
          check(level_tlast === expected.last, $sformatf("level beat %0d tlast %b", level_beats, level_tlast));
        end
        if (level_beats == 0) begin
          level_first_cycle = cycle;
        end
        level_beats++;
        if (level_tlast) begin
          level_last_cycle = cycle;
        end
      end
      if (field_tvalid && field_tready) begin
        if (field_expected.size() == 0) begin
          check(1'b0, "unexpected field beat");
        end
        else begin
          expected = field_expected.pop_front();
          check(field_tdata === expected.data, $sformatf("field beat %0d data %h, expected %h", field_beats, field_tdata, expected.data));
          check(field_tlast === expected.last, $sformatf("field beat %0d tlast %b", field_beats, field_tlast));
        end
        if (field_beats == 0) begin
          field_first_cycle = cycle;
        end
        field_beats++;
        if (field_tlast) begin
          field_last_cycle = cycle;
        end
      end
      level_reads += int'(level_read_enable);
      field_reads += int'(field_read_enable);
      if (level_reading_last && !level_reading) begin
        check(level_reads == LEVEL_WORDS, $sformatf("%0d level reads in a frame", level_reads));
      end
      if (field_reading_last && !field_reading) begin
        check(field_reads == FIELD_WORDS, $sformatf("%0d field reads in a frame", field_reads));
      end
    end
    level_stalled = !reset && level_tvalid && !level_tready;
    field_stalled = !reset && field_tvalid && !field_tready;
    level_held = {level_tlast, level_tdata};
    field_held = {field_tlast, field_tdata};
    level_reading_last = !reset && level_reading;
    field_reading_last = !reset && field_reading;
  end

  // Test steps
  task automatic begin_case(input string name);
    cases++;
    $display("streamers_tb: case %0d: %s (cycle %0d, %0d checks so far)", cases, name, cycle, checks);
  endtask

  task automatic idle(input int count);
    repeat (count) begin
      @(negedge clk);
    end
  endtask

  // Fill the banks with new words through their own ports
  task automatic new_content();
    int level_word_at [2][128];
    for (int word = 0; word < LEVEL_WORDS; word++) begin
      level_words[word] = {$urandom(), $urandom(), $urandom(), $urandom()};
      level_word_at[(word / 8 + word % 8) % 2][4 * (word / 8) + (word % 8) / 2] = word;
    end
    for (int word = 0; word < FIELD_WORDS; word++) begin
      field_words[word] = {$urandom(), $urandom()};
    end
    bench_access = 1'b1;
    for (int address = 0; address < 256; address++) begin
      bench_address = 8'(address);
      for (int bank = 0; bank < 2; bank++) begin
        bench_level_ce[bank] = address < 128;
        bench_level_data[bank] = (address < 128) ? level_words[level_word_at[bank][address % 128]] : '0;
      end
      bench_field_ce = '1;
      for (int bank = 0; bank < 4; bank++) begin
        bench_field_data[bank] = field_words[32 * (address / 8) + 4 * (address % 8) + bank];
      end
      @(negedge clk);
    end
    bench_access = 1'b0;
    bench_level_ce = '0;
    bench_field_ce = '0;
  endtask

  // Start both streams and predict their beats
  task automatic start_streams(input logic start_level, input logic start_field);
    beat_t beat;
    if (start_level) begin
      for (int index = 0; index < LEVEL_BEATS; index++) begin
        beat.data = level_words[index / 2][64 * (index % 2) +: 64];
        beat.last = index == LEVEL_BEATS - 1;
        level_expected.push_back(beat);
      end
      level_reads = 0;
    end
    if (start_field) begin
      for (int index = 0; index < FIELD_WORDS; index++) begin
        beat.data = field_words[index];
        beat.last = index == FIELD_WORDS - 1;
        field_expected.push_back(beat);
      end
      field_reads = 0;
    end
    level_start = start_level;
    field_start = start_field;
    start_cycle = cycle;
    @(negedge clk);
    level_start = 1'b0;
    field_start = 1'b0;
  endtask

  task automatic wait_streams();
    while ((level_expected.size() != 0) || (field_expected.size() != 0)) begin
      @(negedge clk);
    end
    idle(2);
  endtask

  task automatic wait_reads_done();
    @(negedge clk);
    while (level_reading || field_reading) begin
      @(negedge clk);
    end
  endtask

  task automatic apply_reset(input int length);
    reset = 1'b1;
    @(negedge clk);
    level_expected.delete();
    field_expected.delete();
    idle(length - 1);
    reset = 1'b0;
  endtask

  initial begin
    int edges_before;

    clk = 1'b0;
    reset = 1'b1;
    scan_en = 1'b0;
    level_start = 1'b0;
    field_start = 1'b0;
    level_mode = READY_ALWAYS;
    field_mode = READY_ALWAYS;
    level_ready_percent = 50;
    field_ready_percent = 50;
    bench_access = 1'b0;
    bench_level_ce = '0;
    bench_field_ce = '0;
    bench_address = '0;
    bench_level_data = '0;
    bench_field_data = '0;
    errors = 0;
    checks = 0;
    cases = 0;
    cycle = 0;
    level_beats = 0;
    field_beats = 0;
    level_reads = 0;
    field_reads = 0;
    level_reading_last = 1'b0;
    field_reading_last = 1'b0;
    level_stalled = 1'b0;
    field_stalled = 1'b0;
    gated_edges = 0;

    // Power up with both clock gates closed and reading set
    force u_level.more_q = 1'b0;
    force u_level.read_enable_q = 1'b0;
    force u_level.capture_q = 1'b0;
    force u_level.count_q = '0;
    force u_level.out_valid_q = 1'b0;
    force u_level.reading_q = 1'b1;
    force u_field.more_q = 1'b0;
    force u_field.read_enable_q = 1'b0;
    force u_field.capture_q = 1'b0;
    force u_field.count_q = '0;
    force u_field.out_valid_q = 1'b0;
    force u_field.reading_q = 1'b1;
    #1;
    release u_level.more_q;
    release u_level.read_enable_q;
    release u_level.capture_q;
    release u_level.count_q;
    release u_level.out_valid_q;
    release u_level.reading_q;
    release u_field.more_q;
    release u_field.read_enable_q;
    release u_field.capture_q;
    release u_field.count_q;
    release u_field.out_valid_q;
    release u_field.reading_q;
    idle(4);
    reset = 1'b0;

    begin_case("idle after reset, clock gated");
    new_content();
    edges_before = gated_edges;
    idle(20);
    check(gated_edges == edges_before, $sformatf("%0d gated clock edges while idle", gated_edges - edges_before));
    check(!level_tvalid && !field_tvalid && !level_reading && !field_reading, "streamers not idle");

    begin_case("full throughput with tready always high");
    level_beats = 0;
    field_beats = 0;
    start_streams(1'b1, 1'b1);
    wait_streams();
    check(int'(level_last_cycle - level_first_cycle) == LEVEL_BEATS - 1, $sformatf("level stream took %0d cycles for %0d beats", level_last_cycle - level_first_cycle + 1, LEVEL_BEATS));
    check(int'(field_last_cycle - field_first_cycle) == FIELD_WORDS - 1, $sformatf("field stream took %0d cycles for %0d beats", field_last_cycle - field_first_cycle + 1, FIELD_WORDS));
    $display("streamers_tb: first level beat %0d cycles and first field beat %0d cycles after start", level_first_cycle - start_cycle, field_first_cycle - start_cycle);
    edges_before = gated_edges;
    idle(10);
    check(gated_edges == edges_before, "gated clock runs after the streams end");

    begin_case("random tready on both streams");
    new_content();
    level_mode = READY_RANDOM;
    field_mode = READY_RANDOM;
    level_ready_percent = 50;
    field_ready_percent = 30;
    start_streams(1'b1, 1'b1);
    wait_streams();

    begin_case("long back-pressure on the level stream, field stream goes on");
    new_content();
    level_mode = READY_RANDOM;
    field_mode = READY_ALWAYS;
    level_ready_percent = 80;
    start_streams(1'b1, 1'b1);
    while (level_expected.size() > LEVEL_BEATS - 100) begin
      @(negedge clk);
    end
    level_mode = READY_NEVER;
    while (field_expected.size() != 0) begin
      @(negedge clk);
    end
    idle(3000);
    check(level_expected.size() > 0, "level beats sent under back-pressure");
    level_mode = READY_RANDOM;
    wait_streams();

    begin_case("long back-pressure on the field stream, level stream goes on");
    new_content();
    level_mode = READY_ALWAYS;
    field_mode = READY_RANDOM;
    field_ready_percent = 90;
    start_streams(1'b1, 1'b1);
    while (field_expected.size() > FIELD_WORDS - 300) begin
      @(negedge clk);
    end
    field_mode = READY_NEVER;
    idle(4000);
    check(level_expected.size() == 0, "level stream stopped by field back-pressure");
    field_mode = READY_RANDOM;
    wait_streams();

    begin_case("next frame starts while the last beats wait");
    new_content();
    level_mode = READY_ALWAYS;
    field_mode = READY_ALWAYS;
    start_streams(1'b1, 1'b1);
    while ((level_mode != READY_NEVER) || (field_mode != READY_NEVER)) begin
      if (!level_reading) begin
        level_mode = READY_NEVER;
      end
      if (!field_reading) begin
        field_mode = READY_NEVER;
      end
      @(negedge clk);
    end
    new_content();
    start_streams(1'b1, 1'b1);
    check(level_expected.size() > LEVEL_BEATS, "no level beat of the first frame left at the second start");
    check(field_expected.size() > FIELD_WORDS, "no field beat of the first frame left at the second start");
    idle(200);
    level_mode = READY_RANDOM;
    field_mode = READY_RANDOM;
    level_ready_percent = 70;
    field_ready_percent = 70;
    wait_streams();

    begin_case("reset in mid-stream");
    new_content();
    start_streams(1'b1, 1'b1);
    while ((level_expected.size() > LEVEL_BEATS - 200) || (field_expected.size() > FIELD_WORDS - 300)) begin
      @(negedge clk);
    end
    apply_reset(3);
    idle(20);
    check(!level_tvalid && !field_tvalid && !level_reading && !field_reading, "streamers not idle after reset");

    begin_case("start in the first cycle after reset");
    new_content();
    reset = 1'b1;
    idle(3);
    reset = 1'b0;
    start_streams(1'b1, 1'b1);
    wait_streams();

    begin_case("scan enable held high through a frame");
    new_content();
    scan_en = 1'b1;
    start_streams(1'b1, 1'b1);
    wait_streams();
    scan_en = 1'b0;

    begin_case("frames back to back with random tready");
    for (int frame = 0; frame < 4; frame++) begin
      new_content();
      level_ready_percent = $urandom_range(100, 10);
      field_ready_percent = $urandom_range(100, 10);
      start_streams(1'b1, 1'b1);
      wait_reads_done();
    end
    wait_streams();

    begin_case("end of test");
    check((level_expected.size() == 0) && (field_expected.size() == 0), "beats never sent");
    $display("streamers_tb: %0d cases, %0d checks, %0d level and %0d field beats, %0d cycles", cases, checks, level_beats, field_beats, cycle);
    $display("streamers_tb: %0d passed, %0d failed", checks - errors, errors);
    if (errors == 0) begin
      $display("streamers_tb PASS");
      $finish;
    end
    else begin
      $fatal(1, "streamers_tb FAIL: %0d errors", errors);
    end
  end

endmodule
