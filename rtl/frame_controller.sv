// ============================================================================
// frame_controller.sv : shots, laser strobe, frames and bank swap
// ============================================================================
module frame_controller (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,
  input  logic        test_mode,
  input  logic        link_reset_in_core,
  input  logic        run,
  input  logic [15:0] shot_period,
  input  logic [15:0] frame_shots,
  input  logic        strobe_enable,
  input  logic [3:0]  strobe_width,
  input  logic [5:0]  group_enable_request,
  input  logic        mbist_active,
  input  logic        mbist_done,
  input  logic [5:0]  clear_busy,
  input  logic        drain_busy,
  output logic [15:0] cycle_count,
  output logic        shot_start,
  output logic        laser_strobe,
  output logic [5:0]  group_enable,
  output logic [5:0]  group_active,
  output logic        accumulate_bank,
  output logic        clear_start,
  output logic        drain_start,
  output logic [5:0]  drain_mask,
  output logic [7:0]  frame_number,
  output logic        running,
  output logic        clearing
);
endmodule
