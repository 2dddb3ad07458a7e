// Clock and macro activity of the workload run

`timescale 1ns / 1ps

module power_counts;

  localparam int MACROS = 16;
  localparam int LANES = 6;
  localparam int GATES = MACROS + LANES + 14;

  // Watched nets, macros first
  logic clk;
  logic reset;
  logic scan_en;
  logic [GATES-1:0] gated_clock;
  logic [GATES-1:0] gate_enable;
  logic [GATES-1:0] access;
  logic [GATES-1:0] write;
  string names [GATES];

  assign clk = zone_optimizer_tb.dut.clk;
  assign reset = zone_optimizer_tb.dut.reset;
  assign scan_en = zone_optimizer_tb.dut.scan_en;

  // A macro's clock must follow its wrapper's ce and reset, not the gate's own
  // enable pin, so that a fault in the enable's logic shows.
`define POWER_MACRO(index, path) \
  assign gated_clock[index] = zone_optimizer_tb.dut.path.macro_clk; \
  assign gate_enable[index] = zone_optimizer_tb.dut.path.ce | zone_optimizer_tb.dut.path.reset \
                              | zone_optimizer_tb.dut.path.scan_en; \
  assign access[index] = zone_optimizer_tb.dut.path.ce; \
  assign write[index] = zone_optimizer_tb.dut.path.we; \
  initial names[index] = `"path`";

`define POWER_GATE(index, path) \
  assign gated_clock[index] = zone_optimizer_tb.dut.path.gated_clk; \
  assign gate_enable[index] = zone_optimizer_tb.dut.path.enable | zone_optimizer_tb.dut.path.test_enable; \
  assign access[index] = 1'b0; \
  assign write[index] = 1'b0; \
  initial names[index] = `"path`";

  `POWER_MACRO(0, u_hist_ram0)
  `POWER_MACRO(1, u_hist_ram1)
  `POWER_MACRO(2, u_hist_ram2)
  `POWER_MACRO(3, u_hist_ram3)
  `POWER_MACRO(4, u_hist_ram4)
  `POWER_MACRO(5, u_hist_ram5)
  `POWER_MACRO(6, u_hist_ram6)
  `POWER_MACRO(7, u_hist_ram7)
  `POWER_MACRO(8, u_state_ram0)
  `POWER_MACRO(9, u_state_ram1)
  `POWER_MACRO(10, u_state_ram2)
  `POWER_MACRO(11, u_state_ram3)
  `POWER_MACRO(12, u_field_ram0)
  `POWER_MACRO(13, u_field_ram1)
  `POWER_MACRO(14, u_field_ram2)
  `POWER_MACRO(15, u_field_ram3)

  `POWER_GATE(16, g_lane[0].u_clock_gate)
  `POWER_GATE(17, g_lane[1].u_clock_gate)
  `POWER_GATE(18, g_lane[2].u_clock_gate)
  `POWER_GATE(19, g_lane[3].u_clock_gate)
  `POWER_GATE(20, g_lane[4].u_clock_gate)
  `POWER_GATE(21, g_lane[5].u_clock_gate)
  `POWER_GATE(22, u_window.u_clock_gate)
  `POWER_GATE(23, u_ingest.u_clock_gate)
  `POWER_GATE(24, u_level_out.u_clock_gate)
  `POWER_GATE(25, u_field_out.u_clock_gate)
  `POWER_GATE(26, g_capture[0].u_clock_gate)
  `POWER_GATE(27, g_capture[1].u_clock_gate)
  `POWER_GATE(28, g_capture[2].u_clock_gate)
  `POWER_GATE(29, g_capture[3].u_clock_gate)
  `POWER_GATE(30, g_capture[4].u_clock_gate)
  `POWER_GATE(31, g_capture[5].u_clock_gate)
  `POWER_GATE(32, g_capture[6].u_clock_gate)
  `POWER_GATE(33, g_capture[7].u_clock_gate)
  `POWER_GATE(34, u_config.u_shadow_clock_gate)
  `POWER_GATE(35, u_config.u_active_clock_gate)

