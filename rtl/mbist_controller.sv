// ============================================================================
// mbist_controller.sv : March C- sequencer for all twelve macros
// ============================================================================
module mbist_controller (
  input  logic        clk,
  input  logic        gated_clk,
  input  logic        rst_n,
  input  logic        test_enable,
  input  logic        start_request,
  output logic        active,
  output logic        done,
  output logic        bist_enable,
  output logic        bist_a_enable,
  output logic        bist_a_write,
  output logic        bist_a_read,
  output logic [8:0]  bist_a_addr,
  output logic [15:0] bist_a_wdata,
  output logic        bist_b_enable,
  output logic        bist_b_write,
  output logic        bist_b_read,
  output logic [8:0]  bist_b_addr,
  output logic [15:0] bist_b_wdata,
  output logic        compare_clear,
  output logic        compare_a,
  output logic        compare_b,
  output logic [15:0] expected_a,
  output logic [15:0] expected_b,
  output logic        busy
);

  // Setup steps after the start. The functional ports go idle while the done
  // flag falls in the tck domain, and only then are the fail bits cleared, so
  // that a status capture never sees them change.
  localparam logic [8:0] CLEAR_STEP  = 9'd30;
  localparam logic [8:0] ENABLE_STEP = 9'd31;
  localparam logic [8:0] LAST_STEP   = 9'd3;

  localparam logic [1:0] IDLE   = 2'd0;
  localparam logic [1:0] SETUP  = 2'd1;
  localparam logic [1:0] MARCH  = 2'd2;
  localparam logic [1:0] FINISH = 2'd3;

  // --------------------------------------------------------------------------
  // start request from the tck domain
  // --------------------------------------------------------------------------
  // The request is taken on its rising edge. For three cycles after reset the
  // last value only follows the synchronizer, so a request that is already
  // high when the reset ends is not taken.
  logic       start_seen;
  logic       start_last;
  logic [2:0] settle;
  logic [1:0] state;
  logic       start;

  sync_cell u_start_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (start_request),
    .q     (start_seen)
  );

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      start_last <= 1'b0;
      settle     <= 3'b000;
    end else begin
      start_last <= start_seen;
      settle     <= {settle[1:0], 1'b1};
    end
  end

  assign start = settle[2] & start_seen & ~start_last & (state == IDLE);

  // --------------------------------------------------------------------------
  // sequencer clock
  // --------------------------------------------------------------------------
  logic run_clk;

  clock_gate u_run_gate (
    .clk         (gated_clk),
    .enable      (start | (state != IDLE)),
    .test_enable (test_enable),
    .gated_clk   (run_clk)
  );

  // --------------------------------------------------------------------------
  // March C- operation
  // --------------------------------------------------------------------------
  // Elements: up w0, up r0 w1, up r1 w0, down r0 w1, down r1 w0, up r0.
  logic       port_b;
  logic [2:0] element;
  logic       second;
  logic [8:0] count;
  logic       two_operations;
  logic       operation_write;
  logic       operation_data;
  logic       descending;
  logic       last_address;
  logic       last_element;

  assign two_operations  = (element != 3'd0) & (element != 3'd5);
  assign operation_write = (element == 3'd0) | (two_operations & second);
  assign descending      = (element == 3'd3) | (element == 3'd4);
  assign last_address    = (count == 9'd511);
  assign last_element    = (element == 3'd5);

  always_comb begin
    case (element)
      3'd1:    operation_data = second;
      3'd2:    operation_data = ~second;
      3'd3:    operation_data = second;
      3'd4:    operation_data = ~second;
      default: operation_data = 1'b0;
    endcase
  end

  // --------------------------------------------------------------------------
  // sequencer
  // --------------------------------------------------------------------------
  always_ff @(posedge run_clk or negedge rst_n) begin
    if (!rst_n) begin
      state   <= IDLE;
      active  <= 1'b0;
      done    <= 1'b0;
      port_b  <= 1'b0;
      element <= 3'd0;
      second  <= 1'b0;
      count   <= 9'd0;
    end else begin
      case (state)
        IDLE: begin
          state   <= SETUP;
          active  <= 1'b1;
          done    <= 1'b0;
          port_b  <= 1'b0;
          element <= 3'd0;
          second  <= 1'b0;
          count   <= 9'd0;
        end

        SETUP: begin
          if (count == ENABLE_STEP) begin
            state <= MARCH;
            count <= 9'd0;
          end else begin
            count <= count + 9'd1;
          end
        end

        MARCH: begin
          if (two_operations & ~second) begin
            second <= 1'b1;
          end else begin
            second <= 1'b0;
            count  <= count + 9'd1;
            if (last_address & last_element) begin
              element <= 3'd0;
              port_b  <= 1'b1;
              if (port_b) begin
                state <= FINISH;
              end
            end else if (last_address) begin
              element <= element + 3'd1;
            end
          end
        end

        default: begin
          if (count == LAST_STEP) begin
            state  <= IDLE;
            active <= 1'b0;
            done   <= 1'b1;
          end
          count <= count + 9'd1;
        end
      endcase
    end
  end

  // --------------------------------------------------------------------------
  // BIST bus
  // --------------------------------------------------------------------------
  // bist_enable rises one cycle before the first access and falls one cycle
  // after the last, with every port idle on both sides of each change.
  logic       bus_write;
  logic       bus_read;
  logic [8:0] bus_addr;
  logic       bus_data;

  always_ff @(posedge run_clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_enable   <= 1'b0;
      compare_clear <= 1'b0;
      bist_a_enable <= 1'b0;
      bist_b_enable <= 1'b0;
      bus_write     <= 1'b0;
      bus_read      <= 1'b0;
      bus_addr      <= 9'd0;
      bus_data      <= 1'b0;
    end else begin
      compare_clear <= (state == SETUP) & (count == CLEAR_STEP);
      bist_a_enable <= (state == MARCH) & ~port_b;
      bist_b_enable <= (state == MARCH) & port_b;
      bus_write     <= (state == MARCH) & operation_write;
      bus_read      <= (state == MARCH) & ~operation_write;
      bus_addr      <= descending ? ~count : count;
      bus_data      <= operation_data;
      if ((state == SETUP) & (count == ENABLE_STEP)) begin
        bist_enable <= 1'b1;
      end else if ((state == FINISH) & (count == 9'd1)) begin
        bist_enable <= 1'b0;
      end
    end
  end

  assign bist_a_write = bus_write;
  assign bist_a_read  = bus_read;
  assign bist_a_addr  = bus_addr;
  assign bist_a_wdata = {16{bus_data}};
  assign bist_b_write = bus_write;
  assign bist_b_read  = bus_read;
  assign bist_b_addr  = bus_addr;
  assign bist_b_wdata = {16{bus_data}};

  // --------------------------------------------------------------------------
  // compare strobes
  // --------------------------------------------------------------------------
  // A read presented in cycle R-1 is sampled by the macro at edge R. The
  // strobe is high in cycle R, when the read data is on the pins, and the
  // expected word follows in cycle R+1, when the captured data is compared.
  logic expected_next;
  logic expected_data;

  always_ff @(posedge run_clk or negedge rst_n) begin
    if (!rst_n) begin
      compare_a     <= 1'b0;
      compare_b     <= 1'b0;
      expected_next <= 1'b0;
      expected_data <= 1'b0;
    end else begin
      compare_a     <= bist_a_enable & bus_read;
      compare_b     <= bist_b_enable & bus_read;
      expected_next <= bus_data;
      expected_data <= expected_next;
    end
  end

  assign expected_a = {16{expected_data}};
  assign expected_b = {16{expected_data}};

  // --------------------------------------------------------------------------
  // work in progress, for the MBIST clock gate
  // --------------------------------------------------------------------------
  // A change of the synchronized request wakes the gate until the last
  // value has followed it, so a request left high with tck stopped does not
  // hold the gate open. The settle term gives the three edges after reset.
  assign busy = active
              | (start_seen ^ start_last)
              | ~settle[2];

endmodule
