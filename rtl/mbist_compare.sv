// ============================================================================
// mbist_compare.sv : read-data capture and compare beside one SRAM pair
// ============================================================================
module mbist_compare (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             test_enable,
  input  logic             clear,
  input  logic [1:0][15:0] a_rdata,
  input  logic [1:0][15:0] b_rdata,
  input  logic             compare_a,
  input  logic             compare_b,
  input  logic [15:0]      expected_a,
  input  logic [15:0]      expected_b,
  output logic [3:0]       fail
);

  // --------------------------------------------------------------------------
  // clock gates
  // --------------------------------------------------------------------------
  logic capture_a_clk;
  logic capture_b_clk;
  logic check_clk;
  logic check_a;
  logic check_b;

  clock_gate u_capture_a_gate (
    .clk         (clk),
    .enable      (compare_a),
    .test_enable (test_enable),
    .gated_clk   (capture_a_clk)
  );

  clock_gate u_capture_b_gate (
    .clk         (clk),
    .enable      (compare_b),
    .test_enable (test_enable),
    .gated_clk   (capture_b_clk)
  );

  clock_gate u_check_gate (
    .clk         (clk),
    .enable      (clear | compare_a | compare_b | check_a | check_b),
    .test_enable (test_enable),
    .gated_clk   (check_clk)
  );

  // --------------------------------------------------------------------------
  // read data at the macro pins
  // --------------------------------------------------------------------------
  // compare_a and compare_b are high in the cycle in which the macros drive
  // the read data, so these flops take it straight from the pins.
  logic [1:0][15:0] captured_a;
  logic [1:0][15:0] captured_b;

  always_ff @(posedge capture_a_clk or negedge rst_n) begin
    if (!rst_n) begin
      captured_a <= '0;
    end else begin
      captured_a <= a_rdata;
    end
  end

  always_ff @(posedge capture_b_clk or negedge rst_n) begin
    if (!rst_n) begin
      captured_b <= '0;
    end else begin
      captured_b <= b_rdata;
    end
  end

  // --------------------------------------------------------------------------
  // compare
  // --------------------------------------------------------------------------
  logic [3:0] mismatch;

  always_comb begin
    for (int m = 0; m < 2; m++) begin
      mismatch[2*m]     = check_a & (captured_a[m] != expected_a);
      mismatch[2*m + 1] = check_b & (captured_b[m] != expected_b);
    end
  end

  // --------------------------------------------------------------------------
  // sticky fail bits
  // --------------------------------------------------------------------------
  always_ff @(posedge check_clk or negedge rst_n) begin
    if (!rst_n) begin
      check_a <= 1'b0;
      check_b <= 1'b0;
      fail    <= 4'b0000;
    end else begin
      check_a <= compare_a;
      check_b <= compare_b;
      if (clear) begin
        fail <= 4'b0000;
      end else begin
        fail <= fail | mismatch;
      end
    end
  end

endmodule
