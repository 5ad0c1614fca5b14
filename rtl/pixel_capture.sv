// ============================================================================
// pixel_capture.sv : pixel synchronizers, edge detect, ambient counters
// ============================================================================
module pixel_capture (
  input  logic        clk,
  input  logic        ambient_clk,
  input  logic        register_clk,
  input  logic        rst_n,
  input  logic        test_enable,
  input  logic [35:0] pixel,
  input  logic        ambient_clear,
  output logic [35:0] pixel_edge,
  input  logic [5:0]  ambient_select,
  input  logic        ambient_load,
  output logic [23:0] ambient_count
);

  logic [35:0]       pixel_sync;
  logic [35:0][23:0] counter;

  for (genvar i = 0; i < 36; i++) begin : g_pixel

    // ------------------------------------------------------------------------
    // synchronizer and edge detect
    // ------------------------------------------------------------------------
    logic last;

    sync_cell u_sync (
      .clk   (clk),
      .rst_n (rst_n),
      .d     (pixel[i]),
      .q     (pixel_sync[i])
    );

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        last <= 1'b0;
      end else begin
        last <= pixel_sync[i];
      end
    end

    assign pixel_edge[i] = pixel_sync[i] & ~last;

    // ------------------------------------------------------------------------
    // ambient counter
    // ------------------------------------------------------------------------
    // A clear wins over an edge in the same cycle.
    logic [23:0] count;
    logic        count_full;
    logic        count_clk;

    assign count_full = &count;

    clock_gate u_gate (
      .clk         (ambient_clk),
      .enable      ((pixel_edge[i] & ~count_full) | ambient_clear),
      .test_enable (test_enable),
      .gated_clk   (count_clk)
    );

    always_ff @(posedge count_clk or negedge rst_n) begin
      if (!rst_n) begin
        count <= 24'd0;
      end else if (ambient_clear) begin
        count <= 24'd0;
      end else begin
        count <= count + 24'd1;
      end
    end

    assign counter[i] = count;
  end

  // --------------------------------------------------------------------------
  // selected counter
  // --------------------------------------------------------------------------
  // The 36:1 select is registered twice, six groups of six and then the
  // group, because the select arrives from across the die.
  logic [5:0][23:0] group_selected;
  logic [5:0]       group_hit;
  logic [5:0][23:0] group_count;
  logic [5:0]       group_chosen;
  logic [23:0]      selected;
  logic             select_clk;

  always_comb begin
    for (int g = 0; g < 6; g++) begin
      group_selected[g] = 24'd0;
      group_hit[g]      = 1'b0;
      for (int i = 0; i < 6; i++) begin
        if (ambient_select == 6'(6 * g + i)) begin
          group_selected[g] = counter[6 * g + i];
          group_hit[g]      = 1'b1;
        end
      end
    end
  end

  always_comb begin
    selected = 24'd0;
    for (int g = 0; g < 6; g++) begin
      selected = selected | (group_count[g] & {24{group_chosen[g]}});
    end
  end

  clock_gate u_select_gate (
    .clk         (register_clk),
    .enable      (ambient_load),
    .test_enable (test_enable),
    .gated_clk   (select_clk)
  );

  always_ff @(posedge select_clk or negedge rst_n) begin
    if (!rst_n) begin
      group_count   <= '0;
      group_chosen  <= 6'd0;
      ambient_count <= 24'd0;
    end else begin
      group_count   <= group_selected;
      group_chosen  <= group_hit;
      ambient_count <= selected;
    end
  end

endmodule
