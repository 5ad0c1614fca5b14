// ============================================================================
// coincidence_group.sv : sliding coincidence window of one pixel group
// ============================================================================
module coincidence_group #(
  parameter int HISTORY_DEPTH = 8
) (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       test_enable,
  input  logic       enable,
  input  logic [5:0] pixel_edge,
  input  logic [4:0] window,
  input  logic [2:0] threshold,
  input  logic [3:0] stamp,
  output logic       request,
  output logic [2:0] request_pixel,
  output logic [3:0] request_stamp
);
endmodule
