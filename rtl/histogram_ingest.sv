// Histogram ingest

module histogram_ingest (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,
  input  logic         beat_write,
  input  logic [9:0]   beat_index,
  input  logic [127:0] beat_data,
  input  logic         frame_good,
  input  logic         frame_abort,
  input  logic         frame_start,
  input  logic         frame_release,
  output logic         buffer_free,
  output logic         frame_waiting,
  output logic         active_buffer,
  output logic [3:0]   write_enable,
  output logic         write_buffer,
  output logic [7:0]   write_address,
  output logic [127:0] write_data
);

  typedef enum logic [1:0] {
    BUFFER_FREE,
    BUFFER_FULL,
    BUFFER_ACTIVE
  } buffer_state_t;

  logic           gated_clk;
  logic           clock_enable;
  buffer_state_t  state_q [2];
  logic           write_pointer_q;
  logic           read_pointer_q;
  logic           active_q;
  logic           start_accepted;
  logic [3:0]     write_enable_q;
  logic           write_buffer_q;
  logic [7:0]     write_address_q;
  logic [127:0]   write_data_q;

  // Clock only while beats or frame events arrive, and during reset
  assign clock_enable = beat_write | frame_start | frame_release | (|write_enable_q) | reset;

  clock_gate u_clock_gate (
    .clk(clk),
    .enable(clock_enable),
    .test_enable(scan_en),
    .gated_clk(gated_clk)
  );

  // Track the buffer states. A start with no full buffer at the read pointer
  // changes nothing.
  assign start_accepted = frame_start & (state_q[read_pointer_q] == BUFFER_FULL);

  always_ff @(posedge gated_clk) begin
    if (reset) begin
      state_q[0] <= BUFFER_FREE;
      state_q[1] <= BUFFER_FREE;
      write_pointer_q <= 1'b0;
      read_pointer_q <= 1'b0;
      active_q <= 1'b0;
    end
    else begin
      for (int buffer = 0; buffer < 2; buffer++) begin
        if (frame_release && (active_q == 1'(buffer)) && (state_q[buffer] == BUFFER_ACTIVE)) begin
          state_q[buffer] <= BUFFER_FREE;
        end
        if (start_accepted && (read_pointer_q == 1'(buffer))) begin
          state_q[buffer] <= BUFFER_ACTIVE;
        end
        if (frame_good && (write_pointer_q == 1'(buffer))) begin
          state_q[buffer] <= BUFFER_FULL;
        end
      end
      if (frame_good) begin
        write_pointer_q <= ~write_pointer_q;
      end
      if (start_accepted) begin
        read_pointer_q <= ~read_pointer_q;
        active_q <= read_pointer_q;
      end
    end
  end

  assign buffer_free = state_q[write_pointer_q] == BUFFER_FREE;
  assign frame_waiting = (state_q[0] == BUFFER_FULL) | (state_q[1] == BUFFER_FULL);
  assign active_buffer = active_q;

  // Write beat n to bank n mod 4 at address n / 4
  always_ff @(posedge gated_clk) begin
    if (reset) begin
      write_enable_q <= '0;
      write_buffer_q <= 1'b0;
    end
    else begin
      write_enable_q <= beat_write ? 4'b0001 << beat_index[1:0] : 4'b0000;
      if (beat_write) begin
        write_buffer_q <= write_pointer_q;
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    if (beat_write) begin
      write_address_q <= beat_index[9:2];
      write_data_q <= beat_data;
    end
  end

  assign write_enable = write_enable_q;
  assign write_buffer = write_buffer_q;
  assign write_address = write_address_q;
  assign write_data = write_data_q;

  // Check the decoder's contract from the first reset on. The decoder's flags
  // are unknown or random until a reset has cleared them, and reset itself is
  // unknown at the first edge. reset_seen feeds only the assertions, so
  // synthesis drops it.
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (reset) begin
      reset_seen <= 1'b1;
    end
  end

  frame_good_with_free_buffer: assert property (@(posedge clk) disable iff (reset || !reset_seen) frame_good |-> buffer_free);
  frame_good_not_aborted: assert property (@(posedge clk) disable iff (reset || !reset_seen) !(frame_good && frame_abort));

endmodule
