// ============================================================================
// frame_controller.sv : shots, laser strobe, frames and bank swap
// ============================================================================
module frame_controller (
  input  logic        clk,
  input  logic        gated_clk,
  input  logic        count_clk,
  input  logic        rst_n,
  input  logic        test_enable,
  input  logic        test_mode,
  input  logic        link_rst_n,
  input  logic        link_reset_in_core,
  input  logic        run,
  input  logic [15:0] shot_period,
  input  logic [15:0] frame_shots,
  input  logic        strobe_enable,
  input  logic [3:0]  strobe_width,
  input  logic [5:0]  group_enable_request,
  input  logic [5:0][4:0] window,
  input  logic [5:0][2:0] threshold,
  input  logic        mbist_active,
  input  logic        mbist_done,
  input  logic        drain_busy,
  output logic [15:0] cycle_count,
  output logic        shot_start,
  output logic [5:0][4:0] frame_window,
  output logic [5:0][2:0] frame_threshold,
  output logic        laser_strobe,
  output logic [5:0]  group_enable,
  output logic [5:0]  group_active,
  output logic [5:0]  accumulate_bank,
  output logic        clear_start,
  output logic        drain_start,
  output logic [5:0]  drain_mask,
  output logic [7:0]  frame_number,
  output logic        running,
  output logic        clearing,
  output logic        busy
);

  localparam logic [15:0] MIN_PERIOD = 16'd16;
  localparam logic [15:0] GUARD_LAST = 16'd143;

  // --------------------------------------------------------------------------
  // cycle count
  // --------------------------------------------------------------------------
  // The count runs on the acquisition clock. Its value is used only as a
  // difference between cycles of one frame, by the group stamps and the
  // binner, and that clock passes every edge while a frame runs.
  always_ff @(posedge count_clk or negedge rst_n) begin
    if (!rst_n) begin
      cycle_count <= 16'd0;
    end else begin
      cycle_count <= cycle_count + 16'd1;
    end
  end

  // --------------------------------------------------------------------------
  // end of an MBIST run
  // --------------------------------------------------------------------------
  logic mbist_active_last;
  logic mbist_seen;
  logic mbist_start;
  logic mbist_end;
  logic clear_request;
  logic clear_issue;
  logic clear_running;
  logic [9:0] clear_count;
  logic hold;

  assign mbist_start = mbist_active & ~mbist_active_last;
  assign mbist_end   = mbist_seen & (mbist_done | ~mbist_active);

  // The MBIST and clear flags change only around an MBIST run and a clear,
  // so they share a gate that is open while any of them is set.
  logic flag_clk;

  clock_gate u_flag_gate (
    .clk         (gated_clk),
    .enable      (mbist_active | mbist_active_last | mbist_seen | clear_request | clear_start),
    .test_enable (test_enable),
    .gated_clk   (flag_clk)
  );

  always_ff @(posedge flag_clk or negedge rst_n) begin
    if (!rst_n) begin
      mbist_active_last <= 1'b0;
      mbist_seen        <= 1'b0;
    end else begin
      mbist_active_last <= mbist_active;
      mbist_seen        <= mbist_start | (mbist_seen & ~mbist_end);
    end
  end

  // --------------------------------------------------------------------------
  // bank clear after reset and after MBIST
  // --------------------------------------------------------------------------
  // Every engine clears its banks in the 512 cycles after clear_start, so
  // the clear is counted here rather than gathered from the six engines'
  // busy flags across the core, which missed setup into the frame start.
  assign clear_running = (clear_count != 10'd0);
  assign clear_issue   = clear_request & ~mbist_active & ~clear_start & ~clear_running;
  assign clearing      = clear_request | clear_start | clear_running;
  assign hold          = clearing | mbist_active | mbist_seen;

  // The request is set by reset, so every bank is cleared before the first
  // shot after the core reset is released.
  always_ff @(posedge flag_clk or negedge rst_n) begin
    if (!rst_n) begin
      clear_request <= 1'b1;
      clear_start   <= 1'b0;
    end else begin
      clear_request <= (clear_request & ~clear_issue) | mbist_end;
      clear_start   <= clear_issue;
    end
  end

  logic clear_clk;

  clock_gate u_clear_gate (
    .clk         (gated_clk),
    .enable      (clear_start | clear_running),
    .test_enable (test_enable),
    .gated_clk   (clear_clk)
  );

  always_ff @(posedge clear_clk or negedge rst_n) begin
    if (!rst_n) begin
      clear_count <= 10'd0;
    end else if (clear_start) begin
      clear_count <= 10'd512;
    end else begin
      clear_count <= clear_count - 10'd1;
    end
  end

  // --------------------------------------------------------------------------
  // frame settings, taken at each frame start
  // --------------------------------------------------------------------------
  logic        frame_running;
  logic        frame_done;
  logic        frame_start;
  logic        shot_due;
  logic        shot_begin;
  logic [15:0] shot_timer;
  logic [15:0] shots_started;
  logic        settings_clk;
  logic [15:0] period_clamped;
  logic [3:0]  width_clamped;
  logic [15:0] period_last;
  logic [15:0] guard_last;
  logic [15:0] shots_in_frame;
  logic [3:0]  width_last;

  assign period_clamped = (shot_period < MIN_PERIOD) ? MIN_PERIOD : shot_period;

  // The width is clipped to the period less 2, so that the strobe is also
  // low for at least two cycles of its two-cycle output path.
  always_comb begin
    if (strobe_width < 4'd2) begin
      width_clamped = 4'd2;
    end else begin
      width_clamped = strobe_width;
    end
    if ({12'd0, width_clamped} > period_clamped - 16'd2) begin
      width_clamped = 4'(period_clamped - 16'd2);
    end
  end

  clock_gate u_settings_gate (
    .clk         (gated_clk),
    .enable      (frame_start),
    .test_enable (test_enable),
    .gated_clk   (settings_clk)
  );

  always_ff @(posedge settings_clk or negedge rst_n) begin
    if (!rst_n) begin
      period_last         <= MIN_PERIOD - 16'd1;
      guard_last          <= GUARD_LAST;
      shots_in_frame      <= 16'd1;
      width_last          <= 4'd1;
      frame_window        <= {6{5'd1}};
      frame_threshold     <= {6{3'd2}};
    end else begin
      period_last         <= period_clamped - 16'd1;
      guard_last          <= (period_clamped > GUARD_LAST + 16'd1) ? period_clamped - 16'd1 : GUARD_LAST;
      shots_in_frame      <= (frame_shots == 16'd0) ? 16'd1 : frame_shots;
      width_last          <= width_clamped - 4'd1;
      frame_window        <= window;
      frame_threshold     <= threshold;
    end
  end

  // --------------------------------------------------------------------------
  // shots and frame boundary
  // --------------------------------------------------------------------------
  logic last_shot_started;
  logic timer_clk;

  // A frame ends once its last shot has run a full period and the guard has
  // passed, so that no event of the frame is still in flight, and only when
  // the previous drain and any clear are over.
  assign last_shot_started = (shots_started == shots_in_frame);
  assign shot_due    = frame_running & ~last_shot_started & (shot_timer >= period_last) & ~hold;
  assign frame_done  = frame_running & last_shot_started & (shot_timer >= guard_last) & ~drain_busy & ~drain_start & ~hold;
  assign frame_start = run & ~hold & (frame_done | ~frame_running);
  assign shot_begin  = shot_due | frame_start;

  clock_gate u_timer_gate (
    .clk         (gated_clk),
    .enable      (frame_running | frame_start),
    .test_enable (test_enable),
    .gated_clk   (timer_clk)
  );

  always_ff @(posedge timer_clk or negedge rst_n) begin
    if (!rst_n) begin
      shot_timer[7:0] <= 8'd0;
    end else if (shot_begin) begin
      shot_timer[7:0] <= 8'd0;
    end else if (shot_timer != 16'hFFFF) begin
      shot_timer[7:0] <= shot_timer[7:0] + 8'd1;
    end
  end

  // The upper byte moves once in 256 cycles, on a gate of its own.
  logic timer_upper_clk;

  clock_gate u_timer_upper_gate (
    .clk         (gated_clk),
    .enable      ((frame_running | frame_start) & (shot_begin | ((&shot_timer[7:0]) & ~(&shot_timer[15:8])))),
    .test_enable (test_enable),
    .gated_clk   (timer_upper_clk)
  );

  always_ff @(posedge timer_upper_clk or negedge rst_n) begin
    if (!rst_n) begin
      shot_timer[15:8] <= 8'd0;
    end else if (shot_begin) begin
      shot_timer[15:8] <= 8'd0;
    end else begin
      shot_timer[15:8] <= shot_timer[15:8] + 8'd1;
    end
  end

  // The shot count changes once a shot, so it has a gate of its own rather
  // than the timer's clock of every cycle in a frame.
  logic shot_count_clk;

  clock_gate u_shot_count_gate (
    .clk         (gated_clk),
    .enable      (shot_begin),
    .test_enable (test_enable),
    .gated_clk   (shot_count_clk)
  );

  always_ff @(posedge shot_count_clk or negedge rst_n) begin
    if (!rst_n) begin
      shots_started <= 16'd0;
    end else if (frame_start) begin
      shots_started <= 16'd1;
    end else begin
      shots_started <= shots_started + 16'd1;
    end
  end

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_running <= 1'b0;
    end else if (frame_start) begin
      frame_running <= 1'b1;
    end else if (frame_done) begin
      frame_running <= 1'b0;
    end
  end

  assign running = frame_running;

  // --------------------------------------------------------------------------
  // laser strobe and shot start
  // --------------------------------------------------------------------------
  logic strobe;
  logic strobe_hold;
  logic strobe_armed;

  assign strobe_hold = (shot_timer[15:4] == 12'd0) && (shot_timer[3:0] < width_last);

  // An enable takes effect at the next frame, a disable at the next shot. A
  // disable also disarms the rest of the frame, so that enabling again waits
  // for the next frame. A pulse already started always runs its full width,
  // so that the strobe keeps its two-cycle output path.
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      strobe_armed <= 1'b0;
      strobe       <= 1'b0;
      shot_start   <= 1'b0;
    end else begin
      if (frame_start) begin
        strobe_armed <= strobe_enable;
      end else if (!strobe_enable) begin
        strobe_armed <= 1'b0;
      end

      if (frame_start) begin
        strobe <= strobe_enable;
      end else if (shot_due) begin
        strobe <= strobe_armed & strobe_enable;
      end else begin
        strobe <= strobe & strobe_hold;
      end

      shot_start <= shot_begin;
    end
  end

  // --------------------------------------------------------------------------
  // laser block, kept out of the scan chains
  // --------------------------------------------------------------------------
  logic laser_blocked;
  logic seen_core_reset;
  logic seen_link_reset;
  logic core_released;
  logic link_released;

  // The link reset pin is synchronized here, since the crossing's own view
  // of the link reset is also asserted by every core reset.
  sync_cell u_link_pin_sync (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (link_rst_n),
    .q     (link_released)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      core_released <= 1'b0;
    end else begin
      core_released <= 1'b1;
    end
  end

  // Test mode sets the block at once. It clears only after both resets have
  // been asserted with test mode low and released, so a scan load can never
  // fire the laser. It clears only while the strobe register is low, so the
  // pin never shows part of a pulse, and the two-cycle exception on the pin
  // also holds for the path from the block.
  always_ff @(posedge clk or posedge test_mode) begin
    if (test_mode) begin
      laser_blocked   <= 1'b1;
      seen_core_reset <= 1'b0;
      seen_link_reset <= 1'b0;
    end else begin
      if (!core_released) begin
        seen_core_reset <= 1'b1;
      end
      if (!link_released) begin
        seen_link_reset <= 1'b1;
      end
      if (seen_core_reset && seen_link_reset && core_released && link_released && !link_reset_in_core && !strobe) begin
        laser_blocked <= 1'b0;
      end
    end
  end

  assign laser_strobe = strobe & ~laser_blocked;

  // --------------------------------------------------------------------------
  // bank swap
  // --------------------------------------------------------------------------
  // The bank flag is held once for each histogram engine. A single flop
  // drove the port B address selects of all twelve macros across the core
  // and missed setup at the slow corner; the copies always toggle together.
  logic       swap_clk;
  logic [7:0] frame_count;

  clock_gate u_swap_gate (
    .clk         (gated_clk),
    .enable      (frame_done),
    .test_enable (test_enable),
    .gated_clk   (swap_clk)
  );

  always_ff @(posedge swap_clk or negedge rst_n) begin
    if (!rst_n) begin
      accumulate_bank <= 6'd0;
      drain_mask      <= 6'd0;
      frame_number    <= 8'd0;
      frame_count     <= 8'd0;
    end else begin
      accumulate_bank <= ~accumulate_bank;
      drain_mask      <= group_enable;
      frame_number    <= frame_count;
      frame_count     <= frame_count + 8'd1;
    end
  end

  // The drain start and the group flags change only at frame ends, drains
  // and clears, so their gate opens on the frame end, the drain start and
  // any change of a group flag.
  logic       active_clk;
  logic [5:0] group_active_next;

  clock_gate u_active_gate (
    .clk         (gated_clk),
    .enable      (frame_done | drain_start | (|(group_active_next ^ group_active))),
    .test_enable (test_enable),
    .gated_clk   (active_clk)
  );

  always_ff @(posedge active_clk or negedge rst_n) begin
    if (!rst_n) begin
      drain_start <= 1'b0;
    end else begin
      drain_start <= frame_done;
    end
  end

  // --------------------------------------------------------------------------
  // group enables and group clocks
  // --------------------------------------------------------------------------
  logic       enable_clk;
  logic [5:0] group_enable_next;
  logic [5:0] drain_mask_next;
  logic       drain_pending;

  // Groups are enabled only while frames run, so an idle chip parks them.
  always_comb begin
    if (frame_start) begin
      group_enable_next = group_enable_request;
    end else if (frame_done) begin
      group_enable_next = 6'd0;
    end else begin
      group_enable_next = group_enable;
    end
  end

  clock_gate u_enable_gate (
    .clk         (gated_clk),
    .enable      (frame_start | frame_done),
    .test_enable (test_enable),
    .gated_clk   (enable_clk)
  );

  always_ff @(posedge enable_clk or negedge rst_n) begin
    if (!rst_n) begin
      group_enable <= 6'd0;
    end else begin
      group_enable <= group_enable_next;
    end
  end

  // A group keeps its clock until its last bank is drained and cleared, and
  // every group is clocked while the banks are cleared.
  assign drain_mask_next = frame_done ? group_enable : drain_mask;
  assign drain_pending   = frame_done | drain_start | drain_busy;

  assign group_active_next = group_enable_next | (drain_mask_next & {6{drain_pending}}) | {6{clearing}};

  always_ff @(posedge active_clk or negedge rst_n) begin
    if (!rst_n) begin
      group_active <= 6'h3F;
    end else begin
      group_active <= group_active_next;
    end
  end

  // --------------------------------------------------------------------------
  // work in progress, for its clock gate
  // --------------------------------------------------------------------------
  // Flop outputs only. The group flags outlast a clear and a drain by one
  // edge, which lowers them, and the strobe term lets a started pulse end.
  assign busy = frame_running
              | (|group_active)
              | drain_start
              | clear_request
              | clear_start
              | mbist_seen
              | strobe;

endmodule
