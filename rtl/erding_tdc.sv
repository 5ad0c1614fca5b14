// ============================================================================
// erding_tdc.sv : time-to-digital converter, black box ports
// ============================================================================
(* blackbox *)
module erding_tdc (
  input  logic        clk,
  input  logic [11:0] hit,
  input  logic        start,
  input  logic [3:0]  select,
  output logic [5:0]  code,
  output logic [2:0]  age,
  output logic        done
);
endmodule
