// Level ceiling patch

module level_max_patch #(
  parameter logic [159:0] LEVEL_INVERT = '0,
  parameter logic [9:0][1:0] SELECT_FORMS = '0
) (
  input  logic         clk,

  // Base registers, at their inverted outputs, which are all the layout has
  input  logic         reset_q_n,
  input  logic [127:0] data_q_n,
  input  logic [447:0] slot_q_n,

  // Clock gate enables of the decoder's shadow and active registers
  input  logic         shadow_enable,
  input  logic         active_enable,

  // Level bits at the state write multiplexers, and what takes their place
  input  logic [159:0] level_in,
  output logic [159:0] level
);

  localparam logic [7:0] ADDR_LEVEL_MAX = 8'h5E;
  localparam logic [9:0] RESET_LEVEL_MAX = 10'd1023;

  logic         reset;
  logic [127:0] data_q;
  logic [9:0]   shadow_level_max_q;
  logic [9:0]   shadow_level_max_d;
  logic [9:0]   active_level_max_q;
  logic [9:0]   ceiling;
  logic [9:0]   ceiling_n;

  assign reset = ~reset_q_n;
  assign data_q = ~data_q_n;

  // Take the last of the beat's four writes to the register
  always_comb begin
    shadow_level_max_d = shadow_level_max_q;
    for (int slot = 0; slot < 4; slot++) begin
      if (data_q[32 * slot + 24 +: 8] == ADDR_LEVEL_MAX) begin
        shadow_level_max_d = data_q[32 * slot +: 10];
      end
    end
  end

  // Shadow and active registers
  // They run on the free clock, so the gate enables select their loads.
  always_ff @(posedge clk) begin
    if (shadow_enable) begin
      shadow_level_max_q <= reset ? RESET_LEVEL_MAX : shadow_level_max_d;
    end
  end

  always_ff @(posedge clk) begin
    if (active_enable) begin
      active_level_max_q <= reset ? RESET_LEVEL_MAX : shadow_level_max_q;
    end
  end

  assign ceiling = active_level_max_q;
  assign ceiling_n = ~active_level_max_q;

  // Limit each level bit on its way to the state write multiplexer
  // Bit 10 * (8 * bank + slot) + bit of level_in is the net that the write
  // multiplexer of S0 or S1 reads for slot_q bit 224 * bank + 28 * slot + bit,
  // inverted where LEVEL_INVERT is set, and the same bit of level takes its
  // place at that pin. The compare reads slot_q_n, ahead of any hold buffers
  // in front of the multiplexer, which the selects keep. SELECT_FORMS gives
  // the form of each bit's select: 0 leaves it to synthesis, 1 is an AO22,
  // 2 an XNOR2, AND2 and XOR2, and 3 three NOR2. The fixed forms spread the
  // selects over the spare types where the spare modules hold few AO22.
  for (genvar bank = 0; bank < 2; bank++) begin : g_bank
    for (genvar slot = 0; slot < 8; slot++) begin : g_slot
      localparam int BASE = 10 * (8 * bank + slot);
      logic [9:0] value;
      logic above;
      logic above_n;

      assign value = ~slot_q_n[224 * bank + 28 * slot +: 10];
      assign above = value > active_level_max_q;
      assign above_n = ~above;

      for (genvar bit_index = 0; bit_index < 10; bit_index++) begin : g_bit
        localparam int BIT = BASE + bit_index;
        logic limit;
        logic limit_n;
        logic part;
        logic differ;

        // Pick the ceiling bit in the pin's own polarity
        assign limit = LEVEL_INVERT[BIT] ? ceiling_n[bit_index] : ceiling[bit_index];
        assign limit_n = ~limit;

        if (SELECT_FORMS[bit_index] == 2'd0) begin : g_choice
          assign level[BIT] = above ? limit : level_in[BIT];
        end else if (SELECT_FORMS[bit_index] == 2'd1) begin : g_ao22
          AO22x1_ASAP7_75t_SL u_select (.A1(above), .A2(limit), .B1(above_n), .B2(level_in[BIT]), .Y(level[BIT]));
        end else if (SELECT_FORMS[bit_index] == 2'd2) begin : g_xor
          XNOR2x1_ASAP7_75t_SL u_differ (.A(level_in[BIT]), .B(limit_n), .Y(differ));
          AND2x2_ASAP7_75t_SL u_limit (.A(above), .B(differ), .Y(part));
          XOR2x1_ASAP7_75t_SL u_select (.A(level_in[BIT]), .B(part), .Y(level[BIT]));
        end else begin : g_nor
          NOR2x1_ASAP7_75t_SL u_differ (.A(level_in[BIT]), .B(above), .Y(differ));
          NOR2x1_ASAP7_75t_SL u_limit (.A(limit), .B(above_n), .Y(part));
          NOR2x1_ASAP7_75t_SL u_select (.A(differ), .B(part), .Y(level[BIT]));
        end
      end
    end
  end

endmodule
