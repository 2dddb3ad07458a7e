// Four-state reset test

`timescale 1ns / 1ps

module four_state_tb;

  import zone_pkg::*;

  localparam real PERIOD_NS = 0.7092;
  localparam int RESET_CYCLES = 4;
  localparam int WATCH_CYCLES = 300;
  localparam int WATCHDOG_CYCLES = 20000;

  logic clk;
  logic rst_n;
  logic [127:0] hist_tdata;
  logic hist_tvalid;
  logic hist_tlast;
  logic hist_tready;
  logic [63:0] level_tdata;
  logic level_tvalid;
  logic level_tlast;
  logic level_tready;
  logic [63:0] field_tdata;
  logic field_tvalid;
  logic field_tlast;
  logic field_tready;
  logic scan_en;
  logic [15:0] scan_in;
  logic [15:0] scan_out;

  int errors;

  zone_optimizer dut (
    .clk(clk),
    .rst_n(rst_n),
    .hist_tdata(hist_tdata),
    .hist_tvalid(hist_tvalid),
    .hist_tlast(hist_tlast),
    .hist_tready(hist_tready),
    .level_tdata(level_tdata),
    .level_tvalid(level_tvalid),
    .level_tlast(level_tlast),
    .level_tready(level_tready),
    .field_tdata(field_tdata),
    .field_tvalid(field_tvalid),
    .field_tlast(field_tlast),
    .field_tready(field_tready),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  initial begin
    clk = 1'b0;
    forever #(PERIOD_NS / 2.0) clk = ~clk;
  end

  // Stop a run that hangs
  initial begin
    #(PERIOD_NS * WATCHDOG_CYCLES);
    $display("four_state: FAIL, no end after %0d cycles", WATCHDOG_CYCLES);
    $error("four-state run timed out");
    $finish;
  end

  // Check the control outputs before an edge: ready and valid low in reset, all known after it
  task automatic check_controls(string when, bit in_reset);
    logic [4:0] controls;
    controls = {hist_tready, level_tvalid, level_tlast, field_tvalid, field_tlast};
    if (in_reset && (hist_tready !== 1'b0 || level_tvalid !== 1'b0 || field_tvalid !== 1'b0)) begin
      if (errors < 10) $display("four_state: %s, a ready or valid output is not low in reset (%b)", when, controls);
      errors++;
    end
    if (!in_reset && $isunknown(controls)) begin
      if (errors < 10) $display("four_state: %s, unknown control output (hist_tready, level_tvalid, level_tlast, field_tvalid, field_tlast) = %b",
                                when, controls);
      errors++;
    end
  endtask

  // Offer one beat and wait for its transfer
  task automatic send(logic last, logic [127:0] data);
    @(posedge clk);
    #(PERIOD_NS / 4.0);
    hist_tvalid = 1'b1;
    hist_tlast = last;
    hist_tdata = data;
    forever begin
      @(negedge clk);
      check_controls("while sending", 1'b0);
      if (hist_tready === 1'b1) break;
      @(posedge clk);
    end
    @(posedge clk);
    #(PERIOD_NS / 4.0);
    hist_tvalid = 1'b0;
  endtask

  initial begin
    errors = 0;
    rst_n = 1'b0;
    hist_tvalid = 1'b0;
    hist_tlast = 1'b0;
    hist_tdata = '0;
    level_tready = 1'b1;
    field_tready = 1'b1;
    scan_en = 1'b0;
    scan_in = '0;

    // Hold reset, judging from the second edge on
    $display("four_state: reset for %0d cycles", RESET_CYCLES);
    @(posedge clk);
    #(PERIOD_NS / 4.0);
    for (int edge_count = 1; edge_count < RESET_CYCLES; edge_count++) begin
      @(negedge clk);
      check_controls($sformatf("reset cycle %0d", edge_count + 1), 1'b1);
      @(posedge clk);
    end
    #(PERIOD_NS / 4.0);
    rst_n = 1'b1;
    repeat (2) begin
      @(negedge clk);
      check_controls("synchronizer release", 1'b1);
      @(posedge clk);
    end

    // Send a configuration packet and a histogram frame cut short
    $display("four_state: configuration packet and 16 histogram beats");
    send(1'b0, {SYNC_WORD, TYPE_CONFIG, 8'h00, 16'd1, 64'h0});
    send(1'b1, {ADDR_ITERATIONS, 8'h00, 16'd1, {3{ADDR_NONE, 24'h0}}});
    send(1'b0, {SYNC_WORD, TYPE_HISTOGRAM, 8'h00, 16'd1024, 64'h0});
    for (int beat = 0; beat < 16; beat++) begin
      send(1'b0, {16{beat[7:0]}});
    end

    // Watch the idle block
    $display("four_state: watching %0d idle cycles", WATCH_CYCLES);
    repeat (WATCH_CYCLES) begin
      @(negedge clk);
      check_controls("idle", 1'b0);
    end

    if (errors != 0) begin
      $display("four_state: FAIL, %0d unknown or open control outputs", errors);
      $error("control outputs unknown after reset");
    end else begin
      $display("four_state: PASS");
    end
    $finish;
  end

endmodule
