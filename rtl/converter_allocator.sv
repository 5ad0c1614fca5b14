// ============================================================================
// converter_allocator.sv : rotating-priority ring of six converters
// ============================================================================
module converter_allocator (
  input  logic            clk,
  input  logic [5:0]      group_clk,
  input  logic [5:0]      converter_clk,
  input  logic            rst_n,
  input  logic            test_enable,
  input  logic [5:0]      request,
  input  logic [5:0][2:0] request_pixel,
  input  logic [5:0][3:0] request_stamp,
  output logic [5:0]      tdc_start,
  output logic [5:0][3:0] tdc_select,
  output logic [5:0][3:0] grant_stamp,
  input  logic            counters_clear,
  output logic [15:0]     drop_busy_count
);

  // --------------------------------------------------------------------------
  // waiting requests
  // --------------------------------------------------------------------------
  logic [5:0]      waiting;
  logic [5:0][2:0] waiting_pixel;
  logic [5:0][3:0] waiting_stamp;
  logic [5:0]      waiting_clk;
  logic [5:0]      group_grant;
  logic [5:0]      drop;
  logic [5:0]      drop_held;

  // Each group's waiting request runs on that group's clock, which runs
  // whenever the group can raise a request. The drop flag shares the gate,
  // which stays open one more edge to clear it.
  for (genvar g = 0; g < 6; g++) begin : g_waiting
    logic       held;
    logic [2:0] held_pixel;
    logic [3:0] held_stamp;
    logic       dropped;

    clock_gate u_gate (
      .clk         (group_clk[g]),
      .enable      (request[g] | held | dropped),
      .test_enable (test_enable),
      .gated_clk   (waiting_clk[g])
    );

    // A new request waits behind an older one, which is dropped if it is
    // not granted in its second cycle.
    always_ff @(posedge waiting_clk[g] or negedge rst_n) begin
      if (!rst_n) begin
        held       <= 1'b0;
        held_pixel <= 3'd0;
        held_stamp <= 4'd0;
        dropped    <= 1'b0;
      end else begin
        held       <= request[g] & (held | ~group_grant[g]);
        held_pixel <= request_pixel[g];
        held_stamp <= request_stamp[g];
        dropped    <= drop[g];
      end
    end

    assign waiting[g]       = held;
    assign waiting_pixel[g] = held_pixel;
    assign waiting_stamp[g] = held_stamp;
    assign drop_held[g]     = dropped;
  end

  // --------------------------------------------------------------------------
  // candidates
  // --------------------------------------------------------------------------
  logic [5:0]      candidate;
  logic [5:0][2:0] candidate_pixel;
  logic [5:0][3:0] candidate_stamp;

  for (genvar g = 0; g < 6; g++) begin : g_candidate
    assign candidate[g]       = waiting[g] | request[g];
    assign candidate_pixel[g] = waiting[g] ? waiting_pixel[g] : request_pixel[g];
    assign candidate_stamp[g] = waiting[g] ? waiting_stamp[g] : request_stamp[g];
  end

  // --------------------------------------------------------------------------
  // converter busy window
  // --------------------------------------------------------------------------
  logic [5:0] started_1;
  logic [5:0] started_2;
  logic [5:0] free;

  assign free = ~(tdc_start | started_1 | started_2);

  // --------------------------------------------------------------------------
  // ring result for every pointer value
  // --------------------------------------------------------------------------
  // Converter g is wanted only by group g as its first choice and by group
  // g+1 as its second, so the visiting order matters only where the ring
  // wraps from the last visited group P-1 back to the first group P. The
  // greedy result is therefore two gate levels deep for each pointer.
  logic [5:0][5:0] own_grant;
  logic [5:0][5:0] next_grant;
  logic [5:0][2:0] next_pointer;

  for (genvar p = 0; p < 6; p++) begin : g_ring
    localparam int LAST = (p + 5) % 6;

    logic [5:0] own;
    logic [5:0] next;
    logic [2:0] pointer_after;

    for (genvar g = 0; g < 6; g++) begin : g_group
      localparam int PREVIOUS = (g + 5) % 6;

      if (g == p) begin : g_first
        assign own[g]  = candidate[g] & free[g];
        assign next[g] = candidate[g] & ~free[g] & free[PREVIOUS];
      end else if (g == LAST) begin : g_last
        assign own[g]  = candidate[g] & free[g] & ~next[p];
        assign next[g] = candidate[g] & ~own[g] & free[PREVIOUS] & ~own[PREVIOUS];
      end else begin : g_middle
        assign own[g]  = candidate[g] & free[g];
        assign next[g] = candidate[g] & ~own[g] & free[PREVIOUS] & ~own[PREVIOUS];
      end
    end

    // last granted group in visiting order, plus one
    always_comb begin
      pointer_after = 3'(p);
      for (int i = 0; i < 6; i++) begin
        if (own[(p+i)%6] | next[(p+i)%6]) begin
          pointer_after = 3'((p + i + 1) % 6);
        end
      end
    end

    assign own_grant[p]    = own;
    assign next_grant[p]   = next;
    assign next_pointer[p] = pointer_after;
  end

  // --------------------------------------------------------------------------
  // pointer select
  // --------------------------------------------------------------------------
  logic [2:0] pointer;
  logic [5:0] selected_own;
  logic [5:0] selected_next;
  logic [2:0] pointer_next;
  logic       pointer_clk;

  always_comb begin
    case (pointer)
      3'd1:    {selected_own, selected_next, pointer_next} = {own_grant[1], next_grant[1], next_pointer[1]};
      3'd2:    {selected_own, selected_next, pointer_next} = {own_grant[2], next_grant[2], next_pointer[2]};
      3'd3:    {selected_own, selected_next, pointer_next} = {own_grant[3], next_grant[3], next_pointer[3]};
      3'd4:    {selected_own, selected_next, pointer_next} = {own_grant[4], next_grant[4], next_pointer[4]};
      3'd5:    {selected_own, selected_next, pointer_next} = {own_grant[5], next_grant[5], next_pointer[5]};
      default: {selected_own, selected_next, pointer_next} = {own_grant[0], next_grant[0], next_pointer[0]};
    endcase
  end

  assign group_grant = selected_own | selected_next;
  assign drop        = waiting & ~group_grant;

  // The pointer and the drop counter serve every group, so they stay on
  // the acquisition clock.
  clock_gate u_pointer_gate (
    .clk         (clk),
    .enable      (|candidate),
    .test_enable (test_enable),
    .gated_clk   (pointer_clk)
  );

  always_ff @(posedge pointer_clk or negedge rst_n) begin
    if (!rst_n) begin
      pointer <= 3'd0;
    end else begin
      pointer <= pointer_next;
    end
  end

  // --------------------------------------------------------------------------
  // grant flops
  // --------------------------------------------------------------------------
  // The converters sample start and select straight from these flops, so
  // no stage may be added between the grant and the converter.
  logic [5:0] start_next;

  always_comb begin
    for (int k = 0; k < 6; k++) begin
      start_next[k] = selected_own[k] | selected_next[(k+1)%6];
    end
  end

  // Each converter's grant and busy window run on that converter's clock,
  // which runs whenever group k or k+1 can have a candidate.
  for (genvar k = 0; k < 6; k++) begin : g_converter
    logic       start_clk;
    logic       select_clk;
    logic       start;
    logic       start_1;
    logic       start_2;
    logic [3:0] select;
    logic [3:0] stamp;

    clock_gate u_start_gate (
      .clk         (converter_clk[k]),
      .enable      (candidate[k] | candidate[(k+1)%6] | start | start_1 | start_2),
      .test_enable (test_enable),
      .gated_clk   (start_clk)
    );

    always_ff @(posedge start_clk or negedge rst_n) begin
      if (!rst_n) begin
        start   <= 1'b0;
        start_1 <= 1'b0;
        start_2 <= 1'b0;
      end else begin
        start   <= start_next[k];
        start_1 <= start;
        start_2 <= start_1;
      end
    end

    clock_gate u_select_gate (
      .clk         (converter_clk[k]),
      .enable      (start_next[k]),
      .test_enable (test_enable),
      .gated_clk   (select_clk)
    );

    // hit inputs 0 to 5 are group k, 6 to 11 are group k+1
    always_ff @(posedge select_clk or negedge rst_n) begin
      if (!rst_n) begin
        select <= 4'd0;
        stamp  <= 4'd0;
      end else if (selected_own[k]) begin
        select <= {1'b0, candidate_pixel[k]};
        stamp  <= candidate_stamp[k];
      end else begin
        select <= 4'd6 + 4'(candidate_pixel[(k+1)%6]);
        stamp  <= candidate_stamp[(k+1)%6];
      end
    end

    assign tdc_start[k]   = start;
    assign started_1[k]   = start_1;
    assign started_2[k]   = start_2;
    assign tdc_select[k]  = select;
    assign grant_stamp[k] = stamp;
  end

  // --------------------------------------------------------------------------
  // dropped requests
  // --------------------------------------------------------------------------
  logic [2:0]  drop_total;
  logic [16:0] drop_sum;
  logic        drop_count_clk;

  always_comb begin
    drop_total = 3'd0;
    for (int g = 0; g < 6; g++) begin
      drop_total = drop_total + 3'(drop_held[g]);
    end
  end

  assign drop_sum = {1'b0, drop_busy_count} + 17'(drop_total);

  clock_gate u_drop_count_gate (
    .clk         (clk),
    .enable      (counters_clear | (|drop_held)),
    .test_enable (test_enable),
    .gated_clk   (drop_count_clk)
  );

  always_ff @(posedge drop_count_clk or negedge rst_n) begin
    if (!rst_n) begin
      drop_busy_count <= 16'd0;
    end else if (counters_clear) begin
      drop_busy_count <= 16'd0;
    end else if (drop_sum[16]) begin
      drop_busy_count <= 16'hFFFF;
    end else begin
      drop_busy_count <= drop_sum[15:0];
    end
  end

endmodule
