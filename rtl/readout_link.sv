// ============================================================================
// readout_link.sv : packet framing onto the readout link
// ============================================================================
module readout_link (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,
  input  logic        core_reset_in_link,
  input  logic        fifo_empty,
  input  logic [17:0] fifo_data,
  output logic        fifo_read,
  output logic [15:0] readout_data,
  output logic        readout_valid,
  output logic        readout_clk
);
endmodule
