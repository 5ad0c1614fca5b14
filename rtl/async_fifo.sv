// ============================================================================
// async_fifo.sv : Gray-pointer FIFO from the core to the link clock
// ============================================================================
module async_fifo #(
  parameter int WIDTH      = 18,
  parameter int DEPTH_BITS = 4
) (
  input  logic                  write_clk,
  input  logic                  write_rst_n,
  input  logic                  write_clear,
  input  logic                  write_test_enable,
  input  logic                  write_enable,
  input  logic [WIDTH-1:0]      write_data,
  output logic [DEPTH_BITS:0]   write_space,
  input  logic                  read_clk,
  input  logic                  read_rst_n,
  input  logic                  read_clear,
  input  logic                  read_enable,
  output logic [WIDTH-1:0]      read_data,
  output logic                  read_empty
);
endmodule
