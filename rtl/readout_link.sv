// ============================================================================
// readout_link.sv : packet framing onto the readout link
// ============================================================================
module readout_link (
  input  logic        clk,
  input  logic        gated_clk,
  input  logic        rst_n,
  input  logic        test_enable,
  input  logic        core_reset_in_link,
  input  logic        fifo_empty,
  input  logic [17:0] fifo_data,
  output logic        fifo_read,
  output logic [15:0] readout_data,
  output logic        readout_valid,
  output logic        readout_clk,
  output logic        word_held,
  output logic        busy
);

  // --------------------------------------------------------------------------
  // word pop and packet framing
  // --------------------------------------------------------------------------
  logic       first_word;
  logic       last_word;
  logic       in_packet;
  logic       send;
  logic       header_send;
  logic [1:0] header_hold;
  logic       data_clk;

  assign fifo_read  = ~fifo_empty & ~core_reset_in_link & (header_hold == 2'd0);
  assign first_word = fifo_data[16];
  assign last_word  = fifo_data[17];

  // Words are dropped after a reset until a header starts a packet, and
  // between the end of a packet and the next header.
  assign send = fifo_read & (in_packet | first_word);

  // A popped header waits in the data flops for 3 cycles before it is sent,
  // so that a write pointer that resolves late in its synchronizer can
  // never leave a gap inside the packet.
  assign header_send = (header_hold == 2'd1);

  // next state
  logic       valid_next;
  logic [1:0] header_hold_next;

  always_comb begin
    valid_next       = 1'b0;
    header_hold_next = 2'd0;
    if (!core_reset_in_link) begin
      valid_next = (send & ~first_word) | header_send;
      if (send && first_word) begin
        header_hold_next = 2'd3;
      end else if (header_hold != 2'd0) begin
        header_hold_next = header_hold - 2'd1;
      end
    end
  end

  // A popped word counts as read by the FIFO only once the host has taken
  // it at the rising edge after its launch. Until then a link reset still
  // cuts its packet.
  assign word_held = valid_next | (header_hold_next != 2'd0);

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      in_packet     <= 1'b0;
      header_hold   <= 2'd0;
      readout_valid <= 1'b0;
    end else begin
      if (core_reset_in_link) begin
        in_packet <= 1'b0;
      end else if (send) begin
        in_packet <= ~last_word;
      end
      header_hold   <= header_hold_next;
      readout_valid <= valid_next;
    end
  end

  clock_gate u_data_gate (
    .clk         (gated_clk),
    .enable      (send),
    .test_enable (test_enable),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge data_clk or negedge rst_n) begin
    if (!rst_n) begin
      readout_data <= 16'd0;
    end else begin
      readout_data <= fifo_data[15:0];
    end
  end

  // A header held for its send and a valid word keep the gate open for the
  // edge that ends them.
  assign busy = readout_valid
              | (|header_hold);

  // --------------------------------------------------------------------------
  // forwarded clock
  // --------------------------------------------------------------------------
  // The forwarded clock is taken ahead of the link clock gate, so that it
  // runs while the link is idle.
  assign readout_clk = clk;

endmodule
