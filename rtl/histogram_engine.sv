// ============================================================================
// histogram_engine.sv : saturating increments, drain and clear of one group
// ============================================================================
module histogram_engine (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,
  input  logic        event_valid,
  input  logic [8:0]  event_bin,
  input  logic        group_active,
  input  logic        accumulate_bank,
  input  logic        clear_start,
  output logic        clear_busy,
  input  logic        drain_read,
  input  logic [8:0]  drain_addr,
  output logic        drain_valid,
  output logic [15:0] drain_data,
  output logic [1:0]       sram_a_enable,
  output logic [1:0]       sram_a_write,
  output logic [1:0][8:0]  sram_a_addr,
  output logic [1:0][15:0] sram_a_wdata,
  output logic [1:0]       sram_b_enable,
  output logic [1:0][8:0]  sram_b_addr,
  input  logic [1:0][15:0] sram_b_rdata
);
endmodule
