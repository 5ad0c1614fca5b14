// ============================================================================
// register_file.sv : configuration and status registers
// ============================================================================
module register_file #(
  parameter int HISTORY_DEPTH = 8
) (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            test_enable,
  input  logic            command_valid,
  input  logic            command_write,
  input  logic [7:0]      command_addr,
  input  logic [15:0]     command_data,
  input  logic            link_reset_in_core,
  output logic            response_valid,
  output logic [15:0]     response_header,
  output logic [15:0]     response_data,
  input  logic            response_taken,
  output logic            run,
  output logic            ambient_clear,
  output logic            counters_clear,
  output logic [5:0]      group_enable_request,
  output logic [15:0]     shot_period,
  output logic [15:0]     frame_shots,
  output logic            strobe_enable,
  output logic [3:0]      strobe_width,
  output logic [5:0][4:0] window,
  output logic [5:0][2:0] threshold,
  input  logic [7:0]      frame_number,
  input  logic [5:0]      group_enable,
  input  logic            running,
  input  logic            clearing,
  input  logic            draining,
  input  logic            mbist_active,
  input  logic            mbist_done,
  input  logic [23:0]     mbist_fail,
  input  logic [15:0]     lost_frames,
  input  logic [15:0]     drop_age_count,
  input  logic [15:0]     drop_range_count,
  input  logic [15:0]     drop_busy_count,
  input  logic [15:0]     event_count,
  output logic [5:0]      ambient_select,
  input  logic [23:0]     ambient_count
);
endmodule
