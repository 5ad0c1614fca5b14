// ============================================================================
// mbist_controller.sv : March C- sequencer for all twelve macros
// ============================================================================
module mbist_controller (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,
  input  logic        start_toggle,
  output logic        active,
  output logic        done,
  output logic        bist_enable,
  output logic        bist_a_enable,
  output logic        bist_a_write,
  output logic        bist_a_read,
  output logic [8:0]  bist_a_addr,
  output logic [15:0] bist_a_wdata,
  output logic        bist_b_enable,
  output logic        bist_b_write,
  output logic        bist_b_read,
  output logic [8:0]  bist_b_addr,
  output logic [15:0] bist_b_wdata,
  output logic        compare_clear,
  output logic        compare_a,
  output logic        compare_b,
  output logic [15:0] expected_a,
  output logic [15:0] expected_b
);
endmodule
