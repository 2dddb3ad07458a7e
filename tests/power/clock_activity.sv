// Clock gate activity

`timescale 1ns / 1ps

module clock_activity (
  input  logic clk,
  input  logic gated_clk,
  input  logic enable,
  input  logic access,
  input  logic write,
  output int   edges,
  output int   enabled_cycles,
  output int   access_cycles,
  output int   write_cycles,
  output int   stray_edges,
  output int   missed_edges,
  output int   first_fault_cycle
);

  int cycle_edges;
  logic expected;
  logic accessed;
  logic written;
  logic sampled;
  int cycle;

  initial begin
    edges = 0;
    enabled_cycles = 0;
    access_cycles = 0;
    write_cycles = 0;
    stray_edges = 0;
    missed_edges = 0;
    first_fault_cycle = -1;
    cycle_edges = 0;
    sampled = 1'b0;
    cycle = 0;
  end

  // Count only edges that reach 1. In four-state simulation the enables are
  // unknown until reset acts, and the first clock edge takes every gated clock
  // from 0 to X.
  always @(posedge gated_clk) begin
    if (gated_clk === 1'b1) begin
      cycle_edges++;
    end
  end

  // Sample what the edge should follow. The process runs in the edge's own
  // time step, before the registers update, so it sees the values that the
  // gate's latch and the macro sample.
  always @(posedge clk) begin
    expected = enable;
    accessed = access;
    written = access && write;
    sampled = 1'b1;
  end

  // Close the cycle in its low phase, when its edges are over. The run's last
  // edge, on which the testbench stops, is never closed, in any simulator.
  always @(negedge clk) begin
    if (sampled) begin
      cycle++;
      edges += cycle_edges;
      enabled_cycles += int'(expected === 1'b1);
      access_cycles += int'(accessed === 1'b1);
      write_cycles += int'(written === 1'b1);
      if (cycle_edges != 0 && expected === 1'b0) begin
        stray_edges += cycle_edges;
      end
      if (cycle_edges > 1 && expected === 1'b1) begin
        stray_edges += cycle_edges - 1;
      end
      if (cycle_edges == 0 && expected === 1'b1) begin
        missed_edges++;
      end
      if (first_fault_cycle < 0 && (stray_edges != 0 || missed_edges != 0)) begin
        first_fault_cycle = cycle;
      end
    end
    cycle_edges = 0;
    sampled = 1'b0;
  end

endmodule
