// ============================================================================
// event_binner.sv : age check, shot-relative coarse time, bin per group
// ============================================================================
module event_binner (
  input  logic            clk,
  input  logic [5:0]      converter_clk,
  input  logic [5:0]      lane_clk,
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

  // --------------------------------------------------------------------------
  // shot history
  // --------------------------------------------------------------------------
  // shot_elapsed[i] counts the cycles since the start of the i-th latest
  // shot, saturated at 255, far beyond the last coarse time. A shot lasts
  // at least sixteen cycles, so the shot that holds the edge is the latest
  // or the one before it, and the third count is never selected. Before
  // the first shot every counter reads 255.
  logic [2:0][7:0] shot_elapsed;
  logic [2:0][7:0] shot_next;

  always_comb begin
    for (int i = 0; i < 3; i++) begin
      shot_next[i] = (&shot_elapsed[i]) ? 8'hFF : shot_elapsed[i] + 8'd1;
    end
  end

  // shot_after is what shot_elapsed holds in the next cycle, also for a
  // counter whose gate is closed, since that counter is then saturated.
  logic [2:0][7:0] shot_after;

  assign shot_after = shot_start ? {shot_next[1], shot_next[0], 8'd1} : shot_next;

  // Each counter has its own gate, so a saturated one sees no edge until
  // the next shot start.
  for (genvar i = 0; i < 3; i++) begin : g_shot
    logic shot_clk;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (shot_start | ~(&shot_elapsed[i])),
      .test_enable (test_enable),
      .gated_clk   (shot_clk)
    );

    always_ff @(posedge shot_clk or negedge rst_n) begin
      if (!rst_n) begin
        shot_elapsed[i] <= 8'hFF;
      end else begin
        shot_elapsed[i] <= shot_after[i];
      end
    end
  end

  // --------------------------------------------------------------------------
  // start records and event checks per converter
  // --------------------------------------------------------------------------
  logic [5:0]      done;
  logic [5:0][1:0] code;
  logic [5:0][2:0] age;
  logic [5:0]      event_found;
  logic [5:0]      age_failed;
  logic [5:0]      range_failed;
  logic [5:0]      age_dropped;
  logic [5:0]      range_dropped;
  logic [5:0]      next_group;
  logic [5:0][8:0] bin;

  // Each converter's records and flags run on that converter's clock, which
  // runs from before its first start until after its last result.
  for (genvar k = 0; k < 6; k++) begin : g_converter
    // only the quarter of the cycle reaches the bin
    logic       result_clk;
    logic [1:0] result_code;
    logic [2:0] result_age;
    logic [7:0] result_coarse;
    logic [7:0] coarse_next;

    clock_gate u_result_gate (
      .clk         (converter_clk[k]),
      .enable      (tdc_done[k]),
      .test_enable (test_enable),
      .gated_clk   (result_clk)
    );

    always_ff @(posedge result_clk or negedge rst_n) begin
      if (!rst_n) begin
        result_code   <= 2'd0;
        result_age    <= 3'd0;
        result_coarse <= 8'd0;
      end else begin
        result_code   <= tdc_code[k][5:4];
        result_age    <= tdc_age[k];
        result_coarse <= coarse_next;
      end
    end

    assign code[k] = result_code;
    assign age[k]  = result_age;

    // Two records per converter, since a start four cycles after the last
    // one is recorded before the last result arrives.
    logic            write_slot;
    logic            read_slot;
    logic            flag_clk;
    logic            result_done;
    logic            age_drop;
    logic            range_drop;
    logic [1:0]      slot_clk;
    logic [1:0]      slot_group;
    logic [1:0][3:0] slot_spacing;
    logic [3:0]      spacing;

    // start edge less detection cycle, modulo 16
    // The cycle count is held off the adder between starts, since it moves
    // in every cycle and the slots take the sum only at a start.
    logic [3:0] start_cycle;

    assign start_cycle = cycle_count[3:0] & {4{tdc_start[k]}};
    assign spacing     = start_cycle + 4'd1 - grant_stamp[k];

    clock_gate u_flag_gate (
      .clk         (converter_clk[k]),
      .enable      (tdc_start[k] | tdc_done[k] | result_done | age_drop | range_drop),
      .test_enable (test_enable),
      .gated_clk   (flag_clk)
    );

    always_ff @(posedge flag_clk or negedge rst_n) begin
      if (!rst_n) begin
        write_slot  <= 1'b0;
        read_slot   <= 1'b0;
        result_done <= 1'b0;
        age_drop    <= 1'b0;
        range_drop  <= 1'b0;
      end else begin
        write_slot  <= write_slot ^ tdc_start[k];
        read_slot   <= read_slot ^ result_done;
        result_done <= tdc_done[k];
        age_drop    <= age_failed[k];
        range_drop  <= range_failed[k];
      end
    end

    assign done[k]          = result_done;
    assign age_dropped[k]   = age_drop;
    assign range_dropped[k] = range_drop;

    for (genvar s = 0; s < 2; s++) begin : g_slot
      logic       group;
      logic [3:0] slot_space;

      clock_gate u_gate (
        .clk         (converter_clk[k]),
        .enable      (tdc_start[k] & (write_slot == 1'(s))),
        .test_enable (test_enable),
        .gated_clk   (slot_clk[s])
      );

      always_ff @(posedge slot_clk[s] or negedge rst_n) begin
        if (!rst_n) begin
          group      <= 1'b0;
          slot_space <= 4'd0;
        end else begin
          group      <= tdc_select[k] >= 4'd6;
          slot_space <= spacing;
        end
      end

      assign slot_group[s]   = group;
      assign slot_spacing[s] = slot_space;
    end

    // age check
    logic [4:0] nominal_age;
    logic [4:0] late_age;
    logic       age_match;

    assign nominal_age = {1'b0, slot_spacing[read_slot]} + 5'd1;
    assign late_age    = {1'b0, slot_spacing[read_slot]} + 5'd2;
    assign age_match   = (age[k] != 3'd7) & (({2'b0, age[k]} == nominal_age) | ({2'b0, age[k]} == late_age));

    // coarse time against the latest shot that starts before the edge
    // The subtraction is made in the converter's done cycle against the
    // shot counters of the next cycle and registered with the result, which
    // keeps it off the path into the group's bin.
    // The shot counters reach the subtraction only in the done cycle, in
    // which result_coarse takes it, so the arithmetic is still between
    // results.
    logic [2:0][7:0] shot_seen;
    logic [2:0][8:0] offset;
    logic [7:0]      coarse;

    assign shot_seen = shot_after & {3{{8{tdc_done[k]}}}};

    always_comb begin
      for (int i = 0; i < 3; i++) begin
        offset[i] = {1'b0, shot_seen[i]} - 9'd6 - {6'd0, tdc_age[k]};
      end
      if (!offset[0][8]) begin
        coarse_next = offset[0][7:0];
      end else if (!offset[1][8]) begin
        coarse_next = offset[1][7:0];
      end else begin
        coarse_next = offset[2][7:0];
      end
    end

    assign coarse = result_coarse;

    assign event_found[k]  = done[k] & age_match & ~coarse[7];
    assign age_failed[k]   = done[k] & ~age_match;
    assign range_failed[k] = done[k] & age_match & coarse[7];
    assign next_group[k]   = slot_group[read_slot];
    assign bin[k]          = {coarse[6:0], code[k]};
  end

  // --------------------------------------------------------------------------
  // events per group
  // --------------------------------------------------------------------------
  // Group g takes converter g on its first six hit inputs and converter g-1
  // on its last six. Both never finish in the same cycle, since a group is
  // granted at most one converter per cycle. The bin is therefore selected
  // by the finishing converter alone, which keeps the age and range checks
  // out of the select path.
  logic [5:0] valid_next;
  logic [5:0] from_own;
  logic [5:0] own_done;

  always_comb begin
    for (int g = 0; g < 6; g++) begin
      from_own[g]   = event_found[g] & ~next_group[g];
      own_done[g]   = done[g] & ~next_group[g];
      valid_next[g] = from_own[g] | (event_found[(g+5)%6] & next_group[(g+5)%6]);
    end
  end

  // Each group's output lane runs on that group's clock, which is on
  // whenever the group can have an event in flight.
  for (genvar g = 0; g < 6; g++) begin : g_group
    logic       valid_clk;
    logic       group_valid;
    logic       bin_clk;
    logic [8:0] group_bin;

    clock_gate u_valid_gate (
      .clk         (lane_clk[g]),
      .enable      (valid_next[g] | group_valid),
      .test_enable (test_enable),
      .gated_clk   (valid_clk)
    );

    always_ff @(posedge valid_clk or negedge rst_n) begin
      if (!rst_n) begin
        group_valid <= 1'b0;
      end else begin
        group_valid <= valid_next[g];
      end
    end

    clock_gate u_gate (
      .clk         (lane_clk[g]),
      .enable      (valid_next[g]),
      .test_enable (test_enable),
      .gated_clk   (bin_clk)
    );

    always_ff @(posedge bin_clk or negedge rst_n) begin
      if (!rst_n) begin
        group_bin <= 9'd0;
      end else if (own_done[g]) begin
        group_bin <= bin[g];
      end else begin
        group_bin <= bin[(g+5)%6];
      end
    end

    assign event_valid[g] = group_valid;
    assign event_bin[g]   = group_bin;
  end

  // --------------------------------------------------------------------------
  // saturating counters
  // --------------------------------------------------------------------------
  // The counters and the shot history serve every converter and are
  // cleared at idle, so they stay on the acquisition clock.
  logic [2:0][5:0]  count_flags;
  logic [2:0][15:0] count_value;

  assign count_flags[0] = age_dropped;
  assign count_flags[1] = range_dropped;
  assign count_flags[2] = event_valid;

  for (genvar c = 0; c < 3; c++) begin : g_count
    logic [2:0]  total;
    logic [16:0] sum;
    logic        count_clk;
    logic [15:0] count;

    always_comb begin
      total = 3'd0;
      for (int i = 0; i < 6; i++) begin
        total = total + 3'(count_flags[c][i]);
      end
    end

    assign sum = {1'b0, count} + 17'(total);

    clock_gate u_gate (
      .clk         (clk),
      .enable      (counters_clear | (|count_flags[c])),
      .test_enable (test_enable),
      .gated_clk   (count_clk)
    );

    always_ff @(posedge count_clk or negedge rst_n) begin
      if (!rst_n) begin
        count <= 16'd0;
      end else if (counters_clear) begin
        count <= 16'd0;
      end else if (sum[16]) begin
        count <= 16'hFFFF;
      end else begin
        count <= sum[15:0];
      end
    end

    assign count_value[c] = count;
  end

  assign drop_age_count   = count_value[0];
  assign drop_range_count = count_value[1];
  assign event_count      = count_value[2];

endmodule
