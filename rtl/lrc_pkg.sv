// ============================================================================
// lrc_pkg.sv : shared sizes and encodings of the readout core
// ============================================================================
package lrc_pkg;

  // sizes
  localparam int NUM_PIXELS    = 36;
  localparam int NUM_GROUPS    = 6;
  localparam int GROUP_PIXELS  = 6;
  localparam int NUM_TDC       = 6;
  localparam int BIN_BITS      = 9;
  localparam int COUNT_BITS    = 16;
  localparam int AMBIENT_BITS  = 24;
  localparam int CYCLE_BITS    = 16;
  localparam int STAMP_BITS    = 4;
  localparam int ADDR_BITS     = 8;
  localparam int DATA_BITS     = 16;
  localparam int FIFO_BITS     = 18;

  // readout packet types
  localparam logic [1:0] PACKET_FRAME    = 2'b01;
  localparam logic [1:0] PACKET_REGISTER = 2'b10;

  // command link opcodes
  localparam logic [3:0] OPCODE_WRITE = 4'h5;
  localparam logic [3:0] OPCODE_READ  = 4'hA;

  // register map
  localparam logic [7:0] REG_ID            = 8'h00;
  localparam logic [7:0] REG_CONTROL       = 8'h01;
  localparam logic [7:0] REG_GROUP_ENABLE  = 8'h02;
  localparam logic [7:0] REG_SHOT_PERIOD   = 8'h03;
  localparam logic [7:0] REG_FRAME_SHOTS   = 8'h04;
  localparam logic [7:0] REG_LASER         = 8'h05;
  localparam logic [7:0] REG_GROUP_CONFIG  = 8'h10;
  localparam logic [7:0] REG_STATUS        = 8'h20;
  localparam logic [7:0] REG_LOST_FRAMES   = 8'h21;
  localparam logic [7:0] REG_DROP_AGE      = 8'h22;
  localparam logic [7:0] REG_DROP_RANGE    = 8'h23;
  localparam logic [7:0] REG_DROP_BUSY     = 8'h24;
  localparam logic [7:0] REG_EVENTS        = 8'h25;
  localparam logic [7:0] REG_BAD_COMMANDS  = 8'h26;
  localparam logic [7:0] REG_MBIST_STATUS  = 8'h28;
  localparam logic [7:0] REG_MBIST_FAIL_LO = 8'h29;
  localparam logic [7:0] REG_MBIST_FAIL_HI = 8'h2A;
  localparam logic [7:0] REG_AMBIENT       = 8'h40;

  localparam logic [15:0] CHIP_ID = 16'hE1D0;

endpackage
