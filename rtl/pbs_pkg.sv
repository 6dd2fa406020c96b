// PBS constants

package pbs_pkg;

  // Latency and pipeline depths
  localparam int LATENCY = 1033;
  localparam int DRIVE_PIPE = 6;
  localparam int DRIVE_COEF = 5;
  localparam int ENV_CMP = 3;
  localparam int ENV_FIXED = 5;
  localparam int PASS_FIXED = 4;
  localparam int GATE_FIXED = 2;
  localparam int RESTART_SKIP = 4;
  localparam int G_MAX = 1016;

  // Register map
  localparam logic [6:0] ADDR_ID = 7'h00;
  localparam logic [6:0] ADDR_STATUS = 7'h01;
  localparam logic [6:0] ADDR_LATENCY = 7'h02;
  localparam logic [6:0] ADDR_NPASS = 7'h03;
  localparam logic [6:0] ADDR_APPLY = 7'h04;
  localparam logic [6:0] ADDR_FORCE_ON = 7'h05;
  localparam logic [6:0] ADDR_DRAIN = 7'h06;
  localparam logic [6:0] ADDR_CRC_ERRORS = 7'h07;
  localparam logic [6:0] ADDR_FRAME_ERRORS = 7'h08;
  localparam logic [6:0] ADDR_READ_DROPS = 7'h09;
  localparam logic [6:0] ADDR_PATH0 = 7'h10;
  localparam logic [6:0] ADDR_PATH1 = 7'h30;

  // Offsets within a path
  localparam logic [3:0] OFFSET_TH_ON = 4'h0;
  localparam logic [3:0] OFFSET_TH_OFF = 4'h1;
  localparam logic [3:0] OFFSET_T_LEVEL = 4'h2;
  localparam logic [3:0] OFFSET_LEAD = 4'h3;
  localparam logic [3:0] OFFSET_W_RE = 4'h4;
  localparam logic [3:0] OFFSET_W_IM = 4'h5;
  localparam logic [3:0] OFFSET_G_MAIN = 4'h6;
  localparam logic [3:0] OFFSET_GATE_LAT = 4'h7;
  localparam logic [3:0] OFFSET_PASS = 4'h8;

  // Packet headers
  localparam logic [7:0] HEADER_WRITE = 8'hA1;
  localparam logic [7:0] HEADER_READ = 8'hA2;
  localparam logic [7:0] HEADER_RESPONSE = 8'hA3;

  // Reset values
  localparam logic [31:0] RESET_TH_ON = 32'h0800_0000;
  localparam logic [31:0] RESET_TH_OFF = 32'h0400_0000;
  localparam logic [14:0] RESET_T_LEVEL = 15'h6000;
  localparam logic [4:0] RESET_LEAD = 5'd16;
  localparam logic [15:0] RESET_W_RE = 16'h4000;
  localparam logic [15:0] RESET_W_IM = 16'h0000;
  localparam logic [15:0] RESET_G_MAIN = 16'h4000;
  localparam logic [2:0] RESET_LOG_L = 3'd5;
  localparam logic [5:0] RESET_SPREAD = 6'd8;
  localparam logic [15:0] RESET_DRAIN = 16'd16;

  // Empty slot marker
  localparam logic [31:0] EMPTY_SAMPLE = 32'h8000_8000;

endpackage
