// Configuration packet decoder

module config_decoder
  import zone_pkg::*;
(
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,
  input  logic [127:0] hist_tdata,
  input  logic         hist_tvalid,
  input  logic         hist_tlast,
  output logic         hist_tready,
  input  logic         buffer_free,
  input  logic         frame_waiting,
  input  logic         frame_start,
  output logic         beat_write,
  output logic [9:0]   beat_index,
  output logic [127:0] beat_data,
  output logic         frame_good,
  output logic         frame_abort,
  output config_t      active_config
);

  localparam logic [3:0] MAX_ITERATIONS = 4'd12;

  typedef enum logic [2:0] {
    STATE_HEADER,
    STATE_DECODE,
    STATE_HISTOGRAM,
    STATE_CONFIG,
    STATE_DROP
  } state_t;

  function automatic config_t reset_config();
    config_t value;
    value = '0;
    value.weight[CENTRE_WEIGHT_INDEX] = RESET_CENTRE_WEIGHT;
    for (int bin = 0; bin < BINS; bin++) begin
      value.bin_code[bin] = RESET_BIN_CODE_FIRST + RESET_BIN_CODE_STEP * 8'(bin);
    end
    value.target = RESET_TARGET;
    value.dark_bin = RESET_DARK_BIN;
    value.b0 = RESET_B0;
    value.level_init = RESET_LEVEL_INIT;
    value.iterations = RESET_ITERATIONS;
    return value;
  endfunction

  localparam config_t RESET_CONFIG = reset_config();

  state_t           state_q;
  state_t           state_d;
  logic             ready_q;
  logic             ready_d;
  logic             transfer;
  logic [127:0]     data_q;
  logic             last_q;
  logic [9:0]       index_q;
  logic             final_beat_q;
  logic [5:0]       config_final_q;
  logic [15:0]      header_count;
  logic             sync_match;
  logic             histogram_header;
  logic             config_header;
  logic             in_histogram;
  logic             in_config;
  logic             beat_write_q;
  logic [9:0]       beat_index_q;
  logic             frame_good_q;
  logic             frame_abort_q;
  logic             apply_q;
  logic [3:0][7:0]  slot_address;
  logic [3:0][15:0] slot_value;
  config_t          shadow_q;
  config_t          shadow_d;
  config_t          active_q;

  // Stream handshake
  assign hist_tready = ready_q & ~reset;
  assign transfer = hist_tvalid & hist_tready;

  // Register the bus in every cycle that hist_tready is high, so that
  // hist_tvalid enables no wide register. Nothing reads data_q or last_q
  // after a cycle without a transfer.
  always_ff @(posedge clk) begin
    if (reset) begin
      last_q <= 1'b0;
    end
    else if (ready_q) begin
      last_q <= hist_tlast;
    end
  end

  always_ff @(posedge clk) begin
    if (ready_q) begin
      data_q <= hist_tdata;
    end
  end

  // Check the registered header
  assign header_count = data_q[79:64];
  assign sync_match = data_q[127:96] == SYNC_WORD;
  assign histogram_header = sync_match & (data_q[95:88] == TYPE_HISTOGRAM) & (header_count == 16'(HISTOGRAM_BEATS));
  assign config_header = sync_match & (data_q[95:88] == TYPE_CONFIG) & (header_count != 16'd0) & (header_count <= 16'(CONFIG_MAX_BEATS));

  // Follow the packet. The header is decoded in the cycle after it is
  // accepted, so hist_tready is low for that cycle, which keeps the header
  // decode off the paths from the input ports.
  always_comb begin
    state_d = state_q;
    case (state_q)
      STATE_HEADER: begin
        if (transfer) begin
          state_d = STATE_DECODE;
        end
      end
      STATE_DECODE: begin
        if (last_q) begin
          state_d = STATE_HEADER;
        end
        else if (histogram_header) begin
          state_d = STATE_HISTOGRAM;
        end
        else if (config_header) begin
          state_d = STATE_CONFIG;
        end
        else begin
          state_d = STATE_DROP;
        end
      end
      STATE_HISTOGRAM, STATE_CONFIG: begin
        if (transfer & hist_tlast) begin
          state_d = STATE_HEADER;
        end
        else if (transfer & final_beat_q) begin
          state_d = STATE_DROP;
        end
      end
      STATE_DROP: begin
        if (transfer & hist_tlast) begin
          state_d = STATE_HEADER;
        end
      end
      default: begin
        state_d = STATE_HEADER;
      end
    endcase
  end

  // Hold data beats off while their destination is busy
  always_comb begin
    case (state_d)
      STATE_DECODE: ready_d = 1'b0;
      STATE_HISTOGRAM: ready_d = buffer_free;
      STATE_CONFIG: ready_d = ~frame_waiting;
      default: ready_d = 1'b1;
    endcase
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      state_q <= STATE_HEADER;
      ready_q <= 1'b1;
    end
    else begin
      state_q <= state_d;
      ready_q <= ready_d;
    end
  end

  // Count data beats and flag the counted last one ahead of time
  assign in_histogram = state_q == STATE_HISTOGRAM;
  assign in_config = state_q == STATE_CONFIG;

  always_ff @(posedge clk) begin
    if (reset) begin
      final_beat_q <= 1'b0;
    end
    else if (state_q == STATE_DECODE) begin
      final_beat_q <= config_header & (header_count == 16'd1);
    end
    else if (transfer) begin
      if (in_histogram) begin
        final_beat_q <= index_q == 10'(HISTOGRAM_BEATS - 2);
      end
      else begin
        final_beat_q <= index_q[5:0] + 6'd1 == config_final_q;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (state_q == STATE_DECODE) begin
      index_q <= '0;
      config_final_q <= 6'(header_count - 16'd1);
    end
    else if (transfer) begin
      index_q <= index_q + 10'd1;
    end
  end

  // Pass histogram beats to the ingest
  always_ff @(posedge clk) begin
    if (reset) begin
      beat_write_q <= 1'b0;
      frame_good_q <= 1'b0;
      frame_abort_q <= 1'b0;
      apply_q <= 1'b0;
    end
    else begin
      beat_write_q <= transfer & in_histogram;
      frame_good_q <= transfer & in_histogram & final_beat_q & hist_tlast;
      frame_abort_q <= (transfer & in_histogram & (final_beat_q ^ hist_tlast)) | ((state_q == STATE_DECODE) & last_q & histogram_header);
      apply_q <= transfer & in_config & ~(final_beat_q ^ hist_tlast);
    end
  end

  always_ff @(posedge clk) begin
    beat_index_q <= index_q;
  end

  assign beat_write = beat_write_q;
  assign beat_index = beat_index_q;
  assign beat_data = data_q;
  assign frame_good = frame_good_q;
  assign frame_abort = frame_abort_q;

  // Apply the four register writes of a beat in slot order
  for (genvar slot = 0; slot < 4; slot++) begin : g_slot
    assign slot_address[slot] = data_q[32 * slot + 24 +: 8];
    assign slot_value[slot] = data_q[32 * slot +: 16];
  end

  always_comb begin
    shadow_d = shadow_q;
    for (int slot = 0; slot < 4; slot++) begin
      if (slot_address[slot] <= ADDR_WEIGHT_LAST) begin
        shadow_d.weight[slot_address[slot][5:0]] = slot_value[slot][7:0];
      end
      if ((slot_address[slot] >= ADDR_BIN_CODE_FIRST) && (slot_address[slot] <= ADDR_BIN_CODE_LAST)) begin
        shadow_d.bin_code[slot_address[slot][2:0]] = slot_value[slot][7:0];
      end
      case (slot_address[slot])
        ADDR_TARGET: shadow_d.target = slot_value[slot];
        ADDR_DARK_BIN: shadow_d.dark_bin = slot_value[slot][2:0];
        ADDR_HALO_FLOOR: shadow_d.halo_floor = slot_value[slot];
        ADDR_ALPHA: shadow_d.alpha = slot_value[slot][7:0];
        ADDR_CLIP_SHIFT: shadow_d.clip_shift = slot_value[slot][4:0];
        ADDR_BETA: shadow_d.beta = slot_value[slot][7:0];
        ADDR_HALO_SHIFT: shadow_d.halo_shift = slot_value[slot][4:0];
        ADDR_MU: shadow_d.mu = slot_value[slot][7:0];
        ADDR_STEP_SHIFT: shadow_d.step_shift = slot_value[slot][4:0];
        ADDR_B0: shadow_d.b0 = slot_value[slot][11:0];
        ADDR_B1: shadow_d.b1 = slot_value[slot][11:0];
        ADDR_A1: shadow_d.a1 = slot_value[slot][11:0];
        ADDR_LEVEL_INIT: shadow_d.level_init = slot_value[slot][9:0];
        ADDR_ITERATIONS: begin
          if (slot_value[slot][3:0] == 4'd0) begin
            shadow_d.iterations = 4'd1;
          end
          else if (slot_value[slot][3:0] > MAX_ITERATIONS) begin
            shadow_d.iterations = MAX_ITERATIONS;
          end
          else begin
            shadow_d.iterations = slot_value[slot][3:0];
          end
        end
        default: begin
        end
      endcase
    end
  end

  // Shadow and active registers, each clocked only when it loads and during
  // reset
  logic shadow_clk;
  logic active_clk;

  clock_gate u_shadow_clock_gate (
    .clk(clk),
    .enable(apply_q | reset),
    .test_enable(scan_en),
    .gated_clk(shadow_clk)
  );

  clock_gate u_active_clock_gate (
    .clk(clk),
    .enable(frame_start | reset),
    .test_enable(scan_en),
    .gated_clk(active_clk)
  );

  always_ff @(posedge shadow_clk) begin
    if (reset) begin
      shadow_q <= RESET_CONFIG;
    end
    else begin
      shadow_q <= shadow_d;
    end
  end

  always_ff @(posedge active_clk) begin
    if (reset) begin
      active_q <= RESET_CONFIG;
    end
    else begin
      active_q <= shadow_q;
    end
  end

  assign active_config = active_q;

endmodule
