// ============================================================================
// jtag_tap.sv : IEEE 1149.1 TAP with MBIST control and status
// ============================================================================
module jtag_tap (
  input  logic        tck,
  input  logic        trst_n,
  input  logic        tms,
  input  logic        tdi,
  output logic        tdo,
  output logic        mbist_start_toggle,
  input  logic        mbist_active,
  input  logic        mbist_done,
  input  logic [23:0] mbist_fail
);
endmodule
