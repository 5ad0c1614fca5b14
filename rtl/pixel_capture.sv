// ============================================================================
// pixel_capture.sv : pixel synchronizers, edge detect, ambient counters
// ============================================================================
module pixel_capture (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,
  input  logic [35:0] pixel,
  input  logic        ambient_clear,
  output logic [35:0] pixel_edge,
  input  logic [5:0]  ambient_select,
  output logic [23:0] ambient_count
);
endmodule
