// ============================================================================
// sync_stage_model.sv : first synchronizer stage that resolves late
// ============================================================================
module sg13g2_dfrbpq_2 (
  output logic Q,
  input  logic CLK,
  input  logic D,
  input  logic RESET_B
);

  // An input change or a reset release less than this before the sampling
  // edge resolves one cycle late in about half of the cases, at random. The
  // value is in ns, the bench's time unit, since a time literal here would
  // stop the tools that read this model's ports.
  localparam real RESOLUTION_WINDOW_NS = 1.0;

  realtime d_changed;
  realtime reset_released;

  initial begin
    d_changed      = -1.0e6;
    reset_released = -1.0e6;
  end

  always @(posedge D or negedge D) begin
    d_changed = $realtime;
  end

  always @(posedge RESET_B) begin
    reset_released = $realtime;
  end

  always @(posedge CLK or negedge RESET_B) begin
    realtime now;
    now = $realtime;
    if (!RESET_B) begin
      Q <= 1'b0;
    end else if ((D != Q) && ((now - d_changed) < RESOLUTION_WINDOW_NS || (now - reset_released) < RESOLUTION_WINDOW_NS) && ($urandom % 2 == 1)) begin
      Q <= Q;
    end else begin
      Q <= D;
    end
  end

endmodule
