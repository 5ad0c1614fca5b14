// ============================================================================
// histogram_engine.sv : saturating increments, drain and clear of one group
// ============================================================================
module histogram_engine (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,
  input  logic        event_valid,
  input  logic [8:0]  event_bin,
  input  logic        group_active,
  input  logic        accumulate_bank,
  input  logic        clear_start,
  input  logic        drain_read,
  input  logic [8:0]  drain_addr,
  output logic        drain_valid,
  output logic [15:0] drain_data,
  output logic [1:0]       sram_a_enable,
  output logic [1:0]       sram_a_write,
  output logic [1:0][8:0]  sram_a_addr,
  output logic [1:0][15:0] sram_a_wdata,
  output logic [1:0]       sram_b_enable,
  output logic [1:0][8:0]  sram_b_addr,
  input  logic [1:0][15:0] sram_b_rdata
);

  // --------------------------------------------------------------------------
  // bank roles
  // --------------------------------------------------------------------------
  logic [1:0] accumulate_select;
  logic [1:0] drain_select;

  assign accumulate_select = {accumulate_bank, ~accumulate_bank};
  assign drain_select      = ~accumulate_select;

  // --------------------------------------------------------------------------
  // increment stage 1: read address at the port B pins
  // --------------------------------------------------------------------------
  logic       stage1_clk;
  logic       stage2_valid;
  logic       stage2_bank;
  logic [8:0] stage2_bin;
  logic [8:0] read_addr;
  logic [1:0] read_increment;
  logic       read_skip;
  logic       stage1_valid;
  logic       stage1_bank;

  clock_gate u_stage1_gate (
    .clk         (clk),
    .enable      (event_valid),
    .test_enable (test_enable),
    .gated_clk   (stage1_clk)
  );

  always_ff @(posedge stage1_clk) begin
    read_addr <= event_bin;
  end

  // A read of the bin that the write two cycles ahead stores at the same
  // edge is skipped, because the macro gives no data for a read and a write
  // of one address on the same edge. That count is forwarded instead.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_increment <= 2'b00;
      read_skip      <= 1'b0;
    end else begin
      read_increment <= accumulate_select & {2{event_valid}};
      read_skip      <= stage2_valid & (stage2_bank == accumulate_bank) & (stage2_bin == event_bin);
    end
  end

  assign stage1_valid = |read_increment;
  assign stage1_bank  = read_increment[1];

  // --------------------------------------------------------------------------
  // increment stage 2: macro read, forwarding compare
  // --------------------------------------------------------------------------
  logic       stage2_clk;

  clock_gate u_stage2_gate (
    .clk         (clk),
    .enable      (stage1_valid),
    .test_enable (test_enable),
    .gated_clk   (stage2_clk)
  );

  always_ff @(posedge stage2_clk) begin
    stage2_bank <= stage1_bank;
    stage2_bin  <= read_addr;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage2_valid <= 1'b0;
    end else begin
      stage2_valid <= stage1_valid;
    end
  end

  // --------------------------------------------------------------------------
  // increment stage 3: add one, write port A at the next edge
  // --------------------------------------------------------------------------
  logic        stage3_clk;
  logic        stage3_valid;
  logic        stage3_bank;
  logic [8:0]  stage3_bin;
  logic        forward_newer;
  logic        forward_older;
  logic        written_valid;
  logic        written_bank;
  logic [8:0]  written_bin;
  logic [15:0] written_count;
  logic [15:0] older_count;
  logic [1:0][15:0] read_data;
  logic [15:0] count_before;
  logic [16:0] count_sum;
  logic [15:0] count_after;

  clock_gate u_stage3_gate (
    .clk         (clk),
    .enable      (stage2_valid),
    .test_enable (test_enable),
    .gated_clk   (stage3_clk)
  );

  // The two writes still ahead of this read are compared here, one cycle
  // before the add, so the add cycle only has a three-way select.
  always_ff @(posedge stage3_clk) begin
    stage3_bank   <= stage2_bank;
    stage3_bin    <= stage2_bin;
    forward_newer <= stage3_valid & (stage3_bank == stage2_bank) & (stage3_bin == stage2_bin);
    forward_older <= written_valid & (written_bank == stage2_bank) & (written_bin == stage2_bin);
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage3_valid <= 1'b0;
    end else begin
      stage3_valid <= stage2_valid;
    end
  end

  // newest value first
  always_comb begin
    if (forward_newer) begin
      count_before = written_count;
    end else if (forward_older) begin
      count_before = older_count;
    end else begin
      count_before = read_data[stage3_bank];
    end
  end

  assign count_sum   = {1'b0, count_before} + 17'd1;
  assign count_after = count_sum[15:0] | {16{count_sum[16]}};

  // --------------------------------------------------------------------------
  // writes in flight for forwarding
  // --------------------------------------------------------------------------
  logic written_clk;
  logic older_clk;

  clock_gate u_written_gate (
    .clk         (clk),
    .enable      (stage3_valid),
    .test_enable (test_enable),
    .gated_clk   (written_clk)
  );

  clock_gate u_older_gate (
    .clk         (clk),
    .enable      (written_valid),
    .test_enable (test_enable),
    .gated_clk   (older_clk)
  );

  always_ff @(posedge written_clk) begin
    written_bank  <= stage3_bank;
    written_bin   <= stage3_bin;
    written_count <= count_after;
  end

  always_ff @(posedge older_clk) begin
    older_count <= written_count;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      written_valid <= 1'b0;
    end else begin
      written_valid <= stage3_valid;
    end
  end

  // --------------------------------------------------------------------------
  // clear of both banks
  // --------------------------------------------------------------------------
  logic       clear_clk;
  logic       clear_active;
  logic [8:0] clear_addr;

  clock_gate u_clear_gate (
    .clk         (clk),
    .enable      (clear_start | clear_active),
    .test_enable (test_enable),
    .gated_clk   (clear_clk)
  );

  always_ff @(posedge clear_clk or negedge rst_n) begin
    if (!rst_n) begin
      clear_active <= 1'b0;
      clear_addr   <= 9'd0;
    end else if (clear_start) begin
      clear_active <= 1'b1;
      clear_addr   <= 9'd0;
    end else begin
      clear_active <= (clear_addr != 9'd511);
      clear_addr   <= clear_addr + 9'd1;
    end
  end

  // --------------------------------------------------------------------------
  // drain read and its clear behind the read
  // --------------------------------------------------------------------------
  logic drain_issued;
  logic drain_issued_bank;
  logic drain_valid_bank;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drain_issued      <= 1'b0;
      drain_issued_bank <= 1'b0;
      drain_valid       <= 1'b0;
      drain_valid_bank  <= 1'b0;
    end else begin
      drain_issued      <= drain_read;
      drain_issued_bank <= drain_select[1];
      drain_valid       <= drain_issued;
      drain_valid_bank  <= drain_issued_bank;
    end
  end

  assign drain_data = read_data[drain_valid_bank];

  // --------------------------------------------------------------------------
  // macro pins
  // --------------------------------------------------------------------------
  logic [1:0]      write_enable;
  logic [1:0]      write_increment;
  logic [1:0][8:0] write_addr;
  logic [1:0]      read_done;

  for (genvar m = 0; m < 2; m++) begin : g_macro
    logic        write_clk;
    logic        read_clk;
    logic        increment_here;
    logic        drain_here;
    logic [8:0]  macro_write_addr;
    logic [15:0] macro_read_data;

    assign increment_here = stage2_valid & (stage2_bank == 1'(m));
    assign drain_here     = drain_read & drain_select[m];

    // port A write address, loaded one cycle ahead of the write edge
    clock_gate u_write_gate (
      .clk         (clk),
      .enable      (increment_here | drain_here),
      .test_enable (test_enable),
      .gated_clk   (write_clk)
    );

    always_ff @(posedge write_clk) begin
      if (increment_here) begin
        macro_write_addr <= stage2_bin;
      end else begin
        macro_write_addr <= drain_addr;
      end
    end

    assign write_addr[m] = macro_write_addr;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        write_enable[m]    <= 1'b0;
        write_increment[m] <= 1'b0;
        read_done[m]       <= 1'b0;
      end else begin
        write_enable[m]    <= increment_here | drain_here;
        write_increment[m] <= increment_here;
        read_done[m]       <= sram_b_enable[m];
      end
    end

    // port B read data straight into a flop at the pins
    clock_gate u_read_gate (
      .clk         (clk),
      .enable      (read_done[m]),
      .test_enable (test_enable),
      .gated_clk   (read_clk)
    );

    always_ff @(posedge read_clk) begin
      macro_read_data <= sram_b_rdata[m];
    end

    assign read_data[m] = macro_read_data;

    // A parked group keeps both macros disabled whatever its flops hold.
    assign sram_a_enable[m] = (write_enable[m] | clear_active) & group_active;
    assign sram_a_write[m]  = sram_a_enable[m];
    assign sram_a_addr[m]   = clear_active ? clear_addr : write_addr[m];
    assign sram_a_wdata[m]  = count_after & {16{write_increment[m] & ~clear_active}};

    // The draining bank is read straight from the drain address flops so
    // that its data comes two cycles after the request.
    assign sram_b_enable[m] = ((read_increment[m] & ~read_skip) | (drain_read & drain_select[m])) & group_active;
    assign sram_b_addr[m]   = drain_select[m] ? drain_addr : read_addr;
  end

endmodule
