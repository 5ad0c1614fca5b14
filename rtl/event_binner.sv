// ============================================================================
// event_binner.sv : age check, shot-relative coarse time, bin per group
// ============================================================================
module event_binner (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            test_enable,
  input  logic [15:0]     cycle_count,
  input  logic            shot_start,
  input  logic [5:0]      tdc_start,
  input  logic [5:0][3:0] tdc_select,
  input  logic [5:0][3:0] grant_stamp,
  input  logic [5:0]      tdc_done,
  input  logic [5:0][5:0] tdc_code,
  input  logic [5:0][2:0] tdc_age,
  output logic [5:0]      event_valid,
  output logic [5:0][8:0] event_bin,
  input  logic            counters_clear,
  output logic [15:0]     drop_age_count,
  output logic [15:0]     drop_range_count,
  output logic [15:0]     event_count
);
endmodule
