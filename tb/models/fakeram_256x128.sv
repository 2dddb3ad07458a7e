// SRAM macro model, 256 words of 128 bits

module fakeram_256x128 (
  output logic [127:0] rd_out,
  input  logic [7:0] addr_in,
  input  logic we_in,
  input  logic [127:0] wd_in,
  input  logic clk,
  input  logic ce_in
);

  logic [127:0] memory [256];

  // Write the whole word and read the old one. The kit's own model ORs the
  // written word into the old one, which breaks any rewrite with fewer bits set.
  always_ff @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        memory[addr_in] <= wd_in;
      end
      rd_out <= memory[addr_in];
    end
    else begin
      rd_out <= 'x;
    end
  end

  // Find the bank from the instance name
  string path;
  string unit;
  bit histogram_bank;
  bit error_bank;

  function automatic bit path_has(string name);
    for (int start = 0; start + name.len() <= path.len(); start++) begin
      if (path.substr(start, start + name.len() - 1) == name) return 1'b1;
    end
    return 1'b0;
  endfunction

  // Skip the write order in scan shift, where the chains' contents drive the
  // macro pins and no schedule applies
  bit scan_shift;

  initial begin
    scan_shift = $test$plusargs("scan_shift");
    path = $sformatf("%m");
    histogram_bank = path_has("u_hist_ram");
    error_bank = path_has("u_state_ram2") || path_has("u_state_ram3");
    if (histogram_bank) begin
      unit = "frame";
    end else begin
      unit = "gain pass";
    end
  end

  // Check the write order of the histogram and error banks. The pins are
  // undefined until reset has acted, and reset holds every macro disabled, so
  // the checks start at the third edge in a row with the macro disabled.
  int disabled_edges = 0;
  bit checking = 1'b0;
  bit read_since_write = 1'b1;
  logic [7:0] last_address = '0;

  task automatic fail(string message);
    $display("BENCH FAIL %s: %s", path, message);
    $error("%s: %s", path, message);
    $finish;
  endtask

  always @(posedge clk) begin
    if (scan_shift) begin
      checking = 1'b0;
    end else if (!checking) begin
      disabled_edges = (ce_in === 1'b0) ? disabled_edges + 1 : 0;
      checking = disabled_edges >= 3;
    end else if (ce_in && !we_in) begin
      read_since_write = 1'b1;
    end else if (ce_in && we_in && (histogram_bank || error_bank)) begin
      if (read_since_write && addr_in != 8'd0) begin
        fail($sformatf("write at address %0d is the first since reset or a read, but every %s starts at address 0",
                       addr_in, unit));
      end
      if (addr_in != 8'd0 && addr_in != last_address + 8'd1 && !(error_bank && addr_in == last_address)) begin
        fail($sformatf("write at address %0d follows one at address %0d", addr_in, last_address));
      end
      if (error_bank && addr_in > 8'd127) begin
        fail($sformatf("write at unused address %0d", addr_in));
      end
      last_address = addr_in;
      read_since_write = 1'b0;
    end
  end

endmodule
