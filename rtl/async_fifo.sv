// ============================================================================
// async_fifo.sv : Gray-pointer FIFO from the core to the link clock
// ============================================================================
module async_fifo #(
  parameter int WIDTH      = 18,
  parameter int DEPTH_BITS = 4
) (
  input  logic                  write_clk,
  input  logic                  write_gated_clk,
  input  logic                  write_rst_n,
  input  logic                  write_clear,
  input  logic                  write_test_enable,
  input  logic                  write_enable,
  input  logic [WIDTH-1:0]      write_data,
  output logic [DEPTH_BITS:0]   write_space,
  input  logic                  read_clk,
  input  logic                  read_gated_clk,
  input  logic                  read_rst_n,
  input  logic                  read_clear,
  input  logic                  read_enable,
  input  logic                  read_held,
  output logic [WIDTH-1:0]      read_data,
  output logic                  read_empty,
  output logic                  read_busy
);

  localparam int                DEPTH      = 1 << DEPTH_BITS;
  localparam logic [DEPTH_BITS:0] DEPTH_WORDS = (DEPTH_BITS + 1)'(DEPTH);

  // --------------------------------------------------------------------------
  // write pointer
  // --------------------------------------------------------------------------
  logic                  write_pointer_clk;
  logic                  write_accept;
  logic [DEPTH_BITS:0]   write_binary;
  logic [DEPTH_BITS:0]   write_gray;
  logic [DEPTH_BITS:0]   write_binary_next;
  logic [DEPTH_BITS:0]   read_gray_synced;
  logic [DEPTH_BITS:0]   read_binary_seen;
  logic [DEPTH_BITS:0]   write_used;

  // A clear empties the pointer sent to the read side at once, and the
  // binary pointer one cycle later, so that the space seen in the second
  // cycle of a clear still counts from the last word written before it. No
  // word is taken in that cycle or in the one after the clear.
  logic write_clear_late;

  assign write_accept      = write_enable & ~write_clear & ~write_clear_late & (write_space != '0);
  assign write_binary_next = write_binary + (DEPTH_BITS + 1)'(1);

  always_ff @(posedge write_gated_clk or negedge write_rst_n) begin
    if (!write_rst_n) begin
      write_clear_late <= 1'b0;
    end else begin
      write_clear_late <= write_clear;
    end
  end

  clock_gate u_write_pointer_gate (
    .clk         (write_gated_clk),
    .enable      (write_accept | write_clear | write_clear_late),
    .test_enable (write_test_enable),
    .gated_clk   (write_pointer_clk)
  );

  always_ff @(posedge write_pointer_clk or negedge write_rst_n) begin
    if (!write_rst_n) begin
      write_binary <= '0;
      write_gray   <= '0;
    end else begin
      if (write_clear_late) begin
        write_binary <= '0;
      end else if (write_accept) begin
        write_binary <= write_binary_next;
      end
      if (write_clear) begin
        write_gray <= '0;
      end else if (write_accept) begin
        write_gray <= write_binary_next ^ (write_binary_next >> 1);
      end
    end
  end

  // --------------------------------------------------------------------------
  // storage, written on the write clock
  // --------------------------------------------------------------------------
  logic [DEPTH-1:0][WIDTH-1:0] storage;

  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic             entry_clk;
    logic [WIDTH-1:0] entry;

    clock_gate u_entry_gate (
      .clk         (write_gated_clk),
      .enable      (write_accept & (write_binary[DEPTH_BITS-1:0] == DEPTH_BITS'(i))),
      .test_enable (write_test_enable),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry <= write_data;
    end

    assign storage[i] = entry;
  end

  // --------------------------------------------------------------------------
  // read pointer into the write clock
  // --------------------------------------------------------------------------
  logic [DEPTH_BITS:0] read_gray;

  for (genvar i = 0; i <= DEPTH_BITS; i++) begin : g_read_sync
    sync_cell u_sync (
      .clk   (write_clk),
      .rst_n (write_rst_n),
      .d     (read_gray[i]),
      .q     (read_gray_synced[i])
    );
  end

  always_comb begin
    for (int i = 0; i <= DEPTH_BITS; i++) begin
      read_binary_seen[i] = ^(read_gray_synced >> i);
    end
  end

  // A pointer seen more than a FIFO ahead can only come from a reset of the
  // read side, so it leaves no space until the clear arrives.
  assign write_used  = write_binary - read_binary_seen;
  assign write_space = (write_used > DEPTH_WORDS) ? '0 : DEPTH_WORDS - write_used;

  // --------------------------------------------------------------------------
  // read pointer
  // --------------------------------------------------------------------------
  logic                read_pointer_clk;
  logic                read_accept;
  logic [DEPTH_BITS:0] read_binary;
  logic [DEPTH_BITS:0] read_binary_next;
  logic [DEPTH_BITS:0] write_gray_synced;
  logic [DEPTH_BITS:0] write_binary_seen;
  logic [DEPTH_BITS:0] read_available;

  assign read_accept      = read_enable & ~read_clear & ~read_empty;
  assign read_binary_next = read_binary + (DEPTH_BITS + 1)'(1);

  clock_gate u_read_pointer_gate (
    .clk         (read_gated_clk),
    .enable      (read_accept | read_clear),
    .test_enable (write_test_enable),
    .gated_clk   (read_pointer_clk)
  );

  always_ff @(posedge read_pointer_clk or negedge read_rst_n) begin
    if (!read_rst_n) begin
      read_binary <= '0;
    end else if (read_clear) begin
      read_binary <= '0;
    end else begin
      read_binary <= read_binary_next;
    end
  end

  // The pointer sent to the write side leaves out a word that the reader
  // still holds, so the write side sees it as read only once delivered. It
  // keeps its value for the first two link edges of a read-side reset, so a
  // read just before a link reset reaches the write side ahead of the
  // pointer's return to zero, and the core can tell whether the last word of
  // a frame left before the reset.
  logic                read_running;
  logic                reset_edge_one;
  logic                reset_edge_two;
  logic                read_gray_hold;
  logic [DEPTH_BITS:0] read_binary_after;
  logic [DEPTH_BITS:0] read_released;

  always_ff @(posedge read_gated_clk or negedge read_rst_n) begin
    if (!read_rst_n) begin
      read_running <= 1'b0;
    end else begin
      read_running <= 1'b1;
    end
  end

  always_ff @(posedge read_gated_clk) begin
    reset_edge_one <= ~read_running;
    reset_edge_two <= reset_edge_one;
  end

  assign read_gray_hold = ~read_running & ~reset_edge_two;

  always_comb begin
    if (read_clear) begin
      read_binary_after = '0;
    end else if (read_accept) begin
      read_binary_after = read_binary_next;
    end else begin
      read_binary_after = read_binary;
    end
  end

  assign read_released = read_binary_after - (DEPTH_BITS + 1)'(read_held);

  logic read_gray_clk;

  clock_gate u_read_gray_gate (
    .clk         (read_gated_clk),
    .enable      (~read_gray_hold),
    .test_enable (write_test_enable),
    .gated_clk   (read_gray_clk)
  );

  always_ff @(posedge read_gray_clk) begin
    read_gray <= read_released ^ (read_released >> 1);
  end

  // --------------------------------------------------------------------------
  // write pointer into the read clock
  // --------------------------------------------------------------------------
  for (genvar i = 0; i <= DEPTH_BITS; i++) begin : g_write_sync
    sync_cell u_sync (
      .clk   (read_clk),
      .rst_n (read_rst_n),
      .d     (write_gray[i]),
      .q     (write_gray_synced[i])
    );
  end

  always_ff @(posedge read_gated_clk or negedge read_rst_n) begin
    if (!read_rst_n) begin
      write_binary_seen <= '0;
    end else begin
      for (int i = 0; i <= DEPTH_BITS; i++) begin
        write_binary_seen[i] <= ^(write_gray_synced >> i);
      end
    end
  end

  // A pointer more than a FIFO ahead comes from a reset of the write side
  // and reads as empty, so no stale entry is ever read.
  assign read_available = write_binary_seen - read_binary;
  assign read_empty     = (read_available == '0) | (read_available > DEPTH_WORDS);
  assign read_data      = storage[read_binary[DEPTH_BITS-1:0]];

  // --------------------------------------------------------------------------
  // work in progress, for the link clock gate
  // --------------------------------------------------------------------------
  // A synchronized write pointer that differs from the read pointer wakes
  // the read side one edge before the word can be seen. The reset terms let
  // the pointer sent to the write side run through its two held edges.
  assign read_busy = (|(write_gray_synced ^ read_gray))
                   | ~read_running
                   | reset_edge_one
                   | reset_edge_two
                   | read_clear;

endmodule
