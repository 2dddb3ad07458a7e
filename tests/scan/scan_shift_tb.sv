// Scan shift test

`timescale 1ns/1ps

module scan_shift_tb;

  `include "scan_chains.svh"

  localparam real PERIOD = 5.0;
  localparam int EXTRA_CYCLES = 96;

  logic clk = 1'b0;
  logic [15:0] scan_in = '0;
  wire [15:0] scan_out;

  zone_optimizer dut (
    .clk          (clk),
    .rst_n        (1'b1),
    .hist_tdata   ('0),
    .hist_tvalid  (1'b0),
    .hist_tlast   (1'b0),
    .hist_tready  (),
    .level_tdata  (),
    .level_tvalid (),
    .level_tlast  (),
    .level_tready (1'b0),
    .field_tdata  (),
    .field_tvalid (),
    .field_tlast  (),
    .field_tready (1'b0),
    .scan_en      (1'b1),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  always #(PERIOD / 2) clk = ~clk;

  int longest;
  int cycles;
  logic [15:0] shifted [$];
  logic [31:0] state = 32'h1D87_2B41;
  int checked [16];
  int mismatches;
  int unknown;

  initial begin
    longest = 0;
    foreach (CHAIN_LENGTH[chain]) begin
      if (CHAIN_LENGTH[chain] > longest) longest = CHAIN_LENGTH[chain];
      checked[chain] = 0;
    end
    cycles = longest + EXTRA_CYCLES;
    mismatches = 0;
    unknown = 0;
    $display("scan: shifting %0d cycles at %.1f ns through 16 chains of up to %0d flops", cycles, PERIOD, longest);

    // Drive each bit at the falling edge and look at the outputs just before the next rising edge
    // Before capture k the last flop of a chain of length L holds the bit that entered at capture k - L.
    for (int capture = 1; capture <= cycles; capture++) begin
      @(negedge clk);
      state = state ^ (state << 13);
      state = state ^ (state >> 17);
      state = state ^ (state << 5);
      scan_in = (capture <= 16) ? 16'hFFFF : state[15:0];
      shifted.push_back(scan_in);
      #(PERIOD / 2 - 0.1);
      for (int chain = 0; chain < 16; chain++) begin
        if (capture > CHAIN_LENGTH[chain]) begin
          logic expected;
          expected = shifted[capture - CHAIN_LENGTH[chain] - 1][chain] ^ CHAIN_INVERTED[chain];
          if ($isunknown(scan_out[chain])) begin
            if (unknown < 10) $display("scan: chain %0d unknown before capture %0d", chain, capture);
            unknown++;
          end
          else if (scan_out[chain] !== expected) begin
            if (mismatches < 10) begin
              $display("scan: chain %0d gave %b before capture %0d, expected %b", chain, scan_out[chain], capture,
                       expected);
            end
            mismatches++;
          end
          checked[chain]++;
        end
      end
      if (capture % 256 == 0) $display("scan: %0d of %0d cycles", capture, cycles);
    end

    // Every chain must have shown every bit of its flushed pattern
    foreach (checked[chain]) begin
      if (checked[chain] < EXTRA_CYCLES) begin
        $display("scan: chain %0d checked on %0d bits only", chain, checked[chain]);
        mismatches++;
      end
    end
    if (mismatches || unknown) begin
      $error("scan: FAIL, %0d mismatches and %0d unknown bits", mismatches, unknown);
    end
    else begin
      $display("scan: PASS, %0d bits checked on 16 chains", checked.sum());
    end
    $finish;
  end

endmodule