`undef POWER_MACRO
`undef POWER_GATE

  // Counters
  int clock_edges = 0;
  int reset_cycles = 0;
  int scan_cycles = 0;
  int edges [GATES];
  int enabled_cycles [GATES];
  int access_cycles [GATES];
  int write_cycles [GATES];
  int stray_edges [GATES];
  int missed_edges [GATES];
  int first_fault_cycle [GATES];

  for (genvar gate = 0; gate < GATES; gate++) begin : g_gate
    clock_activity u_activity (
      .clk (clk),
      .gated_clk (gated_clock[gate]),
      .enable (gate_enable[gate]),
      .access (access[gate]),
      .write (write[gate]),
      .edges (edges[gate]),
      .enabled_cycles (enabled_cycles[gate]),
      .access_cycles (access_cycles[gate]),
      .write_cycles (write_cycles[gate]),
      .stray_edges (stray_edges[gate]),
      .missed_edges (missed_edges[gate]),
      .first_fault_cycle (first_fault_cycle[gate])
    );
  end

  // Count the cycles as the gates' counters do, up to the last falling edge
  logic reset_sampled;
  logic scan_sampled;
  bit clock_sampled = 1'b0;

  always @(posedge clk) begin
    reset_sampled = reset;
    scan_sampled = scan_en;
    clock_sampled = 1'b1;
  end

  always @(negedge clk) begin
    if (clock_sampled) begin
      clock_edges++;
      reset_cycles += int'(reset_sampled === 1'b1);
      scan_cycles += int'(scan_sampled !== 1'b0);
    end
    clock_sampled = 1'b0;
  end

  // Report the first fault of each gate, half a cycle after its counter finds it
  logic [GATES-1:0] reported = '0;

  always @(posedge clk) begin
    for (int gate = 0; gate < GATES; gate++) begin
      if (!reported[gate] && first_fault_cycle[gate] >= 0) begin
        reported[gate] = 1'b1;
        $display("power: FAIL %s, first fault in cycle %0d (%0d stray, %0d missed edges so far)", names[gate],
                 first_fault_cycle[gate], stray_edges[gate], missed_edges[gate]);
      end
    end
  end

  // Force one gate's enable, to see the check fail
  initial begin
    int forced;
    if ($value$plusargs("force_gate_enable=%d", forced)) begin
      $display("power: forcing the enable of u_field_ram0.u_clock_gate to %0d", forced);
      if (forced != 0) begin
        force zone_optimizer_tb.dut.u_field_ram0.u_clock_gate.enable = 1'b1;
      end else begin
        force zone_optimizer_tb.dut.u_field_ram0.u_clock_gate.enable = 1'b0;
      end
    end
  end

  // Check the lane count, since the list above names each lane's gate
  initial begin
    $display("power: counting %0d clock gates, %0d of them on macros, at %0d lanes", GATES, MACROS, LANES);
    if (zone_optimizer_tb.dut.LANES != LANES) begin
      $display("power: FAIL the block has %0d lanes, the counters expect %0d", zone_optimizer_tb.dut.LANES, LANES);
      $fatal(1, "lane count");
    end
  end

  // Pad a table cell to its column
  function automatic string pad(string text, int width, bit left = 1'b0);
    string padding;
    padding = "";
    for (int count = text.len(); count < width; count++) padding = {padding, " "};
    return left ? {text, padding} : {padding, text};
  endfunction

  function automatic string number(int value, int width);
    return pad($sformatf("%0d", value), width);
  endfunction

  function automatic string percent(int count, int width);
    return pad($sformatf("%0.2f", 100.0 * count / (clock_edges > 0 ? clock_edges : 1)), width);
  endfunction

  // Print each item, the tables and the verdict
  final begin
    int faults;
    int silent;
    faults = 0;
    silent = 0;

    $display("power: clk %0d rising edges, reset %0d cycles, scan_en %0d cycles", clock_edges, reset_cycles,
             scan_cycles);
    for (int gate = 0; gate < GATES; gate++) begin
      if (gate < MACROS) begin
        $display("power: macro %s access %0d write %0d edges %0d stray %0d missed %0d", names[gate],
                 access_cycles[gate], write_cycles[gate], edges[gate], stray_edges[gate], missed_edges[gate]);
      end else begin
        $display("power: gate %s enabled %0d edges %0d stray %0d missed %0d", names[gate], enabled_cycles[gate],
                 edges[gate], stray_edges[gate], missed_edges[gate]);
      end
      faults += stray_edges[gate] + missed_edges[gate];
      if (edges[gate] == 0) silent++;
    end

    $display("");
    $display("Macro activity over %0d cycles", clock_edges);
    $display("");
    $display("  %s%s%s%s%s%s%s", pad("macro", 16, 1'b1), pad("access", 8), pad("write", 8), pad("read", 8),
             pad("edges", 8), pad("edges without ce", 18), pad("edges, %", 10));
    for (int gate = 0; gate < MACROS; gate++) begin
      $display("  %s%s%s%s%s%s%s", pad(names[gate], 16, 1'b1), number(access_cycles[gate], 8),
               number(write_cycles[gate], 8), number(access_cycles[gate] - write_cycles[gate], 8),
               number(edges[gate], 8), number(edges[gate] - access_cycles[gate], 18), percent(edges[gate], 10));
    end
    $display("");
    $display("Gate activity over %0d cycles", clock_edges);
    $display("");
    $display("  %s%s%s%s", pad("gate", 30, 1'b1), pad("enabled", 8), pad("edges", 8), pad("edges, %", 10));
    for (int gate = MACROS; gate < GATES; gate++) begin
      $display("  %s%s%s%s", pad(names[gate], 30, 1'b1), number(enabled_cycles[gate], 8), number(edges[gate], 8),
               percent(edges[gate], 10));
    end
    $display("");

    // A gate that never clocked, not even in reset, is not being watched
    if (clock_edges == 0) begin
      $display("power: FAIL no clock edge was counted");
    end
    if (silent != 0) begin
      $display("power: FAIL %0d gated clocks had no edge, not even in reset", silent);
    end
    if (scan_cycles != 0) begin
      $display("power: FAIL scan_en was not low in %0d cycles", scan_cycles);
    end
    if (faults != 0) begin
      $display("power: FAIL %0d gating faults", faults);
    end
    if (clock_edges != 0 && silent == 0 && scan_cycles == 0 && faults == 0) begin
      $display("power: PASS %0d gated clocks follow their enables", GATES);
    end
  end

endmodule

bind zone_optimizer_tb power_counts u_power_counts ();
