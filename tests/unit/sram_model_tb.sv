// SRAM model rewrite test

module sram_model_tb;

  logic         clk;
  logic         ce;
  logic         we;
  logic [7:0]   addr;
  logic [127:0] wdata;
  logic [127:0] rdata;
  int           errors;
  int           checks;

  sram_256x128 u_sram (
    .clk(clk),
    .reset(1'b0),
    .scan_en(1'b0),
    .ce(ce),
    .we(we),
    .addr(addr),
    .wdata(wdata),
    .rdata(rdata)
  );

  always #5 clk = ~clk;

  task automatic access(input logic write, input logic [7:0] address, input logic [127:0] data);
    @(negedge clk);
    ce = 1'b1;
    we = write;
    addr = address;
    wdata = data;
    @(negedge clk);
    ce = 1'b0;
    we = 1'b0;
  endtask

  task automatic expect_word(input logic [7:0] address, input logic [127:0] expected, input string label);
    access(1'b0, address, '0);
    checks++;
    if (rdata !== expected) begin
      $display("sram_model_tb: %s: address %0d read %h, expected %h", label, address, rdata, expected);
      errors++;
    end
    else begin
      $display("sram_model_tb: %s: read %h", label, rdata);
    end
  endtask

  initial begin
    logic [127:0] first;
    logic [127:0] second;
    clk = 1'b0;
    ce = 1'b0;
    we = 1'b0;
    addr = '0;
    wdata = '0;
    errors = 0;
    checks = 0;

    // Write a slot holding 0x200, then rewrite it with 0x1FF
    first = '0;
    first[16 * 3 +: 16] = 16'h0200;
    second = '0;
    second[16 * 3 +: 16] = 16'h01FF;
    access(1'b1, 8'd37, first);
    expect_word(8'd37, first, "first write");
    access(1'b1, 8'd37, second);
    expect_word(8'd37, second, "rewrite");

    // Check that a neighbouring word is untouched
    access(1'b1, 8'd38, {8{16'hA5A5}});
    expect_word(8'd37, second, "neighbour write");

    $display("sram_model_tb: %0d passed, %0d failed", checks - errors, errors);
    if (errors == 0) begin
      $display("sram_model_tb PASS");
      $finish;
    end
    else begin
      $fatal(1, "sram_model_tb FAIL: %0d errors", errors);
    end
  end

endmodule
