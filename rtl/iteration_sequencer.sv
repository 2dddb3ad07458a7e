// Iteration sequencer

module iteration_sequencer
  import zone_pkg::*;
#(
  parameter int LANES = 8
) (
  input  logic clk,
  input  logic reset,

  // Frame control
  input  logic frame_waiting,
  input  logic level_reading,
  input  logic field_reading,
  input  config_t active,
  output logic frame_start,
  output logic frame_release,
  output logic stream_start,
  output logic pass_running,
  output logic [1:0] pass,

  // State and field macros
  output logic [3:0] state_enable,
  output logic [3:0] state_write,
  output logic [3:0][7:0] state_address,
  output logic field_write,
  output logic [7:0] field_address,

  // Histogram reads and delivery
  output logic [3:0] histogram_read,
  output logic [7:0] histogram_address,
  output logic [2:0] histogram_slot,
  output logic histogram_deliver,
  output logic histogram_odd,

  // Window control, in the cycle of the read
  output logic window_row_valid,
  output logic window_row_first,
  output logic window_row_last,
  output logic [2:0] window_kernel_row,
  output logic window_low_valid,
  output logic window_high_valid,
  output logic window_low_bank,
  output logic [2:0] window_offset,
  output logic [3:0] window_count,

  // Result assembly control
  output logic feed_load,
  output logic feed_bank,
  output logic distribute,
  output logic [2:0] distribute_offset,
  output logic distribute_bank,
  output logic merge,
  output logic [7:0] merge_shift,
  output logic [15:0] merge_filled,
  output logic [1:0] merge_first_word,
  output logic [1:0] merge_touched,
  output logic [1:0] merge_fresh,
  output logic write_init,
  output logic write_history,
  output logic field_bank
);

  // Event offsets in cycles after the read of a step's last kernel row.
  // The histogram crossbar registers the delivery once more, so the lanes
  // load their histograms at X + 1.
  localparam int ROW_TO_LANE = 3;
  localparam int DELIVER_OFFSET = ROW_TO_LANE;
  localparam int GATHER_OFFSET = ROW_TO_LANE + LANE_GATHER_LATENCY;
  // The level and history reads of a step's new word must miss the level
  // writes of earlier steps on the same single-port banks. An assertion
  // below holds the offsets to that.
  localparam int FEED_READ_OFFSET = GATHER_OFFSET - 5;
  localparam int FEED_LOAD_OFFSET = FEED_READ_OFFSET + 2;
  localparam int DISTRIBUTE_OFFSET = GATHER_OFFSET - 1;
  localparam int UPDATE_MERGE_OFFSET = GATHER_OFFSET + UPDATER_LATENCY;
  localparam int LEVEL_WRITE_OFFSET = UPDATE_MERGE_OFFSET + 1;
  localparam int HISTORY_WRITE_OFFSET = UPDATE_MERGE_OFFSET + 2;
  localparam int GAIN_MERGE_OFFSET = ROW_TO_LANE + LANE_GAIN_LATENCY;
  localparam int ERROR_WRITE_OFFSET = GAIN_MERGE_OFFSET + 1;
  localparam int FIELD_LAST_OFFSET = GAIN_MERGE_OFFSET + 2;
  localparam int CHAIN_DEPTH = (FIELD_LAST_OFFSET - 2) / 7 + 1;
  localparam logic [5:0] FIRST_STEP_LAST = 6'((LANES - 1 < 4) ? LANES - 1 : 4);

  // An event at offset d is decoded one cycle early, from the chain of
  // issued steps, so that its controls leave registers.
  function automatic int event_age(int offset);
    return (offset - 2) / 7 + 1;
  endfunction

  function automatic logic [2:0] event_phase(int offset);
    return 3'((offset - 2) % 7);
  endfunction

  typedef enum logic [2:0] {
    IDLE,
    START,
    SETTLE,
    INIT,
    PASS,
    FINISH,
    RELEASE
  } sequence_state_t;

  typedef struct packed {
    logic [4:0] row;
    logic [5:0] first;
    logic [3:0] count;
  } step_t;

  typedef struct packed {
    logic [2:0] word_a;
    logic [2:0] word_b;
    logic two_words;
    logic bank_a;
    logic fresh_a;
    logic [2:0] offset;
  } step_words_t;

  function automatic step_words_t step_words(step_t step);
    logic [5:0] last;
    step_words_t words;
    last = step.first + 6'(step.count);
    words.word_a = step.first[5:3];
    words.word_b = last[5:3];
    words.two_words = last[5:3] != step.first[5:3];
    words.bank_a = step.row[0] ^ step.first[3];
    words.fresh_a = step.first[2:0] == 3'd0;
    words.offset = step.first[2:0];
    return words;
  endfunction

  function automatic logic [5:0] step_last(logic [5:0] first);
    logic [6:0] shifted;
    logic [6:0] limit;
    logic [6:0] span_end;
    logic [6:0] last;
    shifted = {1'b0, first} + 7'd5;
    limit = {shifted[6:3], 3'b000} + 7'd4;
    span_end = {1'b0, first} + 7'(LANES - 1);
    last = (span_end < limit) ? span_end : limit;
    if (last > 7'd63) begin
      last = 7'd63;
    end
    return last[5:0];
  endfunction

  sequence_state_t state;
  logic initialized;
  logic [3:0] iteration;
  logic [7:0] init_address;
  logic pass_begin;
  logic pass_end;
  logic [1:0] next_pass;

  // Plan of the cycle to be issued next
  logic plan_valid;
  logic [2:0] plan_phase;
  logic [4:0] plan_row;
  logic [5:0] plan_first;
  logic [5:0] plan_last;
  logic [3:0] plan_high_word;
  logic [5:0] next_first_q;
  logic [5:0] next_last_q;
  logic [3:0] next_high_word_q;
  logic [6:0] next_shifted;

  // Issued cycle and chain of issued steps
  logic issued_valid;
  logic [2:0] issued_phase;
  logic issued_final;
  step_t issued_step;
  logic chain_valid [1:CHAIN_DEPTH];
  step_t chain_step [1:CHAIN_DEPTH];
  logic draining;
  logic [5:0] drain_count;
  logic [5:0] pass_last_event;

  // Plan decode
  logic [2:0] kernel_row;
  logic [5:0] row_sum;
  logic [4:0] source_row;
  logic row_inside;
  logic low_valid;
  logic high_valid;
  logic low_bank;
  logic [3:0] low_word;
  logic [7:0] low_address;
  logic [7:0] high_address;
  logic [2:0] window_offset_next;
  logic [4:0] pair_first;
  logic [4:0] pair_count;
  logic [4:0] pair;
  logic [2:0] pair_slot;
  logic pair_read;

  // Event decode
  step_t deliver_step;
  step_t feed_level_step;
  step_t feed_history_step;
  step_t feed_load_step;
  step_t distribute_step;
  step_t update_merge_step;
  step_t level_write_step;
  step_t history_write_step;
  step_t gain_merge_step;
  step_t error_write_step;
  step_t field_last_step;
  step_words_t feed_level_words;
  step_words_t feed_history_words;
  step_words_t feed_load_words;
  step_words_t distribute_words;
  step_words_t error_write_words;
  step_words_t field_last_words;
  logic deliver_hit;
  logic feed_level_hit;
  logic feed_history_hit;
  logic feed_load_hit;
  logic distribute_hit;
  logic update_merge_hit;
  logic level_write_hit;
  logic history_write_hit;
  logic gain_merge_hit;
  logic error_write_hit;
  logic field_last_hit;
  logic [2:0] feed_level_word;
  logic [2:0] feed_history_word;
  logic feed_level_bank;
  logic feed_history_bank;
  step_t state_write_step;
  step_words_t state_write_words;
  logic [1:0] window_base;
  logic [1:0] window_low_macro;
  logic [1:0] window_high_macro;

  // Next values of the issued controls
  logic [3:0] state_enable_next;
  logic [3:0] state_write_next;
  logic [3:0][7:0] state_address_next;
  logic [3:0] state_drivers [4];
  logic field_write_next;
  logic [7:0] field_address_next;
  logic field_bank_next;
  logic feed_load_next;
  logic feed_bank_next;
  logic distribute_next;
  logic merge_next;
  step_t merge_step;
  step_words_t merge_words;
  logic write_init_next;
  logic write_history_next;

  // Sequence the frame and its passes
  assign pass_end = draining && drain_count == pass_last_event - 6'd1;

  always_comb begin
    case (pass)
      PASS_GAIN: pass_last_event = 6'(ERROR_WRITE_OFFSET);
      PASS_UPDATE: pass_last_event = 6'(HISTORY_WRITE_OFFSET);
      default: pass_last_event = 6'(FIELD_LAST_OFFSET);
    endcase
  end

  always_comb begin
    pass_begin = 1'b0;
    next_pass = PASS_GAIN;
    if (state == SETTLE && initialized) begin
      pass_begin = 1'b1;
    end
    if (state == INIT && init_address == 8'd255) begin
      pass_begin = 1'b1;
    end
    if (state == PASS && pass_end && pass == PASS_GAIN) begin
      pass_begin = 1'b1;
      next_pass = PASS_UPDATE;
    end
    if (state == PASS && pass_end && pass == PASS_UPDATE) begin
      pass_begin = 1'b1;
      if (iteration + 4'd1 >= active.iterations) begin
        next_pass = PASS_CLOSING;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      state <= IDLE;
      initialized <= 1'b0;
      iteration <= '0;
      init_address <= '0;
      pass <= PASS_GAIN;
      pass_running <= 1'b0;
      frame_start <= 1'b0;
      frame_release <= 1'b0;
      stream_start <= 1'b0;
    end else begin
      frame_start <= 1'b0;
      frame_release <= 1'b0;
      stream_start <= 1'b0;
      if (pass_begin) begin
        pass <= next_pass;
        pass_running <= 1'b1;
        state <= PASS;
      end
      case (state)
        IDLE: begin
          if (frame_waiting && !level_reading && !field_reading) begin
            frame_start <= 1'b1;
            state <= START;
          end
        end
        START: begin
          state <= SETTLE;
        end
        SETTLE: begin
          iteration <= '0;
          init_address <= '0;
          if (!initialized) begin
            state <= INIT;
          end
        end
        INIT: begin
          init_address <= init_address + 8'd1;
          if (init_address == 8'd255) begin
            initialized <= 1'b1;
          end
        end
        PASS: begin
          if (pass_end && pass == PASS_UPDATE) begin
            iteration <= iteration + 4'd1;
          end
          if (pass_end && pass == PASS_CLOSING) begin
            pass_running <= 1'b0;
            state <= FINISH;
          end
        end
        FINISH: begin
          frame_release <= 1'b1;
          stream_start <= 1'b1;
          state <= RELEASE;
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // Plan the next cycle's step and kernel row
  always_ff @(posedge clk) begin
    if (reset) begin
      plan_valid <= 1'b0;
      plan_phase <= '0;
    end else if (pass_begin) begin
      plan_valid <= 1'b1;
      plan_phase <= '0;
      plan_row <= '0;
      plan_first <= '0;
      plan_high_word <= '0;
      plan_last <= FIRST_STEP_LAST;
    end else if (plan_phase == 3'd6) begin
      plan_phase <= '0;
      if (plan_valid && plan_last == 6'd63) begin
        plan_valid <= plan_row != 5'd31;
        plan_row <= plan_row + 5'd1;
        plan_first <= '0;
        plan_high_word <= '0;
        plan_last <= FIRST_STEP_LAST;
      end else if (plan_valid) begin
        plan_first <= next_first_q;
        plan_high_word <= next_high_word_q;
        plan_last <= next_last_q;
      end
    end else begin
      plan_phase <= plan_phase + 3'd1;
    end
  end

  // Find the next step of the row, long before it is taken
  assign next_shifted = {1'b0, next_first_q} + 7'd5;

  always_ff @(posedge clk) begin
    next_first_q <= plan_last + 6'd1;
    next_high_word_q <= next_shifted[6:3];
    next_last_q <= step_last(next_first_q);
  end

  // Decode the planned kernel row and its two words
  always_comb begin
    logic [6:0] shifted;
    if (plan_row < 5'd16) begin
      kernel_row = plan_phase;
    end else begin
      kernel_row = 3'd6 - plan_phase;
    end
    row_sum = {1'b0, plan_row} + {3'b000, kernel_row};
    row_inside = row_sum >= 6'd3 && row_sum <= 6'd34;
    source_row = 5'(row_sum - 6'd3);
    low_word = plan_high_word - 4'd1;
    low_valid = plan_valid && row_inside && plan_high_word != 4'd0;
    high_valid = plan_valid && row_inside && plan_high_word <= 4'd7;
    low_bank = source_row[0] ^ low_word[0];
    low_address = {1'b0, source_row, low_word[2:1]};
    high_address = {1'b0, source_row, plan_high_word[2:1]};
    shifted = {1'b0, plan_first} + 7'd5;
    window_offset_next = shifted[2:0];
  end

  // Read the step's block pairs, one a cycle from the second cycle
  always_comb begin
    pair_first = plan_first[5:1];
    pair_count = plan_last[5:1] - plan_first[5:1];
    pair_slot = plan_phase - 3'd1;
    pair = pair_first + 5'(pair_slot);
    pair_read = plan_valid && pass == PASS_GAIN && plan_phase != 3'd0 && 5'(pair_slot) <= pair_count;
  end

  // Issue the planned cycle
  always_ff @(posedge clk) begin
    if (reset) begin
      issued_valid <= 1'b0;
      issued_phase <= '0;
      issued_final <= 1'b0;
      window_row_valid <= 1'b0;
      window_row_first <= 1'b0;
      window_row_last <= 1'b0;
      window_low_valid <= 1'b0;
      window_high_valid <= 1'b0;
      histogram_read <= '0;
    end else begin
      issued_valid <= plan_valid;
      issued_phase <= plan_phase;
      issued_final <= plan_row == 5'd31 && plan_last == 6'd63;
      window_row_valid <= plan_valid;
      window_row_first <= plan_valid && plan_phase == 3'd0;
      window_row_last <= plan_valid && plan_phase == 3'd6;
      window_low_valid <= low_valid;
      window_high_valid <= high_valid;
      histogram_read <= '0;
      if (pair_read) begin
        histogram_read[pair[1:0]] <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    issued_step.row <= plan_row;
    issued_step.first <= plan_first;
    issued_step.count <= 4'(plan_last - plan_first);
    window_kernel_row <= kernel_row;
    window_low_bank <= low_bank;
    window_offset <= window_offset_next;
    window_count <= 4'(plan_last - plan_first);
    histogram_address <= {plan_row, pair[4:2]};
    histogram_slot <= pair_slot;
  end

  // Keep the issued steps, one entry a step
  always_ff @(posedge clk) begin
    if (reset || pass_end) begin
      for (int age = 1; age <= CHAIN_DEPTH; age++) begin
        chain_valid[age] <= 1'b0;
      end
    end else if (issued_phase == 3'd6) begin
      chain_valid[1] <= issued_valid;
      for (int age = 2; age <= CHAIN_DEPTH; age++) begin
        chain_valid[age] <= chain_valid[age - 1];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (issued_phase == 3'd6) begin
      chain_step[1] <= issued_step;
      for (int age = 2; age <= CHAIN_DEPTH; age++) begin
        chain_step[age] <= chain_step[age - 1];
      end
    end
  end

  // Count the drain after the pass's last step
  always_ff @(posedge clk) begin
    if (reset || pass_end) begin
      draining <= 1'b0;
      drain_count <= '0;
    end else if (issued_valid && issued_phase == 3'd6 && issued_final) begin
      draining <= 1'b1;
      drain_count <= 6'd1;
    end else if (draining) begin
      drain_count <= drain_count + 6'd1;
    end
  end

  // Decode the events of earlier steps
  always_comb begin
    deliver_step = chain_step[event_age(DELIVER_OFFSET)];
    feed_level_step = chain_step[event_age(FEED_READ_OFFSET)];
    feed_history_step = chain_step[event_age(FEED_READ_OFFSET + 1)];
    feed_load_step = chain_step[event_age(FEED_LOAD_OFFSET)];
    distribute_step = chain_step[event_age(DISTRIBUTE_OFFSET)];
    update_merge_step = chain_step[event_age(UPDATE_MERGE_OFFSET)];
    level_write_step = chain_step[event_age(LEVEL_WRITE_OFFSET)];
    history_write_step = chain_step[event_age(HISTORY_WRITE_OFFSET)];
    gain_merge_step = chain_step[event_age(GAIN_MERGE_OFFSET)];
    error_write_step = chain_step[event_age(ERROR_WRITE_OFFSET)];
    field_last_step = chain_step[event_age(FIELD_LAST_OFFSET)];
    feed_level_words = step_words(feed_level_step);
    feed_history_words = step_words(feed_history_step);
    feed_load_words = step_words(feed_load_step);
    distribute_words = step_words(distribute_step);
    error_write_words = step_words(error_write_step);
    field_last_words = step_words(field_last_step);
    deliver_hit = pass == PASS_GAIN
                  && chain_valid[event_age(DELIVER_OFFSET)]
                  && issued_phase == event_phase(DELIVER_OFFSET);
    feed_level_hit = pass == PASS_UPDATE
                     && chain_valid[event_age(FEED_READ_OFFSET)]
                     && issued_phase == event_phase(FEED_READ_OFFSET)
                     && (feed_level_words.fresh_a || feed_level_words.two_words);
    feed_history_hit = pass == PASS_UPDATE
                       && chain_valid[event_age(FEED_READ_OFFSET + 1)]
                       && issued_phase == event_phase(FEED_READ_OFFSET + 1)
                       && (feed_history_words.fresh_a || feed_history_words.two_words);
    feed_load_hit = pass == PASS_UPDATE
                    && chain_valid[event_age(FEED_LOAD_OFFSET)]
                    && issued_phase == event_phase(FEED_LOAD_OFFSET)
                    && (feed_load_words.fresh_a || feed_load_words.two_words);
    distribute_hit = pass == PASS_UPDATE
                     && chain_valid[event_age(DISTRIBUTE_OFFSET)]
                     && issued_phase == event_phase(DISTRIBUTE_OFFSET);
    update_merge_hit = pass == PASS_UPDATE
                       && chain_valid[event_age(UPDATE_MERGE_OFFSET)]
                       && issued_phase == event_phase(UPDATE_MERGE_OFFSET);
    level_write_hit = pass == PASS_UPDATE
                      && chain_valid[event_age(LEVEL_WRITE_OFFSET)]
                      && issued_phase == event_phase(LEVEL_WRITE_OFFSET);
    history_write_hit = pass == PASS_UPDATE
                        && chain_valid[event_age(HISTORY_WRITE_OFFSET)]
                        && issued_phase == event_phase(HISTORY_WRITE_OFFSET);
    gain_merge_hit = pass != PASS_UPDATE
                     && chain_valid[event_age(GAIN_MERGE_OFFSET)]
                     && issued_phase == event_phase(GAIN_MERGE_OFFSET);
    error_write_hit = pass != PASS_UPDATE
                      && chain_valid[event_age(ERROR_WRITE_OFFSET)]
                      && issued_phase == event_phase(ERROR_WRITE_OFFSET);
    field_last_hit = pass == PASS_CLOSING
                     && chain_valid[event_age(FIELD_LAST_OFFSET)]
                     && issued_phase == event_phase(FIELD_LAST_OFFSET)
                     && field_last_words.two_words;
  end

  // Find the words that the events touch
  always_comb begin
    feed_level_word = feed_level_words.fresh_a ? feed_level_words.word_a : feed_level_words.word_b;
    feed_history_word = feed_history_words.fresh_a ? feed_history_words.word_a : feed_history_words.word_b;
    feed_level_bank = feed_level_step.row[0] ^ feed_level_word[0];
    feed_history_bank = feed_history_step.row[0] ^ feed_history_word[0];
    if (level_write_hit) begin
      state_write_step = level_write_step;
    end else if (history_write_hit) begin
      state_write_step = history_write_step;
    end else begin
      state_write_step = error_write_step;
    end
    state_write_words = step_words(state_write_step);
    window_base = (pass == PASS_UPDATE) ? 2'd2 : 2'd0;
    window_low_macro = window_base + {1'b0, low_bank};
    window_high_macro = window_base + {1'b0, !low_bank};
  end

  // Drive the macros in the next cycle
  always_comb begin
    state_enable_next = '0;
    state_write_next = '0;
    state_address_next = '0;
    for (int bank = 0; bank < 4; bank++) begin
      state_drivers[bank] = '0;
    end
    write_init_next = 1'b0;
    write_history_next = history_write_hit;

    // Read the window's two words
    if (low_valid) begin
      state_enable_next[window_low_macro] = 1'b1;
      state_address_next[window_low_macro] = low_address;
      state_drivers[window_low_macro][0] = 1'b1;
    end
    if (high_valid) begin
      state_enable_next[window_high_macro] = 1'b1;
      state_address_next[window_high_macro] = high_address;
      state_drivers[window_high_macro][0] = 1'b1;
    end

    // Read the level and history of the step's new word
    if (feed_level_hit) begin
      state_enable_next[{1'b0, feed_level_bank}] = 1'b1;
      state_address_next[{1'b0, feed_level_bank}] = {1'b0, feed_level_step.row, feed_level_word[2:1]};
      state_drivers[{1'b0, feed_level_bank}][1] = 1'b1;
    end
    if (feed_history_hit) begin
      state_enable_next[{1'b0, feed_history_bank}] = 1'b1;
      state_address_next[{1'b0, feed_history_bank}] = {1'b1, feed_history_step.row, feed_history_word[2:1]};
      state_drivers[{1'b0, feed_history_bank}][1] = 1'b1;
    end

    // Write word a to its bank and word b to the other
    for (int bank = 0; bank < 2; bank++) begin
      logic [2:0] word;
      logic used;
      logic [1:0] macro;
      word = (1'(bank) == state_write_words.bank_a) ? state_write_words.word_a : state_write_words.word_b;
      used = 1'(bank) == state_write_words.bank_a || state_write_words.two_words;
      macro = (level_write_hit || history_write_hit) ? 2'(bank) : 2'(2 + bank);
      if (used && (level_write_hit || history_write_hit || (error_write_hit && pass == PASS_GAIN))) begin
        state_enable_next[macro] = 1'b1;
        state_write_next[macro] = 1'b1;
        state_address_next[macro] = {history_write_hit, state_write_step.row, word[2:1]};
        state_drivers[macro][2] = 1'b1;
      end
    end

    // Initialize the zone state
    if (state == INIT) begin
      write_init_next = 1'b1;
      for (int bank = 0; bank < 2; bank++) begin
        state_enable_next[bank] = 1'b1;
        state_write_next[bank] = 1'b1;
        state_address_next[bank] = init_address;
        state_drivers[bank][3] = 1'b1;
      end
    end
  end

  // Write the closing pass's field words
  always_comb begin
    field_write_next = 1'b0;
    field_address_next = {error_write_step.row, error_write_words.word_a};
    field_bank_next = error_write_words.bank_a;
    if (error_write_hit && pass == PASS_CLOSING) begin
      field_write_next = 1'b1;
    end
    if (field_last_hit) begin
      field_write_next = 1'b1;
      field_address_next = {field_last_step.row, field_last_words.word_b};
      field_bank_next = !field_last_words.bank_a;
    end
  end

  // Steer the result assembly
  always_comb begin
    merge_next = update_merge_hit || gain_merge_hit;
    merge_step = update_merge_hit ? update_merge_step : gain_merge_step;
    merge_words = step_words(merge_step);
    feed_load_next = feed_load_hit;
    if (feed_load_words.fresh_a) begin
      feed_bank_next = feed_load_step.row[0] ^ feed_load_words.word_a[0];
    end else begin
      feed_bank_next = feed_load_step.row[0] ^ feed_load_words.word_b[0];
    end
    distribute_next = distribute_hit;
  end

  // Register the controls
  always_ff @(posedge clk) begin
    if (reset) begin
      state_enable <= '0;
      state_write <= '0;
      field_write <= 1'b0;
      histogram_deliver <= 1'b0;
      feed_load <= 1'b0;
      distribute <= 1'b0;
      merge <= 1'b0;
      write_init <= 1'b0;
      write_history <= 1'b0;
    end else begin
      state_enable <= state_enable_next;
      state_write <= state_write_next;
      field_write <= field_write_next;
      histogram_deliver <= deliver_hit;
      feed_load <= feed_load_next;
      distribute <= distribute_next;
      merge <= merge_next;
      write_init <= write_init_next;
      write_history <= write_history_next;
    end
  end

  always_ff @(posedge clk) begin
    state_address <= state_address_next;
    field_address <= field_address_next;
    field_bank <= field_bank_next;
    histogram_odd <= deliver_step.first[0];
    feed_bank <= feed_bank_next;
    distribute_offset <= distribute_words.offset;
    distribute_bank <= distribute_words.bank_a;
    for (int shift = 0; shift < 8; shift++) begin
      merge_shift[shift] <= merge_words.offset == 3'(shift);
    end
    for (int slot = 0; slot < 16; slot++) begin
      merge_filled[slot] <= 5'(slot) >= {2'b00, merge_words.offset}
                            && 5'(slot) <= {2'b00, merge_words.offset} + {1'b0, merge_step.count};
    end
    for (int bank = 0; bank < 2; bank++) begin
      merge_first_word[bank] <= 1'(bank) == merge_words.bank_a;
      merge_touched[bank] <= 1'(bank) == merge_words.bank_a || merge_words.two_words;
      merge_fresh[bank] <= 1'(bank) != merge_words.bank_a || merge_words.fresh_a;
    end
  end

  // Hold the checks off until the first reset has cleared the state, since
  // reset itself is unknown at the first edge. reset_seen feeds only the
  // assertions, so synthesis drops it.
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (reset) begin
      reset_seen <= 1'b1;
    end
  end

  // Check the gain pass latency. These registers feed only the assertions
  // below, so synthesis drops them.
  logic [7:0] check_cycle;
  step_t check_step [8];
  logic [7:0] check_stamp [8];
  logic [2:0] check_head;
  logic [2:0] check_tail;
  logic [3:0] check_level;
  logic [7:0] check_age;
  step_words_t check_words;
  logic error_written;
  logic check_push;

  assign check_age = check_cycle - check_stamp[check_head];
  assign check_words = step_words(check_step[check_head]);
  assign error_written = |(state_enable[3:2] & state_write[3:2]);
  assign check_push = pass == PASS_GAIN && issued_valid && issued_phase == 3'd6;

  always_ff @(posedge clk) begin
    if (reset) begin
      check_cycle <= '0;
      check_head <= '0;
      check_tail <= '0;
      check_level <= '0;
    end else begin
      check_cycle <= check_cycle + 8'd1;
      if (check_push) begin
        check_step[check_tail] <= issued_step;
        check_stamp[check_tail] <= check_cycle;
        check_tail <= check_tail + 3'd1;
      end
      if (error_written) begin
        check_head <= check_head + 3'd1;
      end
      check_level <= check_level + 4'(check_push) - 4'(error_written);
    end
  end

  always_ff @(posedge clk) begin
    if (!reset && reset_seen) begin
      schedule_within_limit: assert (ERROR_WRITE_OFFSET <= LATENCY_LIMIT);
      feed_before_gather: assert (FEED_READ_OFFSET >= 2);
      feed_apart_from_writes: assert ((LEVEL_WRITE_OFFSET - FEED_READ_OFFSET) % 7 > 1
                                      && (LEVEL_WRITE_OFFSET - FEED_READ_OFFSET) % 7 < 6);
      feed_held_to_merge: assert (UPDATE_MERGE_OFFSET < FEED_READ_OFFSET + 16);
      error_write_expected: assert (!error_written || check_level != 4'd0);
      error_write_latency: assert (!error_written || check_age <= 8'(LATENCY_LIMIT));
      error_write_fixed: assert (!error_written || check_age == 8'(ERROR_WRITE_OFFSET));
      error_write_pending: assert (check_level == 4'd0 || check_age <= 8'(LATENCY_LIMIT));
      error_write_missing: assert (!(issued_valid && pass != PASS_GAIN) || check_level == 4'd0);
      error_write_addresses: assert (!error_written
                                 || (state_enable[2 + 32'(check_words.bank_a)]
                                     && state_address[2 + 32'(check_words.bank_a)]
                                        == {1'b0, check_step[check_head].row, check_words.word_a[2:1]}
                                     && state_enable[2 + 32'(!check_words.bank_a)] == check_words.two_words));
      one_macro_driver_0: assert ((state_drivers[0] & (state_drivers[0] - 4'd1)) == 4'd0);
      one_macro_driver_1: assert ((state_drivers[1] & (state_drivers[1] - 4'd1)) == 4'd0);
      one_macro_driver_2: assert ((state_drivers[2] & (state_drivers[2] - 4'd1)) == 4'd0);
      one_macro_driver_3: assert ((state_drivers[3] & (state_drivers[3] - 4'd1)) == 4'd0);
      one_new_word: assert (!issued_valid || !(step_words(issued_step).fresh_a && step_words(issued_step).two_words));
    end
  end

endmodule
