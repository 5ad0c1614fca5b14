// ============================================================================
// sram_512x16_2p.sv : two-port 512x16 macro wrapper
// ============================================================================
module sram_512x16_2p (
  input  logic        clk,
  input  logic        a_enable,
  input  logic        a_write,
  input  logic [8:0]  a_addr,
  input  logic [15:0] a_wdata,
  output logic [15:0] a_rdata,
  input  logic        b_enable,
  input  logic [8:0]  b_addr,
  output logic [15:0] b_rdata,
  input  logic        bist_enable,
  input  logic        bist_a_enable,
  input  logic        bist_a_write,
  input  logic        bist_a_read,
  input  logic [8:0]  bist_a_addr,
  input  logic [15:0] bist_a_wdata,
  input  logic        bist_b_enable,
  input  logic        bist_b_write,
  input  logic        bist_b_read,
  input  logic [8:0]  bist_b_addr,
  input  logic [15:0] bist_b_wdata
);

  // Port A only writes and port B only reads in normal operation. The delay
  // pins are tied high and every bit mask is open, as the macro's datasheet
  // asks.
  RM_IHPSG13_2P_512x16_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (a_enable),
    .A_WEN       (a_write),
    .A_REN       (1'b0),
    .A_ADDR      (a_addr),
    .A_DIN       (a_wdata),
    .A_DLY       (1'b1),
    .A_DOUT      (a_rdata),
    .A_BM        ({16{1'b1}}),
    .A_BIST_CLK  (clk),
    .A_BIST_EN   (bist_enable),
    .A_BIST_MEN  (bist_a_enable),
    .A_BIST_WEN  (bist_a_write),
    .A_BIST_REN  (bist_a_read),
    .A_BIST_ADDR (bist_a_addr),
    .A_BIST_DIN  (bist_a_wdata),
    .A_BIST_BM   ({16{1'b1}}),
    .B_CLK       (clk),
    .B_MEN       (b_enable),
    .B_WEN       (1'b0),
    .B_REN       (1'b1),
    .B_ADDR      (b_addr),
    .B_DIN       (16'h0000),
    .B_DLY       (1'b1),
    .B_DOUT      (b_rdata),
    .B_BM        ({16{1'b1}}),
    .B_BIST_CLK  (clk),
    .B_BIST_EN   (bist_enable),
    .B_BIST_MEN  (bist_b_enable),
    .B_BIST_WEN  (bist_b_write),
    .B_BIST_REN  (bist_b_read),
    .B_BIST_ADDR (bist_b_addr),
    .B_BIST_DIN  (bist_b_wdata),
    .B_BIST_BM   ({16{1'b1}})
  );

endmodule
