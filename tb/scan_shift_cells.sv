// ============================================================================
// scan_shift_cells.sv : cells the Liberty reader leaves out, for shift
// ============================================================================
`timescale 1ns/1ps

// ----------------------------------------------------------------------------
// clock gate with test enable
// ----------------------------------------------------------------------------
module sg13g2_slgcp_1 (
  output wire GCLK,
  input  wire CLK,
  input  wire GATE,
  input  wire SCE
);

  reg enable;

  always @* begin
    if (CLK == 1'b0) begin
      enable = GATE | SCE;
    end
  end

  assign GCLK = CLK & enable;

endmodule

// ----------------------------------------------------------------------------
// bond pad
// ----------------------------------------------------------------------------
module bondpad_70x70 (
  inout wire pad
);
endmodule

// ----------------------------------------------------------------------------
// SRAM macro
// ----------------------------------------------------------------------------
// Shift needs no memory contents, so the macro's read data are unknown. Any
// read data that reached a chain's clock, reset or scan path would show as
// an unknown bit at the scan output and fail the shift.
module RM_IHPSG13_2P_512x16_c2_bm_bist (
  input  wire        A_CLK,
  input  wire        A_MEN,
  input  wire        A_WEN,
  input  wire        A_REN,
  input  wire [8:0]  A_ADDR,
  input  wire [15:0] A_DIN,
  input  wire        A_DLY,
  output wire [15:0] A_DOUT,
  input  wire [15:0] A_BM,
  input  wire        A_BIST_CLK,
  input  wire        A_BIST_EN,
  input  wire        A_BIST_MEN,
  input  wire        A_BIST_WEN,
  input  wire        A_BIST_REN,
  input  wire [8:0]  A_BIST_ADDR,
  input  wire [15:0] A_BIST_DIN,
  input  wire [15:0] A_BIST_BM,
  input  wire        B_CLK,
  input  wire        B_MEN,
  input  wire        B_WEN,
  input  wire        B_REN,
  input  wire [8:0]  B_ADDR,
  input  wire [15:0] B_DIN,
  input  wire        B_DLY,
  output wire [15:0] B_DOUT,
  input  wire [15:0] B_BM,
  input  wire        B_BIST_CLK,
  input  wire        B_BIST_EN,
  input  wire        B_BIST_MEN,
  input  wire        B_BIST_WEN,
  input  wire        B_BIST_REN,
  input  wire [8:0]  B_BIST_ADDR,
  input  wire [15:0] B_BIST_DIN,
  input  wire [15:0] B_BIST_BM
);

  assign A_DOUT = 16'bx;
  assign B_DOUT = 16'bx;

endmodule
