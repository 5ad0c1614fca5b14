// ============================================================================
// readout_drain.sv : bank drain and register responses into the FIFO
// ============================================================================
module readout_drain (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             test_enable,
  input  logic             link_reset_in_core,
  input  logic             drain_start,
  input  logic [5:0]       drain_mask,
  input  logic [7:0]       frame_number,
  output logic             drain_busy,
  output logic [5:0]       drain_read,
  output logic [8:0]       drain_addr,
  input  logic [5:0]       drain_valid,
  input  logic [5:0][15:0] drain_data,
  input  logic             response_valid,
  input  logic [15:0]      response_header,
  input  logic [15:0]      response_data,
  output logic             response_taken,
  output logic             fifo_write,
  output logic [17:0]      fifo_wdata,
  input  logic [4:0]       fifo_space,
  output logic [15:0]      lost_frames,
  output logic             busy
);

  typedef enum logic [1:0] {
    WORD_HEADER          = 2'd0,
    WORD_BIN             = 2'd1,
    WORD_RESPONSE_HEADER = 2'd2,
    WORD_RESPONSE_DATA   = 2'd3
  } word_kind_t;

  typedef enum logic [1:0] {
    FRAME_IDLE   = 2'd0,
    FRAME_HEADER = 2'd1,
    FRAME_BINS   = 2'd2
  } frame_state_t;

  // --------------------------------------------------------------------------
  // word pipeline tags
  // --------------------------------------------------------------------------
  // Stage 1 holds the drain request, stage 3 meets the read data two cycles
  // later, and the FIFO write flops follow.
  logic            stage1_valid;
  logic            stage1_keep;
  word_kind_t      stage1_kind;
  logic            stage1_last;
  logic            stage2_valid;
  logic            stage2_keep;
  word_kind_t      stage2_kind;
  logic            stage2_last;
  logic            stage3_valid;
  logic            stage3_keep;
  word_kind_t      stage3_kind;
  logic            stage3_last;

  // --------------------------------------------------------------------------
  // FIFO credit
  // --------------------------------------------------------------------------
  logic [2:0] words_in_flight;
  logic       space_ok;

  assign words_in_flight = 3'(stage1_valid & stage1_keep)
                         + 3'(stage2_valid & stage2_keep)
                         + 3'(stage3_valid & stage3_keep)
                         + 3'(fifo_write);
  assign space_ok        = (fifo_space > 5'(words_in_flight));

  // --------------------------------------------------------------------------
  // packet state
  // --------------------------------------------------------------------------
  frame_state_t frame_state;
  logic [5:0]   frame_mask;
  logic [7:0]   frame_label;
  logic [5:0]   bin_group;
  logic [8:0]   bin_addr;
  logic [5:0]   next_group;
  logic         last_bin;
  logic         frame_lost;
  logic         lost;
  logic         lose_now;
  logic         frame_words_kept;
  logic         fifo_frame_word;
  logic         response_pending;
  logic         response_busy;

  logic         issue;
  logic         issue_keep;
  word_kind_t   issue_kind;
  logic         issue_last;
  logic         issue_bin;
  logic         skip_header;
  logic         cancel_response;

  logic [5:0] groups_after;

  // next enabled group: lowest set bit above the current one
  assign groups_after = frame_mask & ~(bin_group | (bin_group - 6'd1));
  assign next_group   = groups_after & ~(groups_after - 6'd1);
  assign last_bin   = (bin_addr == 9'd511) && (next_group == 6'd0);
  assign frame_lost = lost | link_reset_in_core;

  assign frame_words_kept = (stage1_valid & stage1_keep & ~stage1_kind[1])
                          | (stage2_valid & stage2_keep & ~stage2_kind[1])
                          | (stage3_valid & stage3_keep & ~stage3_kind[1])
                          | fifo_frame_word;

  // A link reset ends the frame packet. The bank is still read and cleared,
  // with every word dropped, and the frame is counted once.
  assign lose_now = link_reset_in_core & ~lost & ((frame_state != FRAME_IDLE) | frame_words_kept);

  // response words first, then the frame, then a new response
  always_comb begin
    issue           = 1'b0;
    issue_keep      = 1'b1;
    issue_kind      = WORD_BIN;
    issue_last      = 1'b0;
    skip_header     = 1'b0;
    cancel_response = link_reset_in_core & (response_pending | response_busy);
    if (response_pending) begin
      if (!link_reset_in_core && space_ok) begin
        issue      = 1'b1;
        issue_kind = WORD_RESPONSE_DATA;
        issue_last = 1'b1;
      end
    end else if (frame_state == FRAME_HEADER) begin
      if (frame_lost) begin
        skip_header = 1'b1;
      end else if (space_ok) begin
        issue      = 1'b1;
        issue_kind = WORD_HEADER;
        issue_last = (frame_mask == 6'd0);
      end
    end else if (frame_state == FRAME_BINS) begin
      if (frame_lost || space_ok) begin
        issue      = 1'b1;
        issue_keep = ~frame_lost;
        issue_kind = WORD_BIN;
        issue_last = last_bin;
      end
    end else if (!drain_start && response_valid && !response_busy && !link_reset_in_core && space_ok) begin
      issue      = 1'b1;
      issue_kind = WORD_RESPONSE_HEADER;
    end
  end

  assign issue_bin = issue & (issue_kind == WORD_BIN);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_state      <= FRAME_IDLE;
      lost             <= 1'b0;
      response_pending <= 1'b0;
      response_busy    <= 1'b0;
    end else begin
      if (drain_start) begin
        frame_state <= FRAME_HEADER;
      end else if (skip_header || (issue && issue_kind == WORD_HEADER)) begin
        frame_state <= (frame_mask == 6'd0) ? FRAME_IDLE : FRAME_BINS;
      end else if (issue_bin && last_bin) begin
        frame_state <= FRAME_IDLE;
      end

      if (drain_start) begin
        lost <= 1'b0;
      end else if (lose_now && frame_state != FRAME_IDLE) begin
        lost <= 1'b1;
      end

      if (cancel_response) begin
        response_pending <= 1'b0;
      end else if (issue && issue_kind == WORD_RESPONSE_HEADER) begin
        response_pending <= 1'b1;
      end else if (issue && issue_kind == WORD_RESPONSE_DATA) begin
        response_pending <= 1'b0;
      end

      if (cancel_response || response_taken) begin
        response_busy <= 1'b0;
      end else if (issue && issue_kind == WORD_RESPONSE_HEADER) begin
        response_busy <= 1'b1;
      end
    end
  end

  // --------------------------------------------------------------------------
  // frame header fields and bin counter
  // --------------------------------------------------------------------------
  logic label_clk;
  logic counter_clk;

  clock_gate u_label_gate (
    .clk         (clk),
    .enable      (drain_start),
    .test_enable (test_enable),
    .gated_clk   (label_clk)
  );

  always_ff @(posedge label_clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_mask  <= 6'd0;
      frame_label <= 8'd0;
    end else begin
      frame_mask  <= drain_mask;
      frame_label <= frame_number;
    end
  end

  clock_gate u_counter_gate (
    .clk         (clk),
    .enable      (drain_start | issue_bin),
    .test_enable (test_enable),
    .gated_clk   (counter_clk)
  );

  // first enabled group: lowest set bit of the mask
  always_ff @(posedge counter_clk or negedge rst_n) begin
    if (!rst_n) begin
      bin_group <= 6'd0;
      bin_addr  <= 9'd0;
    end else if (drain_start) begin
      bin_group <= drain_mask & ~(drain_mask - 6'd1);
      bin_addr  <= 9'd0;
    end else begin
      if (bin_addr == 9'd511) begin
        bin_group <= next_group;
      end
      bin_addr <= bin_addr + 9'd1;
    end
  end

  // --------------------------------------------------------------------------
  // stage 1: drain request
  // --------------------------------------------------------------------------
  logic stage1_clk;
  logic address_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage1_valid <= 1'b0;
      stage1_keep  <= 1'b0;
      drain_read   <= 6'd0;
    end else begin
      stage1_valid <= issue;
      stage1_keep  <= issue & issue_keep & ~link_reset_in_core;
      drain_read   <= bin_group & {6{issue_bin}};
    end
  end

  clock_gate u_stage1_gate (
    .clk         (clk),
    .enable      (issue),
    .test_enable (test_enable),
    .gated_clk   (stage1_clk)
  );

  always_ff @(posedge stage1_clk) begin
    stage1_kind <= issue_kind;
    stage1_last <= issue_last;
  end

  clock_gate u_address_gate (
    .clk         (clk),
    .enable      (issue_bin),
    .test_enable (test_enable),
    .gated_clk   (address_clk)
  );

  always_ff @(posedge address_clk) begin
    drain_addr <= bin_addr;
  end

  // --------------------------------------------------------------------------
  // stages 2 and 3: wait for the read data
  // --------------------------------------------------------------------------
  logic stage2_clk;
  logic stage3_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage2_valid <= 1'b0;
      stage2_keep  <= 1'b0;
      stage3_valid <= 1'b0;
      stage3_keep  <= 1'b0;
    end else begin
      stage2_valid <= stage1_valid;
      stage2_keep  <= stage1_keep & ~link_reset_in_core;
      stage3_valid <= stage2_valid;
      stage3_keep  <= stage2_keep & ~link_reset_in_core;
    end
  end

  clock_gate u_stage2_gate (
    .clk         (clk),
    .enable      (stage1_valid),
    .test_enable (test_enable),
    .gated_clk   (stage2_clk)
  );

  always_ff @(posedge stage2_clk) begin
    stage2_kind  <= stage1_kind;
    stage2_last  <= stage1_last;
  end

  clock_gate u_stage3_gate (
    .clk         (clk),
    .enable      (stage2_valid),
    .test_enable (test_enable),
    .gated_clk   (stage3_clk)
  );

  always_ff @(posedge stage3_clk) begin
    stage3_kind  <= stage2_kind;
    stage3_last  <= stage2_last;
  end

  assign drain_busy = (frame_state != FRAME_IDLE)
                    | (stage1_valid & (stage1_kind == WORD_BIN))
                    | (stage2_valid & (stage2_kind == WORD_BIN))
                    | (stage3_valid & (stage3_kind == WORD_BIN));

  // --------------------------------------------------------------------------
  // FIFO word
  // --------------------------------------------------------------------------
  logic        word_clk;
  logic        word_write;
  logic [15:0] bin_word;
  logic [15:0] word_data;

  assign word_write = stage3_valid & stage3_keep & ~link_reset_in_core;

  // Only the group that was read returns valid data, so an AND-OR select
  // replaces a group tag.
  always_comb begin
    bin_word = 16'd0;
    for (int g = 0; g < 6; g++) begin
      bin_word = bin_word | (drain_data[g] & {16{drain_valid[g]}});
    end
  end

  always_comb begin
    case (stage3_kind)
      WORD_HEADER:          word_data = {lrc_pkg::PACKET_FRAME, frame_label, frame_mask};
      WORD_BIN:             word_data = bin_word;
      WORD_RESPONSE_HEADER: word_data = response_header;
      default:              word_data = response_data;
    endcase
  end

  assign response_taken = word_write & (stage3_kind == WORD_RESPONSE_DATA);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fifo_write      <= 1'b0;
      fifo_frame_word <= 1'b0;
    end else begin
      fifo_write      <= word_write;
      fifo_frame_word <= word_write & ~stage3_kind[1];
    end
  end

  clock_gate u_word_gate (
    .clk         (clk),
    .enable      (word_write),
    .test_enable (test_enable),
    .gated_clk   (word_clk)
  );

  always_ff @(posedge word_clk) begin
    fifo_wdata <= {stage3_last, ~stage3_kind[0], word_data};
  end

  // --------------------------------------------------------------------------
  // last frame word still in the FIFO
  // --------------------------------------------------------------------------
  // A frame whose last word has been written is still cut by a link reset
  // until the host has taken that word. The FIFO's read pointer counts a
  // word only once taken, so the word is taken once no more words are left
  // in the FIFO than were written after it.
  //
  // The read pointer and the link reset cross into the core through separate
  // synchronizers, so a word taken just before the reset can reach the core
  // one cycle after the reset does. The tail is judged in the second cycle
  // in which the core sees the reset, when the pointer that the link side
  // holds into its reset has arrived and the FIFO's space still counts from
  // the write pointer before the reset.
  logic       tail_clk;
  logic       tail_pending;
  logic [4:0] words_after_tail;
  logic       tail_written;
  logic       tail_read;
  logic       tail_lost;
  logic       link_reset_seen;

  assign tail_written = fifo_write & fifo_frame_word & fifo_wdata[17];
  assign tail_read    = ({1'b0, fifo_space} + {1'b0, words_after_tail}) >= 6'd16;
  assign tail_lost    = link_reset_seen & tail_pending & ~tail_read;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      link_reset_seen <= 1'b0;
    end else begin
      link_reset_seen <= link_reset_in_core;
    end
  end

  clock_gate u_tail_gate (
    .clk         (clk),
    .enable      (tail_pending | tail_written),
    .test_enable (test_enable),
    .gated_clk   (tail_clk)
  );

  always_ff @(posedge tail_clk or negedge rst_n) begin
    if (!rst_n) begin
      tail_pending     <= 1'b0;
      words_after_tail <= 5'd0;
    end else if (tail_written) begin
      tail_pending     <= ~link_reset_in_core;
      words_after_tail <= 5'd0;
    end else begin
      tail_pending     <= ~tail_read & ~link_reset_seen;
      if (fifo_write && !link_reset_in_core && words_after_tail != 5'd16) begin
        words_after_tail <= words_after_tail + 5'd1;
      end
    end
  end

  // --------------------------------------------------------------------------
  // lost frames
  // --------------------------------------------------------------------------
  // A reset can cut the tail of one frame and the start of the next at once.
  logic        lost_clk;
  logic [16:0] lost_sum;

  assign lost_sum = {1'b0, lost_frames} + 17'(lose_now) + 17'(tail_lost);

  clock_gate u_lost_gate (
    .clk         (clk),
    .enable      (lose_now | tail_lost),
    .test_enable (test_enable),
    .gated_clk   (lost_clk)
  );

  always_ff @(posedge lost_clk or negedge rst_n) begin
    if (!rst_n) begin
      lost_frames <= 16'd0;
    end else begin
      lost_frames <= lost_sum[15:0] | {16{lost_sum[16]}};
    end
  end

  // --------------------------------------------------------------------------
  // work in progress, for its clock gate
  // --------------------------------------------------------------------------
  // The tail term holds the gate open until the link has read the last word
  // of a frame, so that a link reset before then still counts the frame. The
  // seen reset holds it for the edge after the reset, which also ends the
  // FIFO's late clear.
  assign busy = (frame_state != FRAME_IDLE)
              | stage1_valid
              | stage2_valid
              | stage3_valid
              | fifo_write
              | response_pending
              | response_busy
              | tail_pending
              | link_reset_seen;

endmodule
