// ============================================================================
// converter_allocator.sv : rotating-priority ring of six converters
// ============================================================================
module converter_allocator (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            test_enable,
  input  logic [5:0]      request,
  input  logic [5:0][2:0] request_pixel,
  input  logic [5:0][3:0] request_stamp,
  output logic [5:0]      tdc_start,
  output logic [5:0][3:0] tdc_select,
  output logic [5:0][3:0] grant_stamp,
  input  logic            counters_clear,
  output logic [15:0]     drop_busy_count
);
endmodule
