// Level streamer

module level_streamer (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,
  input  logic         start,
  output logic         read_enable,
  output logic         read_bank,
  output logic [7:0]   read_address,
  input  logic [127:0] read_data_bank0,
  input  logic [127:0] read_data_bank1,
  output logic         reading,
  output logic [63:0]  level_tdata,
  output logic         level_tvalid,
  output logic         level_tlast,
  input  logic         level_tready
);

  // A freed entry is refilled four cycles later, and a word gives two beats,
  // so three words are the fewest that keep one beat a cycle.
  localparam int DEPTH = 3;

  logic              gated_clk;
  logic              clock_enable;
  logic              more_q;
  logic              reading_q;
  logic [7:0]        word_q;
  logic              issue;
  logic [2:0]        reserved;
  logic              read_enable_q;
  logic              read_bank_q;
  logic [6:0]        read_address_q;
  logic              read_last_q;
  logic              capture_q;
  logic              capture_bank_q;
  logic              capture_last_q;
  logic [127:0]      capture_data;
  logic [127:0]      entry_data_q [DEPTH];
  logic              entry_last_q [DEPTH];
  logic [1:0]        write_entry_q;
  logic [1:0]        read_entry_q;
  logic [1:0]        count_q;
  logic              not_empty;
  logic              half_q;
  logic [1:0]        head_entry;
  logic [127:0]      head_data;
  logic              load;
  logic              pop;
  logic              out_valid_q;
  logic              out_last_q;
  logic [63:0]       out_data_q;

  // Clock only while a frame is read or sent, and during reset
  assign clock_enable = start | more_q | read_enable_q | capture_q | not_empty | out_valid_q | reset;

  clock_gate u_clock_gate (
    .clk(clk),
    .enable(clock_enable),
    .test_enable(scan_en),
    .gated_clk(gated_clk)
  );

  // Issue a read while an entry is free for its word
  assign reserved = 3'(count_q) + 3'(read_enable_q) + 3'(capture_q);
  assign issue = more_q & (reserved < 3'(DEPTH));

  always_ff @(posedge gated_clk) begin
    if (reset) begin
      more_q <= 1'b0;
      word_q <= '0;
      read_enable_q <= 1'b0;
      read_bank_q <= 1'b0;
      read_address_q <= '0;
      read_last_q <= 1'b0;
    end
    else begin
      read_enable_q <= issue;
      if (issue) begin
        read_bank_q <= word_q[3] ^ word_q[0];
        read_address_q <= {word_q[7:3], word_q[2:1]};
        read_last_q <= &word_q;
        word_q <= word_q + 8'd1;
      end
      if (start) begin
        more_q <= 1'b1;
        word_q <= '0;
      end
      else if (issue && (&word_q)) begin
        more_q <= 1'b0;
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    if (reset) begin
      reading_q <= 1'b0;
    end
    else if (start) begin
      reading_q <= 1'b1;
    end
    else if (read_enable_q && read_last_q) begin
      reading_q <= 1'b0;
    end
  end

  assign read_enable = read_enable_q;
  assign read_bank = read_bank_q;
  assign read_address = {1'b0, read_address_q};
  assign reading = reading_q;

  // Capture the macro output in the cycle after the read
  always_ff @(posedge gated_clk) begin
    if (reset) begin
      capture_q <= 1'b0;
    end
    else begin
      capture_q <= read_enable_q;
    end
  end

  always_ff @(posedge gated_clk) begin
    capture_bank_q <= read_bank_q;
    capture_last_q <= read_last_q;
  end

  assign capture_data = capture_bank_q ? read_data_bank1 : read_data_bank0;

  always_ff @(posedge gated_clk) begin
    if (capture_q) begin
      entry_data_q[write_entry_q] <= capture_data;
      entry_last_q[write_entry_q] <= capture_last_q;
    end
  end

  // Send the low half of each word, then the high half
  assign not_empty = count_q != 2'd0;
  // Read entry 2 for pointer value 3, which only a power-up state holds, so
  // the buffer read is never outside the array
  assign head_entry = (read_entry_q == 2'd3) ? 2'd2 : read_entry_q;
  assign head_data = entry_data_q[head_entry];
  assign load = ~out_valid_q | level_tready;
  assign pop = load & not_empty & half_q;

  always_ff @(posedge gated_clk) begin
    if (reset) begin
      write_entry_q <= '0;
      read_entry_q <= '0;
      count_q <= '0;
    end
    else begin
      if (capture_q) begin
        write_entry_q <= (write_entry_q == 2'(DEPTH - 1)) ? 2'd0 : write_entry_q + 2'd1;
      end
      if (pop) begin
        read_entry_q <= (read_entry_q == 2'(DEPTH - 1)) ? 2'd0 : read_entry_q + 2'd1;
      end
      count_q <= count_q + 2'(capture_q) - 2'(pop);
    end
  end

  always_ff @(posedge gated_clk) begin
    if (reset) begin
      out_valid_q <= 1'b0;
      out_last_q <= 1'b0;
      half_q <= 1'b0;
    end
    else if (load) begin
      out_valid_q <= not_empty;
      out_last_q <= not_empty & half_q & entry_last_q[head_entry];
      if (not_empty) begin
        half_q <= ~half_q;
      end
    end
  end

  // Load the data whenever the output register is free, even with no word
  // waiting, so that level_tready drives nothing but this enable.
  always_ff @(posedge gated_clk) begin
    if (load) begin
      out_data_q <= half_q ? head_data[127:64] : head_data[63:0];
    end
  end

  assign level_tdata = out_data_q;
  assign level_tvalid = out_valid_q & ~reset;
  assign level_tlast = out_last_q;

  // Check the start contract
  // Hold the checks off until the first reset has cleared the state, since
  // reset itself is unknown at the first edge. reset_seen feeds only the
  // assertions, so synthesis drops it.
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (reset) begin
      reset_seen <= 1'b1;
    end
  end

  start_while_idle: assert property (@(posedge clk) disable iff (reset || !reset_seen) start |-> !reading_q);

endmodule
