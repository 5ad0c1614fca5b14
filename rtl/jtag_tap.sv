// ============================================================================
// jtag_tap.sv : IEEE 1149.1 TAP with MBIST control and status
// ============================================================================
module jtag_tap (
  input  logic        tck,
  input  logic        trst_n,
  input  logic        tms,
  input  logic        tdi,
  output logic        tdo,
  output logic        mbist_start_request,
  input  logic        mbist_active,
  input  logic        mbist_done,
  input  logic [23:0] mbist_fail
);

  // instructions, BYPASS being 4'b1111 and every other code
  localparam logic [3:0] IDCODE       = 4'b0001;
  localparam logic [3:0] MBIST_CTRL   = 4'b1000;
  localparam logic [3:0] MBIST_STATUS = 4'b1001;

  localparam logic [31:0] IDCODE_VALUE = 32'h0E1D_0001;

  // controller states, in the standard's encoding
  localparam logic [3:0] TEST_LOGIC_RESET = 4'hF;
  localparam logic [3:0] RUN_TEST_IDLE    = 4'hC;
  localparam logic [3:0] SELECT_DR        = 4'h7;
  localparam logic [3:0] CAPTURE_DR       = 4'h6;
  localparam logic [3:0] SHIFT_DR         = 4'h2;
  localparam logic [3:0] EXIT1_DR         = 4'h1;
  localparam logic [3:0] PAUSE_DR         = 4'h3;
  localparam logic [3:0] EXIT2_DR         = 4'h0;
  localparam logic [3:0] UPDATE_DR        = 4'h5;
  localparam logic [3:0] SELECT_IR        = 4'h4;
  localparam logic [3:0] CAPTURE_IR       = 4'hE;
  localparam logic [3:0] SHIFT_IR         = 4'hA;
  localparam logic [3:0] EXIT1_IR         = 4'h9;
  localparam logic [3:0] PAUSE_IR         = 4'hB;
  localparam logic [3:0] EXIT2_IR         = 4'h8;
  localparam logic [3:0] UPDATE_IR        = 4'hD;

  // --------------------------------------------------------------------------
  // controller
  // --------------------------------------------------------------------------
  logic [3:0] state;
  logic [3:0] state_next;

  always_comb begin
    case (state)
      TEST_LOGIC_RESET: state_next = tms ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
      RUN_TEST_IDLE:    state_next = tms ? SELECT_DR        : RUN_TEST_IDLE;
      SELECT_DR:        state_next = tms ? SELECT_IR        : CAPTURE_DR;
      CAPTURE_DR:       state_next = tms ? EXIT1_DR         : SHIFT_DR;
      SHIFT_DR:         state_next = tms ? EXIT1_DR         : SHIFT_DR;
      EXIT1_DR:         state_next = tms ? UPDATE_DR        : PAUSE_DR;
      PAUSE_DR:         state_next = tms ? EXIT2_DR         : PAUSE_DR;
      EXIT2_DR:         state_next = tms ? UPDATE_DR        : SHIFT_DR;
      UPDATE_DR:        state_next = tms ? SELECT_DR        : RUN_TEST_IDLE;
      SELECT_IR:        state_next = tms ? TEST_LOGIC_RESET : CAPTURE_IR;
      CAPTURE_IR:       state_next = tms ? EXIT1_IR         : SHIFT_IR;
      SHIFT_IR:         state_next = tms ? EXIT1_IR         : SHIFT_IR;
      EXIT1_IR:         state_next = tms ? UPDATE_IR        : PAUSE_IR;
      PAUSE_IR:         state_next = tms ? EXIT2_IR         : PAUSE_IR;
      EXIT2_IR:         state_next = tms ? UPDATE_IR        : SHIFT_IR;
      default:          state_next = tms ? SELECT_DR        : RUN_TEST_IDLE;
    endcase
  end

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      state <= TEST_LOGIC_RESET;
    end else begin
      state <= state_next;
    end
  end

  // --------------------------------------------------------------------------
  // clock gates
  // --------------------------------------------------------------------------
  // The tck domain is not scanned, so the test enables are tied low.
  logic instruction_shift_clk;
  logic instruction_clk;
  logic data_shift_clk;

  clock_gate u_instruction_shift_gate (
    .clk         (tck),
    .enable      ((state == CAPTURE_IR) | (state == SHIFT_IR)),
    .test_enable (1'b0),
    .gated_clk   (instruction_shift_clk)
  );

  clock_gate u_instruction_gate (
    .clk         (tck),
    .enable      ((state == UPDATE_IR) | (state == TEST_LOGIC_RESET)),
    .test_enable (1'b0),
    .gated_clk   (instruction_clk)
  );

  clock_gate u_data_shift_gate (
    .clk         (tck),
    .enable      ((state == CAPTURE_DR) | (state == SHIFT_DR)),
    .test_enable (1'b0),
    .gated_clk   (data_shift_clk)
  );

  // --------------------------------------------------------------------------
  // instruction register
  // --------------------------------------------------------------------------
  logic [3:0] instruction_shift;
  logic [3:0] instruction;

  always_ff @(posedge instruction_shift_clk or negedge trst_n) begin
    if (!trst_n) begin
      instruction_shift <= 4'b0001;
    end else if (state == CAPTURE_IR) begin
      instruction_shift <= 4'b0001;
    end else begin
      instruction_shift <= {tdi, instruction_shift[3:1]};
    end
  end

  // The instruction is updated at the rising edge that leaves Update-IR.
  always_ff @(posedge instruction_clk or negedge trst_n) begin
    if (!trst_n) begin
      instruction <= IDCODE;
    end else if (state == TEST_LOGIC_RESET) begin
      instruction <= IDCODE;
    end else begin
      instruction <= instruction_shift;
    end
  end

  // --------------------------------------------------------------------------
  // MBIST status from the core
  // --------------------------------------------------------------------------
  // The fail bits are static while done is high, so they are captured
  // without synchronizers and only when the synchronized done is high.
  logic        done_seen;
  logic        active_seen;
  logic [23:0] fail_captured;

  sync_cell u_done_sync (
    .clk   (tck),
    .rst_n (trst_n),
    .d     (mbist_done),
    .q     (done_seen)
  );

  sync_cell u_active_sync (
    .clk   (tck),
    .rst_n (trst_n),
    .d     (mbist_active),
    .q     (active_seen)
  );

  assign fail_captured = done_seen ? mbist_fail : 24'h000000;

  // --------------------------------------------------------------------------
  // data registers
  // --------------------------------------------------------------------------
  // One shift register serves every data register. Its input enters at bit
  // 31 for IDCODE, bit 25 for MBIST_STATUS and bit 0 for the one-bit
  // registers, and TDO always takes bit 0.
  logic        select_idcode;
  logic        select_status;
  logic        select_single;
  logic [31:0] data_shift;
  logic [31:0] data_capture;
  logic [31:0] data_shifted;

  assign select_idcode = (instruction == IDCODE);
  assign select_status = (instruction == MBIST_STATUS);
  assign select_single = ~select_idcode & ~select_status;

  always_comb begin
    if (select_idcode) begin
      data_capture = IDCODE_VALUE;
    end else if (select_status) begin
      data_capture = {6'b000000, fail_captured, active_seen, done_seen};
    end else begin
      data_capture = 32'h0000_0000;
    end
  end

  always_comb begin
    data_shifted     = {tdi, data_shift[31:1]};
    data_shifted[25] = select_status ? tdi : data_shift[26];
    data_shifted[0]  = select_single ? tdi : data_shift[1];
  end

  always_ff @(posedge data_shift_clk or negedge trst_n) begin
    if (!trst_n) begin
      data_shift <= 32'h0000_0000;
    end else if (state == CAPTURE_DR) begin
      data_shift <= data_capture;
    end else begin
      data_shift <= data_shifted;
    end
  end

  // --------------------------------------------------------------------------
  // MBIST start request
  // --------------------------------------------------------------------------
  // A 1 in Update-DR of MBIST_CTRL raises the request for two tck cycles,
  // which the core takes on its rising edge. Since the request returns to 0,
  // a TAP reset alone never looks like a new request.
  logic       start_update;
  logic [1:0] start_request;

  assign start_update = (state == UPDATE_DR) & (instruction == MBIST_CTRL) & data_shift[0];

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      start_request <= 2'b00;
    end else if (start_update) begin
      start_request <= 2'b11;
    end else begin
      start_request <= {1'b0, start_request[1]};
    end
  end

  assign mbist_start_request = start_request[0];

  // --------------------------------------------------------------------------
  // TDO
  // --------------------------------------------------------------------------
  logic tdo_next;

  always_comb begin
    if (state == SHIFT_IR) begin
      tdo_next = instruction_shift[0];
    end else if (state == SHIFT_DR) begin
      tdo_next = data_shift[0];
    end else begin
      tdo_next = 1'b0;
    end
  end

  always_ff @(negedge tck or negedge trst_n) begin
    if (!trst_n) begin
      tdo <= 1'b0;
    end else begin
      tdo <= tdo_next;
    end
  end

endmodule
