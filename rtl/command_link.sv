// ============================================================================
// command_link.sv : 4-bit command parser and crossing into the core
// ============================================================================
module command_link (
  input  logic        link_clk,
  input  logic        link_rst_n,
  input  logic        link_test_enable,
  input  logic        core_reset_in_link,
  input  logic [3:0]  cmd_data,
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        core_test_enable,
  input  logic        link_reset_in_core,
  output logic        command_valid,
  output logic        command_write,
  output logic [7:0]  command_addr,
  output logic [15:0] command_data
);
endmodule
