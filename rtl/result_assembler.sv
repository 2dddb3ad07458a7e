// Result assembler

module result_assembler
  import zone_pkg::*;
#(
  parameter int LANES = 8
) (
  input  logic clk,
  input  logic [1:0] pass,
  input  logic [9:0] level_init,

  // Lane and updater results
  input  logic [LANES-1:0][15:0] error_sum,
  input  logic [LANES-1:0][11:0] gain,
  input  logic [LANES-1:0][15:0] backlight,
  input  logic [LANES-1:0][9:0] new_level,
  input  logic [LANES-1:0][9:0] new_history,

  // Level and history words of the update pass
  input  logic [1:0][127:0] level_capture,
  input  logic feed_load,
  input  logic feed_bank,
  input  logic distribute,
  input  logic [2:0] distribute_offset,
  input  logic distribute_bank,
  output logic [LANES-1:0][9:0] lane_level,
  output logic [LANES-1:0][9:0] lane_history,

  // Word assembly
  input  logic merge,
  input  logic [7:0] merge_shift,
  input  logic [15:0] merge_filled,
  input  logic [1:0] merge_first_word,
  input  logic [1:0] merge_touched,
  input  logic [1:0] merge_fresh,

  // Write data
  input  logic write_init,
  input  logic write_history,
  input  logic field_bank,
  output logic [3:0][127:0] state_write_data,
  output logic [3:0][63:0] field_write_data
);

  // A slot holds the low field (error sum, level or backlight) in bits 15:0
  // and the high field (history or gain) in bits 27:16.
  logic [1:0][7:0][27:0] slot_q;
  logic [1:0][127:0] feed_level_q;
  logic [LANES-1:0][9:0] lane_level_q;
  logic [LANES-1:0][9:0] lane_history_q;
  logic [LANES-1:0][27:0] result;
  logic [15:0][27:0] placed;
  logic [1:0][7:0][27:0] slot_next;
  logic [15:0][15:0] joined_level;
  logic [15:0][15:0] joined_history;

  // Hold the level word of the step's new word, since its macro is read
  // again for the history word.
  always_ff @(posedge clk) begin
    if (feed_load) begin
      feed_level_q[feed_bank] <= level_capture[feed_bank];
    end
  end

  // Hand each updater its zone's level and history. The history word is
  // taken from the window's capture register, which keeps it until its bank
  // is read again, two steps later at the earliest.
  always_comb begin
    if (distribute_bank) begin
      joined_level = {feed_level_q[0], feed_level_q[1]};
      joined_history = {level_capture[0], level_capture[1]};
    end else begin
      joined_level = {feed_level_q[1], feed_level_q[0]};
      joined_history = {level_capture[1], level_capture[0]};
    end
  end

  always_ff @(posedge clk) begin
    if (distribute) begin
      for (int lane = 0; lane < LANES; lane++) begin
        for (int shift = 0; shift < 8; shift++) begin
          if (distribute_offset == 3'(shift) && lane + shift < 16) begin
            lane_level_q[lane] <= joined_level[lane + shift][9:0];
            lane_history_q[lane] <= joined_history[lane + shift][9:0];
          end
        end
      end
    end
  end

  assign lane_level = lane_level_q;
  assign lane_history = lane_history_q;

  // Select the results of the pass
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      case (pass)
        PASS_GAIN: result[lane] = {12'd0, error_sum[lane]};
        PASS_UPDATE: result[lane] = {2'd0, new_history[lane], 6'd0, new_level[lane]};
        default: result[lane] = {gain[lane], backlight[lane]};
      endcase
    end
  end

  // Place lane j at slot offset + j of the step's two words
  always_comb begin
    for (int slot = 0; slot < 16; slot++) begin
      placed[slot] = '0;
      for (int shift = 0; shift < 8; shift++) begin
        if (slot >= shift && slot - shift < LANES) begin
          placed[slot] = placed[slot] | (result[slot - shift] & {28{merge_shift[shift]}});
        end
      end
    end
  end

  // Merge into the held words. A word starts from zero in the gain and
  // closing passes, and from its old contents in the update pass.
  always_comb begin
    for (int bank = 0; bank < 2; bank++) begin
      for (int slot = 0; slot < 8; slot++) begin
        logic [27:0] old_value;
        logic [27:0] new_value;
        logic new_filled;
        if (merge_fresh[bank] && pass == PASS_UPDATE) begin
          old_value = {2'd0, level_capture[bank][16 * slot +: 10], 6'd0, feed_level_q[bank][16 * slot +: 10]};
        end else if (merge_fresh[bank]) begin
          old_value = '0;
        end else begin
          old_value = slot_q[bank][slot];
        end
        new_value = merge_first_word[bank] ? placed[slot] : placed[slot + 8];
        new_filled = merge_first_word[bank] ? merge_filled[slot] : merge_filled[slot + 8];
        slot_next[bank][slot] = new_filled ? new_value : old_value;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int bank = 0; bank < 2; bank++) begin
      if (merge && merge_touched[bank]) begin
        slot_q[bank] <= slot_next[bank];
      end
    end
  end

  // Form the write data of the state and field macros
  always_comb begin
    for (int bank = 0; bank < 2; bank++) begin
      for (int slot = 0; slot < 8; slot++) begin
        if (write_init) begin
          state_write_data[bank][16 * slot +: 16] = {6'd0, level_init};
        end else if (write_history) begin
          state_write_data[bank][16 * slot +: 16] = {6'd0, slot_q[bank][slot][25:16]};
        end else begin
          state_write_data[bank][16 * slot +: 16] = slot_q[bank][slot][15:0];
        end
        state_write_data[2 + bank][16 * slot +: 16] = slot_q[bank][slot][15:0];
      end
    end
    for (int field = 0; field < 4; field++) begin
      field_write_data[field] = {4'd0, slot_q[field_bank][2 * field + 1], 4'd0, slot_q[field_bank][2 * field]};
    end
  end

endmodule
