// ============================================================================
// command_link.sv : 4-bit command parser and crossing into the core
// ============================================================================
module command_link (
  input  logic        link_clk,
  input  logic        link_gated_clk,
  input  logic        link_rst_n,
  input  logic        link_test_enable,
  input  logic        core_reset_in_link,
  input  logic [3:0]  cmd_data,
  input  logic        core_clk,
  input  logic        core_gated_clk,
  input  logic        core_rst_n,
  input  logic        core_test_enable,
  input  logic        link_reset_in_core,
  output logic        command_valid,
  output logic        command_write,
  output logic [7:0]  command_addr,
  output logic [15:0] command_data,
  output logic        link_busy,
  output logic        core_busy
);

  import lrc_pkg::*;

  // Three slots cross by toggle handshakes and are used in turn. A slot
  // returns after at most seven link cycles, with both synchronizers
  // resolving late, so reads sent back to back every three cycles never
  // find the next slot busy.
  localparam int SLOTS        = 3;
  localparam int POINTER_BITS = 2;

  // slot word: phase, write, address, data
  localparam int PHASE_BIT = 25;
  localparam int WRITE_BIT = 24;

  logic [SLOTS-1:0] request;
  logic [SLOTS-1:0] acknowledge;

  // ==========================================================================
  // link side
  // ==========================================================================

  // --------------------------------------------------------------------------
  // input register
  // --------------------------------------------------------------------------
  logic [3:0] nibble;
  logic       opcode_seen;

  // The opcode flag wakes the link clock gate in the cycle in which the
  // parser takes the opcode from the nibble register.
  always_ff @(posedge link_clk or negedge link_rst_n) begin
    if (!link_rst_n) begin
      nibble      <= 4'h0;
      opcode_seen <= 1'b0;
    end else begin
      nibble      <= cmd_data;
      opcode_seen <= (cmd_data == OPCODE_WRITE) | (cmd_data == OPCODE_READ);
    end
  end

  // --------------------------------------------------------------------------
  // parser
  // --------------------------------------------------------------------------
  // The parser keeps its framing through a core reset, so the rest of a
  // command is never taken for an opcode. Only the completed command is
  // discarded.
  logic [2:0]  remaining;
  logic        opcode_write;
  logic [19:0] collected;
  logic        parser_idle;
  logic        start_write;
  logic        start_read;
  logic        complete;
  logic        parser_clk;

  assign parser_idle = (remaining == 3'd0);
  assign start_write = parser_idle & (nibble == OPCODE_WRITE);
  assign start_read  = parser_idle & (nibble == OPCODE_READ);
  assign complete    = (remaining == 3'd1);

  clock_gate u_parser_gate (
    .clk         (link_gated_clk),
    .enable      (~parser_idle | start_write | start_read),
    .test_enable (link_test_enable),
    .gated_clk   (parser_clk)
  );

  always_ff @(posedge parser_clk or negedge link_rst_n) begin
    if (!link_rst_n) begin
      remaining    <= 3'd0;
      opcode_write <= 1'b0;
      collected    <= 20'h00000;
    end else if (parser_idle) begin
      remaining    <= start_write ? 3'd6 : 3'd2;
      opcode_write <= start_write;
    end else begin
      remaining    <= remaining - 3'd1;
      collected    <= {collected[15:0], nibble};
    end
  end

  // --------------------------------------------------------------------------
  // completed command
  // --------------------------------------------------------------------------
  logic [7:0]  complete_addr;
  logic [15:0] complete_data;

  assign complete_addr = opcode_write ? collected[19:12] : {collected[3:0], nibble};
  assign complete_data = {collected[11:0], nibble};

  // --------------------------------------------------------------------------
  // slots
  // --------------------------------------------------------------------------
  // A slot is free when its acknowledge has caught up with its request. A
  // command that completes while the core is in reset is discarded, and the
  // core reset also withdraws every request.
  logic [SLOTS-1:0]        acknowledge_seen;
  logic [POINTER_BITS-1:0] write_slot;
  logic [POINTER_BITS-1:0] write_next;
  logic                    slot_free;
  logic                    load;
  logic                    request_clk;
  logic [SLOTS-1:0][25:0]  slot;

  assign slot_free  = (request[write_slot] == acknowledge_seen[write_slot]);
  assign write_next = (write_slot == POINTER_BITS'(SLOTS - 1)) ? '0 : write_slot + 1'b1;
  assign load       = complete & slot_free & ~core_reset_in_link;

  clock_gate u_request_gate (
    .clk         (link_gated_clk),
    .enable      (load | core_reset_in_link),
    .test_enable (link_test_enable),
    .gated_clk   (request_clk)
  );

  always_ff @(posedge request_clk or negedge link_rst_n) begin
    if (!link_rst_n) begin
      request    <= '0;
      write_slot <= '0;
    end else if (core_reset_in_link) begin
      request    <= '0;
      write_slot <= '0;
    end else begin
      request[write_slot] <= ~request[write_slot];
      write_slot          <= write_next;
    end
  end

  // The slot word has no link reset, so a link reset never changes a word
  // that the core may be sampling. Its phase bit is the request value that
  // announced it, and the core takes a word only when the two agree. A
  // request withdrawn by a link reset therefore delivers nothing.
  //
  // The phase bit alone is cleared while the link side, out of its own
  // reset, sees the core in reset, since a gate-level select of an unwritten
  // slot's unknown phase bit can leave the command outputs unknown. The
  // clear is synchronous to the link clock. No slot is pending at the core
  // then, since every request is withdrawn and the core side has cleared
  // its acknowledges. It is held off during a link reset, when the core may
  // still take a slot for two cycles.
  logic phase_clear;

  assign phase_clear = core_reset_in_link & link_rst_n;

  for (genvar k = 0; k < SLOTS; k++) begin : g_slot
    logic        slot_clk;
    logic [25:0] slot_value;

    clock_gate u_slot_gate (
      .clk         (link_gated_clk),
      .enable      ((load & (write_slot == POINTER_BITS'(k))) | phase_clear),
      .test_enable (link_test_enable),
      .gated_clk   (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      if (phase_clear) begin
        slot_value[PHASE_BIT] <= 1'b0;
      end else begin
        slot_value[PHASE_BIT] <= ~request[k];
      end
    end

    always_ff @(posedge slot_clk) begin
      slot_value[WRITE_BIT:0] <= {opcode_write, complete_addr, complete_data};
    end

    assign slot[k] = slot_value;

    sync_cell u_acknowledge_sync (
      .clk   (link_clk),
      .rst_n (link_rst_n),
      .d     (acknowledge[k]),
      .q     (acknowledge_seen[k])
    );
  end

  // --------------------------------------------------------------------------
  // work in progress, for the link clock gate
  // --------------------------------------------------------------------------
  assign link_busy = opcode_seen
                   | (|remaining)
                   | core_reset_in_link;

  // ==========================================================================
  // core side
  // ==========================================================================
  logic [SLOTS-1:0]        request_seen;
  logic [POINTER_BITS-1:0] read_slot;
  logic [POINTER_BITS-1:0] read_next;
  logic                    pending;
  logic                    genuine;
  logic                    deliver;
  logic [25:0]             slot_word;

  for (genvar k = 0; k < SLOTS; k++) begin : g_request_sync
    sync_cell u_request_sync (
      .clk   (core_clk),
      .rst_n (core_rst_n),
      .d     (request[k]),
      .q     (request_seen[k])
    );
  end

  assign slot_word = slot[read_slot];
  assign read_next = (read_slot == POINTER_BITS'(SLOTS - 1)) ? '0 : read_slot + 1'b1;
  assign pending   = (request_seen[read_slot] != acknowledge[read_slot]) & ~link_reset_in_core;
  assign genuine   = (slot_word[PHASE_BIT] == request_seen[read_slot]);
  assign deliver   = pending & genuine;

  // --------------------------------------------------------------------------
  // acknowledge
  // --------------------------------------------------------------------------
  logic acknowledge_clk;

  clock_gate u_acknowledge_gate (
    .clk         (core_gated_clk),
    .enable      (pending | link_reset_in_core),
    .test_enable (core_test_enable),
    .gated_clk   (acknowledge_clk)
  );

  always_ff @(posedge acknowledge_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      acknowledge <= '0;
      read_slot   <= '0;
    end else if (link_reset_in_core) begin
      acknowledge <= '0;
      read_slot   <= '0;
    end else begin
      acknowledge[read_slot] <= request_seen[read_slot];
      read_slot              <= read_next;
    end
  end

  // --------------------------------------------------------------------------
  // command output
  // --------------------------------------------------------------------------
  logic command_clk;

  clock_gate u_command_gate (
    .clk         (core_gated_clk),
    .enable      (deliver),
    .test_enable (core_test_enable),
    .gated_clk   (command_clk)
  );

  always_ff @(posedge core_gated_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      command_valid <= 1'b0;
    end else begin
      command_valid <= deliver;
    end
  end

  always_ff @(posedge command_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      command_write <= 1'b0;
      command_addr  <= 8'h00;
      command_data  <= 16'h0000;
    end else begin
      command_write <= slot_word[WRITE_BIT];
      command_addr  <= slot_word[23:16];
      command_data  <= slot_word[15:0];
    end
  end

  // --------------------------------------------------------------------------
  // work in progress, for its clock gate
  // --------------------------------------------------------------------------
  // A request toggle that the acknowledge has not caught up with wakes the
  // gate in the cycle in which it is first pending.
  assign core_busy = (|(request_seen ^ acknowledge))
                   | command_valid
                   | link_reset_in_core;

endmodule
