// Zone optimizer shared definitions

package zone_pkg;

  // Grid
  localparam int ZONE_COLUMNS = 64;
  localparam int ZONE_ROWS = 32;
  localparam int KERNEL_TAPS = 7;
  localparam int BINS = 8;

  // Packet header fields
  localparam logic [31:0] SYNC_WORD = 32'hA5D1_7C0E;
  localparam logic [7:0] TYPE_HISTOGRAM = 8'h01;
  localparam logic [7:0] TYPE_CONFIG = 8'h02;
  localparam int HISTOGRAM_BEATS = 1024;
  localparam int CONFIG_MAX_BEATS = 64;

  // Register addresses
  localparam logic [7:0] ADDR_WEIGHT_FIRST = 8'h00;
  localparam logic [7:0] ADDR_WEIGHT_LAST = 8'h30;
  localparam logic [7:0] ADDR_BIN_CODE_FIRST = 8'h40;
  localparam logic [7:0] ADDR_BIN_CODE_LAST = 8'h47;
  localparam logic [7:0] ADDR_TARGET = 8'h50;
  localparam logic [7:0] ADDR_DARK_BIN = 8'h51;
  localparam logic [7:0] ADDR_HALO_FLOOR = 8'h52;
  localparam logic [7:0] ADDR_ALPHA = 8'h53;
  localparam logic [7:0] ADDR_CLIP_SHIFT = 8'h54;
  localparam logic [7:0] ADDR_BETA = 8'h55;
  localparam logic [7:0] ADDR_HALO_SHIFT = 8'h56;
  localparam logic [7:0] ADDR_MU = 8'h57;
  localparam logic [7:0] ADDR_STEP_SHIFT = 8'h58;
  localparam logic [7:0] ADDR_B0 = 8'h59;
  localparam logic [7:0] ADDR_B1 = 8'h5A;
  localparam logic [7:0] ADDR_A1 = 8'h5B;
  localparam logic [7:0] ADDR_LEVEL_INIT = 8'h5C;
  localparam logic [7:0] ADDR_ITERATIONS = 8'h5D;
  localparam logic [7:0] ADDR_NONE = 8'hFF;

  // Passes
  localparam logic [1:0] PASS_GAIN = 2'd0;
  localparam logic [1:0] PASS_UPDATE = 2'd1;
  localparam logic [1:0] PASS_CLOSING = 2'd2;

  // Pipeline latencies from the lane inputs
  localparam int LANE_GATHER_LATENCY = 4;
  localparam int LANE_GAIN_LATENCY = 23;
  localparam int UPDATER_LATENCY = 6;
  localparam int LATENCY_LIMIT = 30;

  // Active configuration of one frame
  typedef struct packed {
    logic [48:0][7:0] weight;
    logic [7:0][7:0] bin_code;
    logic [15:0] target;
    logic [2:0] dark_bin;
    logic [15:0] halo_floor;
    logic [7:0] alpha;
    logic [4:0] clip_shift;
    logic [7:0] beta;
    logic [4:0] halo_shift;
    logic [7:0] mu;
    logic [4:0] step_shift;
    logic signed [11:0] b0;
    logic signed [11:0] b1;
    logic signed [11:0] a1;
    logic [9:0] level_init;
    logic [3:0] iterations;
  } config_t;

  // Register reset values
  localparam int CENTRE_WEIGHT_INDEX = 24;
  localparam logic [7:0] RESET_CENTRE_WEIGHT = 8'h80;
  localparam logic [7:0] RESET_BIN_CODE_STEP = 8'd32;
  localparam logic [7:0] RESET_BIN_CODE_FIRST = 8'd16;
  localparam logic [15:0] RESET_TARGET = 16'd16384;
  localparam logic [2:0] RESET_DARK_BIN = 3'd1;
  localparam logic signed [11:0] RESET_B0 = 12'sd1024;
  localparam logic [9:0] RESET_LEVEL_INIT = 10'd512;
  localparam logic [3:0] RESET_ITERATIONS = 4'd12;

endpackage
