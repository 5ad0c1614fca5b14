// ============================================================================
// sync_cell.sv : two-flop synchronizer wrapper
// ============================================================================
module sync_cell (
  input  logic clk,
  input  logic rst_n,
  input  logic d,
  output logic q
);

  logic first;

  // The first stage is a kit flop that nothing else maps to, so the
  // floorplan check can find it by cell and the bench can swap in a
  // late-resolving model.
  sg13g2_dfrbpq_2 u_first (
    .CLK     (clk),
    .D       (d),
    .RESET_B (rst_n),
    .Q       (first)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      q <= 1'b0;
    end else begin
      q <= first;
    end
  end

endmodule
