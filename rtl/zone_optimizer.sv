// Zone optimizer

module zone_optimizer
  import zone_pkg::*;
#(
  parameter int LANES = 6
) (
  input  logic clk,
  input  logic rst_n,

  input  logic [127:0] hist_tdata,
  input  logic hist_tvalid,
  input  logic hist_tlast,
  output logic hist_tready,

  output logic [63:0] level_tdata,
  output logic level_tvalid,
  output logic level_tlast,
  input  logic level_tready,

  output logic [63:0] field_tdata,
  output logic field_tvalid,
  output logic field_tlast,
  input  logic field_tready,

  input  logic scan_en,
  input  logic [15:0] scan_in,
  output logic [15:0] scan_out
);

  logic reset;

  // Configuration and ingest
  config_t active_config;
  logic buffer_free;
  logic frame_waiting;
  logic frame_start;
  logic frame_release;
  logic beat_write;
  logic [9:0] beat_index;
  logic [127:0] beat_data;
  logic frame_good;
  logic frame_abort;
  logic active_buffer;
  logic [3:0] ingest_write_enable;
  logic ingest_write_buffer;
  logic [7:0] ingest_write_address;
  logic [127:0] ingest_write_data;

  // Sequencer
  logic stream_start;
  logic pass_running;
  logic [1:0] pass;
  logic [3:0] sequencer_state_enable;
  logic [3:0] sequencer_state_write;
  logic [3:0][7:0] sequencer_state_address;
  logic sequencer_field_write;
  logic [7:0] sequencer_field_address;
  logic [3:0] histogram_read;
  logic [7:0] histogram_address;
  logic [2:0] histogram_slot;
  logic histogram_deliver;
  logic histogram_odd;
  logic window_row_valid;
  logic window_row_first;
  logic window_row_last;
  logic [2:0] window_kernel_row;
  logic window_low_valid;
  logic window_high_valid;
  logic window_low_bank;
  logic [2:0] window_offset;
  logic [3:0] window_count;
  logic feed_load;
  logic feed_bank;
  logic distribute;
  logic [2:0] distribute_offset;
  logic distribute_bank;
  logic merge;
  logic [7:0] merge_shift;
  logic [15:0] merge_filled;
  logic [1:0] merge_first_word;
  logic [1:0] merge_touched;
  logic [1:0] merge_fresh;
  logic write_init;
  logic write_history;
  logic field_bank;

  // Streamers
  logic level_read_enable;
  logic level_read_bank;
  logic [7:0] level_read_address;
  logic level_reading;
  logic field_read_enable;
  logic [1:0] field_read_bank;
  logic [7:0] field_read_address;
  logic field_reading;

  // Macro ports
  logic [7:0] histogram_enable;
  logic [7:0] histogram_write;
  logic [7:0] histogram_macro_read;
  logic [7:0][7:0] histogram_macro_address;
  logic [7:0][127:0] histogram_read_data;
  logic [7:0] histogram_read_q;
  logic [127:0] hist_capture_q [8];
  logic [3:0] state_enable;
  logic [3:0][7:0] state_address;
  logic [3:0][127:0] state_write_data;
  logic [3:0][127:0] state_read_data;
  logic [3:0] field_enable;
  logic [3:0][7:0] field_address;
  logic [3:0][63:0] field_write_data;
  logic [3:0][63:0] field_read_data;

  // Lanes
  logic [LANES-1:0] lane_row_valid;
  logic [LANES-1:0] lane_row_first;
  logic [LANES-1:0] lane_row_last;
  logic [LANES-1:0] lane_block_active;
  logic [LANES-1:0][6:0][15:0] lane_window;
  logic [LANES-1:0][6:0][7:0] lane_weights;
  logic [LANES-1:0][63:0] lane_histogram;
  logic [LANES-1:0] histogram_load;
  logic [1:0][127:0] level_capture;
  logic [LANES-1:0] lane_result_valid;
  logic [LANES-1:0][15:0] lane_error_sum;
  logic [LANES-1:0][11:0] lane_gain;
  logic [LANES-1:0][15:0] lane_backlight;
  logic [LANES-1:0] lane_gather_valid;
  logic [LANES-1:0][30:0] lane_gather;
  logic [LANES-1:0][9:0] lane_level;
  logic [LANES-1:0][9:0] lane_history;
  logic [LANES-1:0] lane_update_valid;
  logic [LANES-1:0][9:0] lane_new_level;
  logic [LANES-1:0][9:0] lane_new_history;

  assign scan_out = '0;

  reset_synchronizer u_reset_sync (
    .clk (clk),
    .rst_n (rst_n),
    .reset (reset)
  );

  config_decoder u_config (
    .clk (clk),
    .reset (reset),
    .scan_en (scan_en),
    .hist_tdata (hist_tdata),
    .hist_tvalid (hist_tvalid),
    .hist_tlast (hist_tlast),
    .hist_tready (hist_tready),
    .buffer_free (buffer_free),
    .frame_waiting (frame_waiting),
    .frame_start (frame_start),
    .beat_write (beat_write),
    .beat_index (beat_index),
    .beat_data (beat_data),
    .frame_good (frame_good),
    .frame_abort (frame_abort),
    .active_config (active_config)
  );

  histogram_ingest u_ingest (
    .clk (clk),
    .reset (reset),
    .scan_en (scan_en),
    .beat_write (beat_write),
    .beat_index (beat_index),
    .beat_data (beat_data),
    .frame_good (frame_good),
    .frame_abort (frame_abort),
    .frame_start (frame_start),
    .frame_release (frame_release),
    .buffer_free (buffer_free),
    .frame_waiting (frame_waiting),
    .active_buffer (active_buffer),
    .write_enable (ingest_write_enable),
    .write_buffer (ingest_write_buffer),
    .write_address (ingest_write_address),
    .write_data (ingest_write_data)
  );

  iteration_sequencer #(
    .LANES (LANES)
  ) u_sequencer (
    .clk (clk),
    .reset (reset),
    .frame_waiting (frame_waiting),
    .level_reading (level_reading),
    .field_reading (field_reading),
    .active (active_config),
    .frame_start (frame_start),
    .frame_release (frame_release),
    .stream_start (stream_start),
    .pass_running (pass_running),
    .pass (pass),
    .state_enable (sequencer_state_enable),
    .state_write (sequencer_state_write),
    .state_address (sequencer_state_address),
    .field_write (sequencer_field_write),
    .field_address (sequencer_field_address),
    .histogram_read (histogram_read),
    .histogram_address (histogram_address),
    .histogram_slot (histogram_slot),
    .histogram_deliver (histogram_deliver),
    .histogram_odd (histogram_odd),
    .window_row_valid (window_row_valid),
    .window_row_first (window_row_first),
    .window_row_last (window_row_last),
    .window_kernel_row (window_kernel_row),
    .window_low_valid (window_low_valid),
    .window_high_valid (window_high_valid),
    .window_low_bank (window_low_bank),
    .window_offset (window_offset),
    .window_count (window_count),
    .feed_load (feed_load),
    .feed_bank (feed_bank),
    .distribute (distribute),
    .distribute_offset (distribute_offset),
    .distribute_bank (distribute_bank),
    .merge (merge),
    .merge_shift (merge_shift),
    .merge_filled (merge_filled),
    .merge_first_word (merge_first_word),
    .merge_touched (merge_touched),
    .merge_fresh (merge_fresh),
    .write_init (write_init),
    .write_history (write_history),
    .field_bank (field_bank)
  );

  // Share the histogram macros between ingest writes and sequencer reads
  always_comb begin
    for (int macro = 0; macro < 8; macro++) begin
      histogram_write[macro] = ingest_write_enable[macro % 4] && ingest_write_buffer == 1'(macro / 4);
      histogram_macro_read[macro] = histogram_read[macro % 4] && active_buffer == 1'(macro / 4);
      histogram_enable[macro] = histogram_write[macro] || histogram_macro_read[macro];
      if (histogram_write[macro]) begin
        histogram_macro_address[macro] = ingest_write_address;
      end else begin
        histogram_macro_address[macro] = histogram_address;
      end
    end
  end

  sram_256x128 u_hist_ram0 (
    .clk (clk),
    .reset (reset),
    .scan_en (scan_en),
    .ce (histogram_enable[0]),
    .we (histogram_write[0]),
    .addr (histogram_macro_address[0]),
    .wdata (ingest_write_data),
    .rdata (histogram_read_data[0])
  );

  sram_256x128 u_hist_ram1 (
    .clk (clk),
    .reset (reset),
    .scan_en (scan_en),
    .ce (histogram_enable[1]),
    .we (histogram_write[1]),
    .addr (histogram_macro_address[1]),
    .wdata (ingest_write_data),
    .rdata (histogram_read_data[1])
  );

  sram_256x128 u_hist_ram2 (
    .clk (clk),
    .reset (reset),
    .scan_en (scan_en),
    .ce (histogram_enable[2]),
    .we (histogram_write[2]),
    .addr (histogram_macro_address[2]),
    .wdata (ingest_write_data),
    .rdata (histogram_read_data[2])
  );

  sram_256x128 u_hist_ram3 (
    .clk (clk),
    .reset (reset),
    .scan_en (scan_en),
    .ce (histogram_enable[3]),
    .we (histogram_write[3]),
    .addr (histogram_macro_address[3]),
    .wdata (ingest_write_data),
    .rdata (histogram_read_data[3])
  );

  sram_256x128 u_hist_ram4 (
    .clk (clk),
    .reset (reset),
    .scan_en (scan_en),
    .ce (histogram_enable[4]),
    .we (histogram_write[4]),
    .addr (histogram_macro_address[4]),
    .wdata (ingest_write_data),
    .rdata (histogram_read_data[4])
  );

  sram_256x128 u_hist_ram5 (
    .clk (clk),
    .reset (reset),
    .scan_en (scan_en),
    .ce (histogram_enable[5]),
    .we (histogram_write[5]),
    .addr (histogram_macro_address[5]),
    .wdata (ingest_write_data),
    .rdata (histogram_read_data[5])
  );

  sram_256x128 u_hist_ram6 (
    .clk (clk),
    .reset (reset),
    .scan_en (scan_en),
    .ce (histogram_enable[6]),
    .we (histogram_write[6]),
    .addr (histogram_macro_address[6]),
    .wdata (ingest_write_data),
    .rdata (histogram_read_data[6])
  );

  sram_256x128 u_hist_ram7 (
    .clk (clk),
    .reset (reset),
    .scan_en (scan_en),
    .ce (histogram_enable[7]),
    .we (histogram_write[7]),
    .addr (histogram_macro_address[7]),
    .wdata (ingest_write_data),
    .rdata (histogram_read_data[7])
  );

  // Capture each histogram word beside its macro
  always_ff @(posedge clk) begin
    if (reset) begin
      histogram_read_q <= '0;
    end else begin
      histogram_read_q <= histogram_macro_read;
    end
  end

  // Clock each macro's capture register only in the cycle after a read of
  // that macro, and during reset
  for (genvar macro = 0; macro < 8; macro++) begin : g_capture
    logic capture_clk;

    clock_gate u_clock_gate (
      .clk (clk),
      .enable (histogram_read_q[macro] | reset),
      .test_enable (scan_en),
      .gated_clk (capture_clk)
    );

    always_ff @(posedge capture_clk) begin
      hist_capture_q[macro] <= histogram_read_data[macro];
    end
  end

  histogram_crossbar #(
    .LANES (LANES)
  ) u_histogram_crossbar (
    .clk (clk),
    .reset (reset),
    .capture (hist_capture_q),
    .active_buffer (active_buffer),
    .read (histogram_read),
    .read_slot (histogram_slot),
    .deliver (histogram_deliver),
    .odd (histogram_odd),
    .histogram (lane_histogram),
    .histogram_load (histogram_load)
  );

  // Share the state macros with the level streamer
  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      state_enable[bank] = sequencer_state_enable[bank];
      state_address[bank] = sequencer_state_address[bank];
    end
    for (int bank = 0; bank < 2; bank++) begin
      if (level_read_enable && level_read_bank == 1'(bank)) begin
        state_enable[bank] = 1'b1;
        state_address[bank] = level_read_address;
      end
    end
  end

  sram_256x128 u_state_ram0 (
    .clk (clk),
    .reset (reset),
    .scan_en (scan_en),
    .ce (state_enable[0]),
    .we (sequencer_state_write[0]),
    .addr (state_address[0]),
    .wdata (state_write_data[0]),
    .rdata (state_read_data[0])
  );

  sram_256x128 u_state_ram1 (
    .clk (clk),
    .reset (reset),
    .scan_en (scan_en),
    .ce (state_enable[1]),
    .we (sequencer_state_write[1]),
    .addr (state_address[1]),
    .wdata (state_write_data[1]),
    .rdata (state_read_data[1])
  );

  sram_256x128 u_state_ram2 (
    .clk (clk),
    .reset (reset),
    .scan_en (scan_en),
    .ce (state_enable[2]),
    .we (sequencer_state_write[2]),
    .addr (state_address[2]),
    .wdata (state_write_data[2]),
    .rdata (state_read_data[2])
  );

  sram_256x128 u_state_ram3 (
    .clk (clk),
    .reset (reset),
    .scan_en (scan_en),
    .ce (state_enable[3]),
    .we (sequencer_state_write[3]),
    .addr (state_address[3]),
    .wdata (state_write_data[3]),
    .rdata (state_read_data[3])
  );

  // Share the field macros with the field streamer
  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      field_enable[bank] = sequencer_field_write;
      field_address[bank] = sequencer_field_address;
      if (field_read_enable && field_read_bank == 2'(bank)) begin
        field_enable[bank] = 1'b1;
        field_address[bank] = field_read_address;
      end
    end
  end

  sram_256x64 u_field_ram0 (
    .clk (clk),
    .reset (reset),
    .scan_en (scan_en),
    .ce (field_enable[0]),
    .we (sequencer_field_write),
    .addr (field_address[0]),
    .wdata (field_write_data[0]),
    .rdata (field_read_data[0])
  );

  sram_256x64 u_field_ram1 (
    .clk (clk),
    .reset (reset),
    .scan_en (scan_en),
    .ce (field_enable[1]),
    .we (sequencer_field_write),
    .addr (field_address[1]),
    .wdata (field_write_data[1]),
    .rdata (field_read_data[1])
  );

  sram_256x64 u_field_ram2 (
    .clk (clk),
    .reset (reset),
    .scan_en (scan_en),
    .ce (field_enable[2]),
    .we (sequencer_field_write),
    .addr (field_address[2]),
    .wdata (field_write_data[2]),
    .rdata (field_read_data[2])
  );

  sram_256x64 u_field_ram3 (
    .clk (clk),
    .reset (reset),
    .scan_en (scan_en),
    .ce (field_enable[3]),
    .we (sequencer_field_write),
    .addr (field_address[3]),
    .wdata (field_write_data[3]),
    .rdata (field_read_data[3])
  );

  zone_window #(
    .LANES (LANES)
  ) u_window (
    .clk (clk),
    .reset (reset),
    .scan_en (scan_en),
    .enable (pass_running),
    .pass (pass),
    .active (active_config),
    .state_read (sequencer_state_enable & ~sequencer_state_write),
    .state_read_data (state_read_data),
    .row_valid_in (window_row_valid),
    .row_first_in (window_row_first),
    .row_last_in (window_row_last),
    .kernel_row_in (window_kernel_row),
    .low_valid_in (window_low_valid),
    .high_valid_in (window_high_valid),
    .low_bank_in (window_low_bank),
    .offset_in (window_offset),
    .count_in (window_count),
    .level_capture (level_capture),
    .row_valid (lane_row_valid),
    .row_first (lane_row_first),
    .row_last (lane_row_last),
    .block_active (lane_block_active),
    .window (lane_window),
    .weights (lane_weights)
  );

  // Gate each lane together with its zone updater
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    logic lane_clk;

    clock_gate u_clock_gate (
      .clk (clk),
      .enable (pass_running | reset),
      .test_enable (scan_en),
      .gated_clk (lane_clk)
    );

    gain_lane u_lane (
      .clk (lane_clk),
      .reset (reset),
      .pass (pass),
      .row_valid (lane_row_valid[lane]),
      .row_first (lane_row_first[lane]),
      .row_last (lane_row_last[lane]),
      .block_active (lane_block_active[lane]),
      .window (lane_window[lane]),
      .weights (lane_weights[lane]),
      .histogram (lane_histogram[lane]),
      .histogram_load (histogram_load[lane]),
      .active (active_config),
      .result_valid (lane_result_valid[lane]),
      .error_sum (lane_error_sum[lane]),
      .gain (lane_gain[lane]),
      .backlight (lane_backlight[lane]),
      .gather_valid (lane_gather_valid[lane]),
      .gather (lane_gather[lane])
    );

    zone_updater u_updater (
      .clk (lane_clk),
      .reset (reset),
      .gather_valid (lane_gather_valid[lane]),
      .gather (lane_gather[lane]),
      .level (lane_level[lane]),
      .history (lane_history[lane]),
      .active (active_config),
      .update_valid (lane_update_valid[lane]),
      .new_level (lane_new_level[lane]),
      .new_history (lane_new_history[lane])
    );
  end

  result_assembler #(
    .LANES (LANES)
  ) u_results (
    .clk (clk),
    .pass (pass),
    .level_init (active_config.level_init),
    .error_sum (lane_error_sum),
    .gain (lane_gain),
    .backlight (lane_backlight),
    .new_level (lane_new_level),
    .new_history (lane_new_history),
    .level_capture (level_capture),
    .feed_load (feed_load),
    .feed_bank (feed_bank),
    .distribute (distribute),
    .distribute_offset (distribute_offset),
    .distribute_bank (distribute_bank),
    .lane_level (lane_level),
    .lane_history (lane_history),
    .merge (merge),
    .merge_shift (merge_shift),
    .merge_filled (merge_filled),
    .merge_first_word (merge_first_word),
    .merge_touched (merge_touched),
    .merge_fresh (merge_fresh),
    .write_init (write_init),
    .write_history (write_history),
    .field_bank (field_bank),
    .state_write_data (state_write_data),
    .field_write_data (field_write_data)
  );

  level_streamer u_level_out (
    .clk (clk),
    .reset (reset),
    .scan_en (scan_en),
    .start (stream_start),
    .read_enable (level_read_enable),
    .read_bank (level_read_bank),
    .read_address (level_read_address),
    .read_data_bank0 (state_read_data[0]),
    .read_data_bank1 (state_read_data[1]),
    .reading (level_reading),
    .level_tdata (level_tdata),
    .level_tvalid (level_tvalid),
    .level_tlast (level_tlast),
    .level_tready (level_tready)
  );

  field_streamer u_field_out (
    .clk (clk),
    .reset (reset),
    .scan_en (scan_en),
    .start (stream_start),
    .read_enable (field_read_enable),
    .read_bank (field_read_bank),
    .read_address (field_read_address),
    .read_data (field_read_data),
    .reading (field_reading),
    .field_tdata (field_tdata),
    .field_tvalid (field_tvalid),
    .field_tlast (field_tlast),
    .field_tready (field_tready)
  );

  // Hold the checks off until the first reset has cleared the state, since
  // reset itself is unknown at the first edge. reset_seen feeds only the
  // assertions, so synthesis drops it.
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (reset) begin
      reset_seen <= 1'b1;
    end
  end

  // Check that lane results arrive when the schedule takes them
  always_ff @(posedge clk) begin
    if (!reset && reset_seen) begin
      gain_result_on_time: assert (!(merge && pass != PASS_UPDATE) || lane_result_valid[0]);
      update_result_on_time: assert (!(merge && pass == PASS_UPDATE) || lane_update_valid[0]);
    end
  end

endmodule
