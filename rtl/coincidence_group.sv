// ============================================================================
// coincidence_group.sv : sliding coincidence window of one pixel group
// ============================================================================
module coincidence_group #(
  parameter int HISTORY_DEPTH = 8
) (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       test_enable,
  input  logic       enable,
  input  logic [5:0] pixel_edge,
  input  logic [4:0] window,
  input  logic [2:0] threshold,
  input  logic [3:0] stamp,
  output logic       request,
  output logic [2:0] request_pixel,
  output logic [3:0] request_stamp
);

  // --------------------------------------------------------------------------
  // configuration, held by the frame controller from each frame start
  // --------------------------------------------------------------------------
  logic [4:0] window_length;
  logic [2:0] threshold_level;

  always_comb begin
    if (window == 5'd0) begin
      window_length = 5'd1;
    end else if (window > 5'(HISTORY_DEPTH)) begin
      window_length = 5'(HISTORY_DEPTH);
    end else begin
      window_length = window;
    end
  end

  always_comb begin
    if (threshold < 3'd2) begin
      threshold_level = 3'd2;
    end else if (threshold == 3'd7) begin
      threshold_level = 3'd6;
    end else begin
      threshold_level = threshold;
    end
  end

  // --------------------------------------------------------------------------
  // edges in this cycle
  // --------------------------------------------------------------------------
  logic [5:0] edges;
  logic [2:0] edge_count;
  logic       any_edge;

  assign edges    = enable ? pixel_edge : 6'd0;
  assign any_edge = |edges;

  always_comb begin
    edge_count = 3'd0;
    for (int i = 0; i < 6; i++) begin
      edge_count = edge_count + 3'(edges[i]);
    end
  end

  // --------------------------------------------------------------------------
  // window sums
  // --------------------------------------------------------------------------
  // past_sum[k] holds the edges of the last k cycles, saturated at 7. Every
  // sum is exact below the largest threshold whatever the window, so a
  // window change needs no rebuild of the history. past_sum[0] is zero.
  logic [HISTORY_DEPTH-1:0][2:0] past_sum;
  logic                          history_clk;

  assign past_sum[0] = 3'd0;

  clock_gate u_history_gate (
    .clk         (clk),
    .enable      (any_edge | (|past_sum[HISTORY_DEPTH-1])),
    .test_enable (test_enable),
    .gated_clk   (history_clk)
  );

  for (genvar k = 1; k < HISTORY_DEPTH; k++) begin : g_past
    logic [3:0] sum;
    logic [2:0] held;

    assign sum = {1'b0, past_sum[k-1]} + {1'b0, edge_count};

    always_ff @(posedge history_clk or negedge rst_n) begin
      if (!rst_n) begin
        held <= 3'd0;
      end else if (!enable) begin
        held <= 3'd0;
      end else if (sum[3]) begin
        held <= 3'd7;
      end else begin
        held <= sum[2:0];
      end
    end

    assign past_sum[k] = held;
  end

  // --------------------------------------------------------------------------
  // threshold compare
  // --------------------------------------------------------------------------
  logic [2:0] window_past;
  logic [3:0] window_count;
  logic       fire;

  assign window_past  = past_sum[window_length-5'd1];
  assign window_count = {1'b0, window_past} + {1'b0, edge_count};
  assign fire         = any_edge & (window_count >= {1'b0, threshold_level});

  // --------------------------------------------------------------------------
  // request flops
  // --------------------------------------------------------------------------
  logic [2:0] lowest_pixel;
  logic       request_clk;

  always_comb begin
    lowest_pixel = 3'd0;
    for (int i = 5; i >= 0; i--) begin
      if (edges[i]) begin
        lowest_pixel = 3'(i);
      end
    end
  end

  clock_gate u_request_gate (
    .clk         (clk),
    .enable      (any_edge | request),
    .test_enable (test_enable),
    .gated_clk   (request_clk)
  );

  always_ff @(posedge request_clk or negedge rst_n) begin
    if (!rst_n) begin
      request       <= 1'b0;
      request_pixel <= 3'd0;
      request_stamp <= 4'd0;
    end else begin
      request       <= fire;
      request_pixel <= lowest_pixel;
      request_stamp <= stamp;
    end
  end

endmodule
