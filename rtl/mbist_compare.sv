// ============================================================================
// mbist_compare.sv : read-data capture and compare beside one SRAM pair
// ============================================================================
module mbist_compare (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             test_enable,
  input  logic             clear,
  input  logic [1:0][15:0] a_rdata,
  input  logic [1:0][15:0] b_rdata,
  input  logic             compare_a,
  input  logic             compare_b,
  input  logic [15:0]      expected_a,
  input  logic [15:0]      expected_b,
  output logic [3:0]       fail
);
endmodule
