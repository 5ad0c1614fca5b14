// ============================================================================
// clock_reset.sv : reset synchronizers and link test clock mux
// ============================================================================
module clock_reset (
  input  logic core_clk,
  input  logic link_clk,
  input  logic tck,
  input  logic core_rst_n,
  input  logic link_rst_n,
  input  logic trst_n,
  input  logic test_mode,
  output logic link_clk_muxed,
  output logic core_rst_sync_n,
  output logic link_rst_sync_n,
  output logic tck_rst_n,
  output logic link_reset_in_core,
  output logic core_reset_in_link
);
endmodule
