// ============================================================================
// erding_lrc_tb.sv : self-checking top-level testbench of the chip
// ============================================================================
module erding_lrc_tb;

  import lrc_model_pkg::*;

  // --------------------------------------------------------------------------
  // pads
  // --------------------------------------------------------------------------
  logic [35:0] pixel;
  logic        core_clk;
  logic        core_rst_n;
  logic        link_clk;
  logic        link_rst_n;
  logic [3:0]  cmd_data;
  logic        tck;
  logic        tms;
  logic        tdi;
  wire         tdo;
  logic        trst_n;
  logic        test_mode;
  logic        scan_enable;
  wire         laser_strobe;
  wire  [15:0] readout_data;
  wire         readout_valid;
  wire         readout_clk;

  erding_lrc dut (
    .pixel         (pixel),
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .link_clk      (link_clk),
    .link_rst_n    (link_rst_n),
    .cmd_data      (cmd_data),
    .tck           (tck),
    .tms           (tms),
    .tdi           (tdi),
    .tdo           (tdo),
    .trst_n        (trst_n),
    .test_mode     (test_mode),
    .scan_enable   (scan_enable),
    .laser_strobe  (laser_strobe),
    .readout_data  (readout_data),
    .readout_valid (readout_valid),
    .readout_clk   (readout_clk)
  );

  // --------------------------------------------------------------------------
  // run selection and clocks
  // --------------------------------------------------------------------------
  localparam longint CORE_ORIGIN_PS = 5000;
  localparam longint LINK_ORIGIN_PS = 3217;
  localparam longint TCK_ORIGIN_PS  = 7310;
  localparam longint LINK_PERIOD_PS = 10000;
  localparam longint TCK_PERIOD_PS  = 50000;

  // Every reset in the runs lasts exactly its minimum length.
  localparam longint CORE_RESET_PS  = 43_500;
  localparam longint LINK_RESET_PS  = 40_000;
  localparam longint TCK_RESET_PS   = 100_000;

  // First accepted transfer, counted in rising edges after the reset pin rises
  localparam int     FIRST_COMMAND_EDGE = 8;
  localparam int     FIRST_TMS_EDGE     = 3;
  localparam int     FIRST_PIXEL_EDGE   = 5;

  string       test_name;
  int unsigned seed;
  real         period_ns;
  longint      period_ps;
  lrc_model    model;
  readout_decoder decoder;
  int          errors;
  int          checks;

  // The time goes through a real variable: Verilator evaluates $realtime
  // inside an integer expression at whole nanoseconds.
  function automatic longint now_ps();
    real now;
    now = $realtime;
    return $rtoi(now * 1000.0 + 0.5);
  endfunction

  task automatic wait_ps(longint delay);
    if (delay > 0) #(real'(delay) / 1000.0);
  endtask

  initial begin
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 8.695;
    period_ps = $rtoi(period_ns * 1000.0 + 0.5);
    void'($urandom(seed));
    model   = new(period_ps, CORE_ORIGIN_PS);
    decoder = new();
    errors  = 0;
    checks  = 0;
  end

  // core clock, first rising edge at CORE_ORIGIN_PS
  initial begin
    longint high;
    core_clk = 1'b0;
    #1ps;
    high = period_ps / 2;
    wait_ps(CORE_ORIGIN_PS - 1);
    forever begin
      core_clk = 1'b1;
      wait_ps(high);
      core_clk = 1'b0;
      wait_ps(period_ps - high);
    end
  end

  initial begin
    link_clk = 1'b0;
    wait_ps(LINK_ORIGIN_PS);
    forever begin
      link_clk = 1'b1;
      wait_ps(LINK_PERIOD_PS / 2);
      link_clk = 1'b0;
      wait_ps(LINK_PERIOD_PS / 2);
    end
  end

  initial begin
    tck = 1'b0;
    wait_ps(TCK_ORIGIN_PS);
    forever begin
      tck = 1'b1;
      wait_ps(TCK_PERIOD_PS / 2);
      tck = 1'b0;
      wait_ps(TCK_PERIOD_PS / 2);
    end
  end

  // rising edges since each reset pin last rose
  int core_edges_since_release;
  int link_edges_since_release;
  int tck_edges_since_release;

  initial begin
    core_edges_since_release = 1000;
    link_edges_since_release = 1000;
    tck_edges_since_release  = 1000;
  end

  always @(posedge core_clk) core_edges_since_release++;
  always @(posedge link_clk) link_edges_since_release++;
  always @(posedge tck) tck_edges_since_release++;

  // The first nibble goes out at the next falling edge and is sampled at the
  // earliest edge at which the interface accepts a command.
  task automatic wait_first_command();
    while (link_edges_since_release < FIRST_COMMAND_EDGE - 1) @(posedge link_clk);
  endtask

  // --------------------------------------------------------------------------
  // checking
  // --------------------------------------------------------------------------
  function automatic void fail(string message);
    errors++;
    if (errors <= 40) $display("ERROR at %0.3f ns: %s", real'(now_ps()) / 1000.0, message);
  endfunction

  // assertions of the specification's hard rules
  function automatic void assertion_failed(string message);
    errors++;
    $error("%s", message);
  endfunction

  function automatic void expect_equal(string what, longint seen, longint expected);
    checks++;
    if (seen != expected) fail($sformatf("%s: expected 0x%0h (%0d), seen 0x%0h (%0d)", what, expected, expected, seen, seen));
  endfunction

  // --------------------------------------------------------------------------
  // core cycles and the model
  // --------------------------------------------------------------------------
  longint core_edge = -1;
  event   drive_event;

  always @(posedge core_clk) begin
    core_edge = core_edge + 1;
    model.step(core_edge);
  end

  task automatic core_cycles(int count);
    repeat (count) @(posedge core_clk);
  endtask

  task automatic link_cycles(int count);
    repeat (count) @(posedge link_clk);
  endtask

  // --------------------------------------------------------------------------
  // pixel drivers
  // --------------------------------------------------------------------------
  logic pixel_level [NUM_PIXELS];
  logic scan_pixels;
  logic [35:0] scan_value;

  for (genvar p = 0; p < NUM_PIXELS; p++) begin : g_pixel_driver
    assign pixel[p] = scan_pixels ? scan_value[p] : pixel_level[p];

    initial begin
      longint rise;
      pixel_level[p] = 1'b0;
      #2ps;
      forever begin
        while (model.drive_count(p) == 0) @(drive_event);
        rise = model.drive_head(p);
        wait_ps(rise - now_ps());
        if (model.drive_count(p) > 0 && model.drive_head(p) == rise) begin
          model.drive_pop(p);
          pixel_level[p] = 1'b1;
          wait_ps(model.pulse_high_ps);
          pixel_level[p] = 1'b0;
        end
      end
    end
  end

  function automatic void flush_drive();
    model.drive_flush();
  endfunction

  // --------------------------------------------------------------------------
  // shot patterns
  // --------------------------------------------------------------------------
  localparam int PATTERN_NONE     = 0;
  localparam int PATTERN_FULL     = 1;
  localparam int PATTERN_RANDOM   = 2;
  localparam int PATTERN_BURST    = 3;
  localparam int PATTERN_BURST_WAIT = 4;

  typedef struct {
    int     shot;
    int     pixel;
    int     coarse;
    longint where_ps;
  } directed_edge_t;

  int             pattern;
  logic [5:0]     pattern_groups;
  int             random_coincidences;
  int             random_noise;
  int             random_span;
  bit             random_late;
  directed_edge_t directed[$];
  int             bursts;

  function automatic longint safe_position();
    longint where;
    for (int attempt = 0; attempt < 200; attempt++) begin
      where = EDGE_MARGIN_PS + longint'($urandom_range(0, int'(period_ps - LATE_WINDOW_PS - EDGE_MARGIN_PS)));
      if (model.is_safe(model.edge_time(100) + where)) return where;
    end
    return EDGE_MARGIN_PS + 100;
  endfunction

  function automatic longint late_position();
    return period_ps - EDGE_MARGIN_PS - longint'($urandom_range(0, int'(LATE_WINDOW_PS - EDGE_MARGIN_PS - 60)));
  endfunction

  // edge inside the cycle that ends at edge L + coarse + 1
  function automatic bit shot_edge(longint shot_start, int pixel_index, int coarse, longint where);
    return model.add_rise(pixel_index, model.edge_time(shot_start + coarse) + where);
  endfunction

  function automatic void generate_shot(longint shot_start);
    int shot_number;
    int limit;
    int active_pattern;
    shot_number = model.shot_edge.size() - 1;
    limit       = model.frames[model.frame_index].period;
    if (limit > COARSE_RANGE) limit = COARSE_RANGE;

    // directed edges of this shot
    for (int i = 0; i < directed.size(); i++) begin
      if (directed[i].shot == shot_number) begin
        if (!shot_edge(shot_start, directed[i].pixel, directed[i].coarse, directed[i].where_ps)) begin
          fail($sformatf("directed edge on pixel %0d refused by the pulse spacing", directed[i].pixel));
        end
      end
    end

    active_pattern = pattern;
    if (pattern == PATTERN_BURST && model.frame_index % 2 == 1) active_pattern = PATTERN_BURST_WAIT;
    case (active_pattern)
      PATTERN_FULL: begin
        // every group fires once per 4 cycles, which is its converter limit
        for (int g = 0; g < NUM_GROUPS; g++) begin
          if (!pattern_groups[g]) continue;
          for (int c = g % 4; c < limit; c += 4) begin
            int pair;
            pair = (c / 4) % 3;
            void'(shot_edge(shot_start, g * 6 + 2 * pair, c, safe_position()));
            void'(shot_edge(shot_start, g * 6 + 2 * pair + 1, c, safe_position()));
          end
        end
      end

      PATTERN_RANDOM: begin
        int span;
        span = (random_span < limit) ? random_span : limit;
        if (random_late) span = limit / 2 - HISTORY_DEPTH;
        for (int g = 0; g < NUM_GROUPS; g++) begin
          if (!pattern_groups[g]) continue;
          for (int n = 0; n < random_coincidences; n++) begin
            int c;
            int size;
            c    = $urandom_range(0, span - 1);
            size = $urandom_range(1, 4);
            for (int k = 0; k < size; k++) begin
              void'(shot_edge(shot_start, g * 6 + $urandom_range(0, 5), c, safe_position()));
            end
          end
          for (int n = 0; n < random_noise; n++) begin
            void'(shot_edge(shot_start, g * 6 + $urandom_range(0, 5), $urandom_range(0, span - 1), safe_position()));
          end
        end

        // Isolated coincidences in the late-resolution window: one group at a
        // time, exactly threshold pixels, and no other edge of the group
        // within HISTORY_DEPTH cycles in this shot or the next, so the
        // outcome does not depend on which pixels resolve late.
        if (random_late) begin
          for (int g = 0; g < NUM_GROUPS; g++) begin
            int c;
            int threshold;
            int first;
            // with a one-cycle window a late pixel would miss the others
            if (!pattern_groups[g] || model.frames[model.frame_index].window[g] < 2) continue;
            c         = limit / 2 + 6 * g;
            if (c + 6 >= limit || c + HISTORY_DEPTH + 1 > model.frames[model.frame_index].period) continue;
            threshold = model.frames[model.frame_index].threshold[g];
            first     = $urandom_range(0, 6 - threshold);
            for (int k = 0; k < threshold; k++) begin
              void'(shot_edge(shot_start, g * 6 + first + k, c, late_position()));
            end
          end
        end
      end

      PATTERN_BURST: begin
        // Four pixels in the late window give one or two events in one bin.
        // Pixels that resolve late are granted the group's second converter
        // one cycle after the first.
        for (int g = 0; g < NUM_GROUPS; g++) begin
          int c;
          longint where;
          if (!pattern_groups[g]) continue;
          c     = 8 * g + 1;
          where = late_position();
          for (int k = 0; k < 4; k++) void'(shot_edge(shot_start, g * 6 + k, c, where - 10 * k));
          model.allow_extra(model.frame_index, g, 4 * c + 3, 1);
          bursts++;
        end
      end

      PATTERN_BURST_WAIT: begin
        // Six pixels of group g in the late window, while group g-1 takes
        // converter g-1 three cycles before the late pixels ask for it. The
        // late request waits one cycle and its event follows the first by
        // two cycles, in the same bin.
        for (int g = 0; g < NUM_GROUPS; g += 2) begin
          int     c;
          int     neighbour;
          longint where;
          c         = 12 + 8 * g;
          neighbour = (g + NUM_GROUPS - 1) % NUM_GROUPS;
          where     = late_position();
          for (int k = 0; k < 6; k++) void'(shot_edge(shot_start, g * 6 + k, c, where - 10 * k));
          void'(shot_edge(shot_start, neighbour * 6 + 4, c - 2, 3000));
          void'(shot_edge(shot_start, neighbour * 6 + 5, c - 2, 3100));
          model.allow_extra(model.frame_index, g, 4 * c + 3, 1);
          bursts++;
        end
      end

      default: ;
    endcase
    ->drive_event;
  endfunction

  // --------------------------------------------------------------------------
  // laser strobe: shots, and the two-cycle hold of the output path
  // --------------------------------------------------------------------------
  longint strobe_rise_edge;
  longint strobe_fall_edge;
  bit     exact_frame_gap;
  bit     frame_gap_reported;
  int     strobe_pulses;
  int     strobe_last_width;
  bit     strobe_forbidden;
  bit     shots_followed;

  initial begin
    strobe_pulses    = 0;
    strobe_fall_edge = -1000;
    exact_frame_gap  = 0;
    frame_gap_reported = 0;
    strobe_forbidden = 0;
    shots_followed   = 1;
  end

  // outputs are judged only once the first reset has acted
  bit monitors_on;

  initial monitors_on = 0;

  always @(posedge laser_strobe) begin
    longint t;
    longint offset;
    t      = now_ps();
    offset = (t - CORE_ORIGIN_PS) % period_ps;
    if (monitors_on) begin
      if (offset != 0) fail($sformatf("laser_strobe rose away from a core clock edge (%0d ps after it)", offset));
      if (strobe_forbidden) fail("laser_strobe rose while it must stay low");
      if (test_mode) fail("laser_strobe rose in test mode");
      strobe_rise_edge = (t - CORE_ORIGIN_PS) / period_ps;
      strobe_pulses++;
      if (!test_mode && core_rst_n && strobe_rise_edge - strobe_fall_edge < 2) begin
        assertion_failed($sformatf("laser_strobe low %0d core cycles, the output path needs at least 2", strobe_rise_edge - strobe_fall_edge));
      end
      if (shots_followed) begin
        model.shot(strobe_rise_edge);
        check_shot_spacing(strobe_rise_edge);
        generate_shot(strobe_rise_edge);
      end
    end
  end

  // The output path of the strobe is timed over two cycles, which holds only
  // while every pulse lasts at least two core cycles.
  always @(negedge laser_strobe) begin
    longint width;
    strobe_fall_edge  = (now_ps() - CORE_ORIGIN_PS) / period_ps;
    width             = strobe_fall_edge - strobe_rise_edge;
    strobe_last_width = int'(width);
    if (monitors_on && !test_mode && core_rst_n && width < 2) begin
      assertion_failed($sformatf("laser_strobe held %0d core cycles, the output path needs at least 2", width));
    end
  end

  // Shots of a frame are one period apart. The swap comes once the last
  // shot has run its period and the guard of 144 cycles has passed, or
  // later while a drain runs, and the next frame's first shot starts on it.
  function automatic void check_shot_spacing(longint rise_edge);
    int     count;
    int     previous_frame;
    int     this_frame;
    longint spacing;
    longint earliest;
    count = model.shot_edge.size();
    if (count < 2) return;
    previous_frame = model.shot_frame[count - 2];
    this_frame     = model.shot_frame[count - 1];
    spacing        = rise_edge - model.shot_edge[count - 2];
    if (previous_frame == this_frame) begin
      expect_equal($sformatf("shot spacing in frame %0d", this_frame), spacing, model.frames[this_frame].period);
      return;
    end
    earliest = model.frames[previous_frame].period;
    if (earliest < FRAME_GUARD) earliest = FRAME_GUARD;
    checks++;
    if (frame_gap_reported && (spacing < earliest || (exact_frame_gap && spacing != earliest))) begin
      errors++;
      return;
    end
    if (spacing < earliest || (exact_frame_gap && spacing != earliest)) frame_gap_reported = 1;
    if (spacing < earliest) fail($sformatf("frame %0d started %0d cycles after the last shot of frame %0d, at least %0d expected", this_frame, spacing, previous_frame, earliest));
    if (exact_frame_gap && spacing != earliest) fail($sformatf("frame %0d started %0d cycles after the last shot of frame %0d with no drain to wait for, %0d expected", this_frame, spacing, previous_frame, earliest));
  endfunction

  // --------------------------------------------------------------------------
  // command link
  // --------------------------------------------------------------------------
  logic [3:0] nibble_queue[$];
  int         read_epoch;
  bit         nibbles_on_core_clock;

  initial begin
    cmd_data              = 4'h0;
    read_epoch            = 0;
    nibbles_on_core_clock = 0;
  end

  // In test mode the link domain runs on core_clk, and so does the host.
  always @(negedge link_clk) begin
    if (!nibbles_on_core_clock) begin
      if (nibble_queue.size() > 0) cmd_data <= nibble_queue.pop_front();
      else cmd_data <= 4'h0;
    end
  end

  always @(negedge core_clk) begin
    if (nibbles_on_core_clock) begin
      if (nibble_queue.size() > 0) cmd_data <= nibble_queue.pop_front();
      else cmd_data <= 4'h0;
    end
  end

  task automatic send_nibbles(logic [3:0] nibbles[$]);
    foreach (nibbles[i]) nibble_queue.push_back(nibbles[i]);
    while (nibble_queue.size() > 0) @(negedge link_clk);
    @(posedge link_clk);
  endtask

  task automatic write_register(logic [7:0] addr, logic [15:0] data);
    logic [3:0] nibbles[$];
    encode_write(addr, data, nibbles);
    send_nibbles(nibbles);
    model.write_register(addr, data);
    if (addr == REG_CONTROL && data[2]) binned_complete = 0;
  endtask

  // --------------------------------------------------------------------------
  // readout link
  // --------------------------------------------------------------------------
  longint      link_cycle;
  logic [15:0] expect_low[$];
  logic [15:0] expect_high[$];
  int          packet_frame;
  int          next_frame;
  int          missing_frames;
  bit          link_reset_seen;
  bit          unknown_frames_allowed;
  int          frame_sum[int];
  longint      frame_first_cycle[int];
  longint      frame_last_cycle[int];
  bit          frame_received[int];
  logic [15:0] register_words[$];
  logic [15:0] register_headers[$];
  int          packet_mismatches;

  initial begin
    link_cycle             = 0;
    next_frame             = 0;
    missing_frames         = 0;
    link_reset_seen        = 0;
    unknown_frames_allowed = 0;
  end

  // LOST_FRAMES counts every frame packet that a link reset cut or
  // discarded, so every gap in frame numbers and every cut packet. The host
  // captures a word at the rising edge of readout_clk after its launch, and
  // this bench decodes it at the falling edge before, so a packet whose last
  // word was decoded after the last rising edge is still cut.
  int     lost_certain;
  longint readout_rise_ps;
  longint packet_end_ps;

  // histogram increments in the frames received whole since EVENTS was cleared
  longint events_binned;
  bit     binned_complete;

  initial begin
    lost_certain    = 0;
    readout_rise_ps = 0;
    packet_end_ps   = -1;
    events_binned   = 0;
    binned_complete = 1;
  end

  always @(posedge readout_clk) readout_rise_ps = now_ps();

  int words_received;
  int headers_received;
  bit readout_ignored;

  initial begin
    words_received   = 0;
    headers_received = 0;
    readout_ignored  = 0;
  end

  // The link side sees a core reset at its third edge at the latest, and
  // then sends nothing while it sees the core in reset.
  int     link_edges_since_core_assert;
  longint core_quiet_until_ps;

  initial begin
    link_edges_since_core_assert = 1000;
    core_quiet_until_ps          = -1;
  end

  always @(posedge link_clk) link_edges_since_core_assert++;

  always @(negedge readout_clk) begin
    if (monitors_on && !readout_ignored && link_edges_since_core_assert >= 4 && (!core_rst_n || now_ps() < core_quiet_until_ps) && readout_valid !== 1'b0) begin
      fail($sformatf("readout_valid high %0d link edges after a core reset", link_edges_since_core_assert));
    end
  end

  always @(negedge readout_clk) begin
    link_cycle = link_cycle + 1;
    if (readout_ignored || !monitors_on) begin
      decoder.abandon();
    end else if (readout_valid === 1'bx) begin
      fail("readout_valid is unknown");
    end else if (readout_valid === 1'b0) begin
      if (decoder.in_packet() && !core_reset_grace) begin
        fail($sformatf("readout_valid low inside a packet after word %0d", decoder.index));
        decoder.abandon();
      end
    end else if (readout_valid === 1'b1) begin
      words_received++;
      if (!link_rst_n) fail("readout_valid high while link_rst_n is asserted");
      receive_word(readout_data);
    end
  end

  function automatic void receive_word(logic [15:0] word);
    int result;
    bit starting;
    starting = !decoder.in_packet();
    result   = decoder.push(word);
    if (result < 0) begin
      fail($sformatf("readout word 0x%04h outside a packet (no header)", word));
      return;
    end
    if (starting && word[15:14] == PACKET_FRAME) begin
      frame_header_seen(word);
    end else if (!starting && decoder.header[15:14] == PACKET_FRAME) begin
      frame_word_seen(word);
    end
    if (result == 1) begin
      if (decoder.header[15:14] == PACKET_REGISTER) begin
        register_headers.push_back(decoder.header);
        register_words.push_back(word);
      end else begin
        frame_done();
      end
    end
  endfunction

  function automatic void frame_header_seen(logic [15:0] word);
    int number;
    number = next_frame;
    while ((number % 256) != word[13:6] && number < next_frame + 256) number++;
    if (number > next_frame) begin
      if (!link_reset_seen && !core_reset_grace) fail($sformatf("frame %0d skipped without a reset (header of frame %0d)", next_frame, number));
      for (int n = next_frame; n < number; n++) begin
        missing_frames++;
        lost_certain++;
      end
      binned_complete = 0;
    end
    link_reset_seen   = 0;
    headers_received++;
    packet_frame      = number;
    next_frame        = number + 1;
    packet_mismatches = 0;
    expect_low.delete();
    expect_high.delete();
    frame_sum[number]         = 0;
    frame_first_cycle[number] = -1;
    if (!model.frame_known(number)) begin
      if (!unknown_frames_allowed && !core_reset_grace) fail($sformatf("frame packet %0d that the model never started", number));
      return;
    end
    model.frame_words(number, expect_low, expect_high);
    expect_equal($sformatf("frame %0d header", number), word, expect_low[0]);
  endfunction

  function automatic void frame_word_seen(logic [15:0] word);
    int index;
    int group;
    int bin;
    index = decoder.index;
    if (frame_first_cycle[packet_frame] < 0) frame_first_cycle[packet_frame] = link_cycle;
    frame_last_cycle[packet_frame] = link_cycle;
    frame_sum[packet_frame] += word;
    if (index >= expect_low.size()) return;
    if (word < expect_low[index] || word > expect_high[index]) begin
      group = -1;
      if (!model.frames.exists(packet_frame)) begin
        fail($sformatf("frame %0d word %0d: expected %0d..%0d, seen %0d", packet_frame, index, expect_low[index], expect_high[index], word));
        return;
      end
      bin   = (index - 1) % NUM_BINS;
      packet_mismatches++;
      if (packet_mismatches <= 8) begin
        int count;
        count = 0;
        for (int g = 0; g < NUM_GROUPS; g++) begin
          if (model.frames[packet_frame].mask[g]) begin
            if (count == (index - 1) / NUM_BINS) group = g;
            count++;
          end
        end
        fail($sformatf("frame %0d group %0d bin %0d: expected %0d..%0d, seen %0d", packet_frame, group, bin, expect_low[index], expect_high[index], word));
      end else begin
        errors++;
      end
    end
    checks++;
  endfunction

  function automatic void frame_done();
    frame_received[packet_frame] = 1;
    packet_end_ps                = now_ps();
    if (model.frame_known(packet_frame) && !core_reset_grace) events_binned += frame_sum[packet_frame];
  endfunction

  // the link side ends a packet cut by a reset; a frame cut by a link reset
  // is lost
  int cut_frames;

  initial cut_frames = 0;

  function automatic void cut_packet(bit lost);
    if (decoder.in_packet() && decoder.header[15:14] == PACKET_FRAME) begin
      $display("at %0.3f ns the packet of frame %0d was cut after %0d words", real'(now_ps()) / 1000.0, packet_frame, decoder.index + 1);
      binned_complete = 0;
      if (lost) begin
        cut_frames++;
        lost_certain++;
      end
    end else if (lost && packet_end_ps > readout_rise_ps) begin
      $display("at %0.3f ns the last word of frame %0d was cut before the host captured it", real'(now_ps()) / 1000.0, packet_frame);
      cut_frames++;
      lost_certain++;
    end
    decoder.abandon();
  endfunction

  // the next frame packet whose header arrives from now on, received whole
  task automatic wait_next_frame(longint timeout_ns);
    int     seen;
    longint limit;
    seen  = headers_received;
    limit = now_ps() + timeout_ns * 1000;
    while ((headers_received == seen || decoder.in_packet()) && now_ps() < limit) @(posedge link_clk);
    if (headers_received == seen) fail($sformatf("no frame packet within %0d ns", timeout_ns));
  endtask

  task automatic wait_frame(int number, longint timeout_ns);
    longint limit;
    limit = now_ps() + timeout_ns * 1000;
    while (!frame_received.exists(number) && now_ps() < limit) @(posedge link_clk);
    if (!frame_received.exists(number)) fail($sformatf("frame %0d not received within %0d ns", number, timeout_ns));
  endtask

  // register read; ok is 0 when no answer came
  task automatic read_register(input logic [7:0] addr, output logic [15:0] value, output bit ok);
    logic [3:0] nibbles[$];
    longint     limit;
    int         epoch;
    register_words.delete();
    register_headers.delete();
    encode_read(addr, nibbles);
    epoch = read_epoch;
    send_nibbles(nibbles);
    limit = now_ps() + 80_000_000;
    while (register_words.size() == 0 && now_ps() < limit && read_epoch == epoch) @(posedge link_clk);
    ok    = register_words.size() > 0;
    value = ok ? register_words[0] : 16'h0000;
    if (ok) begin
      checks++;
      if (register_headers[0][15:14] != PACKET_REGISTER) fail("register packet header type");
    end
  endtask

  task automatic check_register(logic [7:0] addr, logic [15:0] expected);
    logic [15:0] value;
    bit          ok;
    read_register(addr, value, ok);
    if (!ok) fail($sformatf("no answer to the read of register 0x%02h", addr));
    else expect_equal($sformatf("register 0x%02h", addr), value, expected);
  endtask

  task automatic check_model_register(logic [7:0] addr);
    logic [15:0] expected;
    if (!model.expected_register(addr, expected)) begin
      fail($sformatf("model has no value for register 0x%02h", addr));
      return;
    end
    check_register(addr, expected);
  endtask

  // The model drops by age only what a newer edge replaced, so any other
  // drop is an uncontended or waited start that was not binned. A group
  // takes at most one event per cycle, so EVENTS equals the increments
  // found in the bins of the frames received whole.
  task automatic check_counters();
    logic [15:0] value;
    bit          ok;
    read_register(REG_DROP_AGE, value, ok);
    checks++;
    if (!ok) fail("no answer to the read of DROP_AGE");
    else if (value != model.drop_age[15:0]) assertion_failed($sformatf("DROP_AGE %0d, model %0d: a start the model bins was dropped by the age check", value, model.drop_age));
    check_model_register(REG_DROP_RANGE);
    check_model_register(REG_DROP_BUSY);
    read_register(REG_EVENTS, value, ok);
    checks++;
    if (!ok) begin
      fail("no answer to the read of EVENTS");
    end else begin
      expect_equal("register 0x25 (EVENTS)", value, model.events[15:0]);
      if (binned_complete && value != (events_binned > 16'hFFFF ? 16'hFFFF : events_binned)) begin
        assertion_failed($sformatf("EVENTS %0d against %0d increments in the bins: more than one event per group in a cycle, or an increment lost", value, events_binned));
      end
    end
    check_model_register(REG_BAD_COMMANDS);
  endtask

  // --------------------------------------------------------------------------
  // JTAG
  // --------------------------------------------------------------------------
  initial begin
    tms = 1'b1;
    tdi = 1'b0;
  end

  task automatic jtag_clock(input logic tms_value, input logic tdi_value, output logic tdo_value);
    @(negedge tck);
    tms = tms_value;
    tdi = tdi_value;
    @(posedge tck);
    tdo_value = tdo;
  endtask

  task automatic jtag_idle(int count);
    logic unused;
    repeat (count) jtag_clock(1'b0, 1'b0, unused);
  endtask

  task automatic jtag_tms_reset();
    logic unused;
    repeat (5) jtag_clock(1'b1, 1'b0, unused);
    jtag_clock(1'b0, 1'b0, unused);
  endtask

  // from Run-Test/Idle back to Run-Test/Idle
  task automatic jtag_shift_ir(input logic [3:0] value, output logic [3:0] captured);
    logic unused;
    jtag_clock(1'b1, 1'b0, unused);
    jtag_clock(1'b1, 1'b0, unused);
    jtag_clock(1'b0, 1'b0, unused);
    jtag_clock(1'b0, 1'b0, unused);
    for (int i = 0; i < 4; i++) jtag_clock(i == 3, value[i], captured[i]);
    jtag_clock(1'b1, 1'b0, unused);
    jtag_clock(1'b0, 1'b0, unused);
  endtask

  task automatic jtag_shift_dr(input int length, input logic [63:0] value, output logic [63:0] captured, input int stop_after = -1);
    logic unused;
    captured = '0;
    jtag_clock(1'b1, 1'b0, unused);
    jtag_clock(1'b0, 1'b0, unused);
    jtag_clock(1'b0, 1'b0, unused);
    for (int i = 0; i < length; i++) begin
      if (i == stop_after) return;
      jtag_clock(i == length - 1, value[i], captured[i]);
    end
    jtag_clock(1'b1, 1'b0, unused);
    jtag_clock(1'b0, 1'b0, unused);
  endtask

  task automatic check_idcode(string when);
    logic [63:0] captured;
    jtag_shift_dr(32, 64'h0, captured);
    expect_equal({"IDCODE ", when}, captured[31:0], IDCODE_VALUE);
    if (captured[0] !== 1'b1) fail("IDCODE bit 0 must be 1");
  endtask

  task automatic mbist_status(output logic [25:0] status);
    logic [3:0]  captured_ir;
    logic [63:0] captured;
    jtag_shift_ir(IR_MBIST_STATUS, captured_ir);
    jtag_shift_dr(MBIST_STATUS_BITS, 64'h0, captured);
    status = captured[25:0];
  endtask

  task automatic mbist_start();
    logic [3:0]  captured_ir;
    logic [63:0] captured;
    jtag_shift_ir(IR_MBIST_CTRL, captured_ir);
    jtag_shift_dr(1, 64'h1, captured);
  endtask

  task automatic mbist_run(output bit passed, input bit check_active = 0, input logic [23:0] expected_fail = '0, input logic [5:0] start_groups = '0);
    logic [25:0] status;
    logic [15:0] value;
    bit          ok;
    longint      limit;
    bit          seen_running;
    mbist_start();

    // the run shows in MBIST_STATUS and STATUS while it lasts
    if (check_active) begin
      check_register(REG_MBIST_STATUS, 16'h0004);
      read_register(REG_STATUS, value, ok);
      checks++;
      if (!ok) fail("no answer to the read of STATUS during MBIST");
      else expect_equal("STATUS bits during MBIST", value[3:0], 4'b1000);
    end

    // group enable and run written while the run lasts
    if (start_groups != 0) begin
      write_register(REG_GROUP_ENABLE, {10'd0, start_groups});
      start_run();
      check_register(REG_MBIST_STATUS, 16'h0004);
    end
    limit        = now_ps() + 400_000_000;
    seen_running = 0;
    passed       = 0;
    do begin
      mbist_status(status);
      if (status[1]) seen_running = 1;
    end while (!status[0] && now_ps() < limit);
    if (!status[0]) fail("MBIST did not report done");
    else if (status[25:2] != expected_fail) fail($sformatf("MBIST fail bits 0x%06h, expected 0x%06h", status[25:2], expected_fail));
    else passed = 1;
    if (!seen_running) fail("MBIST never reported running");
  endtask

  // --------------------------------------------------------------------------
  // resets
  // --------------------------------------------------------------------------
  // Words already in the FIFO may leave during the link cycles in which the
  // link side learns of a core reset.
  bit core_reset_grace;

  initial core_reset_grace = 0;

  // After a link reset the host starts with an idle nibble or an opcode,
  // never with the rest of a command that the reset cut.
  task automatic assert_core_reset();
    core_rst_n       = 1'b0;
    core_reset_grace = 1;
    link_edges_since_core_assert = 0;
    model.core_reset();
    flush_drive();
    read_epoch++;
    fork
      begin
        #1ns;
        if (monitors_on && !core_rst_n && laser_strobe !== 1'b0) fail("laser_strobe not low in core reset");
      end
      begin
        link_cycles(6);
        cut_packet(0);
        core_reset_grace = 0;
        next_frame      = 0;
        missing_frames  = 0;
        cut_frames      = 0;
        lost_certain    = 0;
        link_reset_seen = 0;
        events_binned   = 0;
        binned_complete = 1;
        frame_received.delete();
      end
    join_none
  endtask

  task automatic release_core_reset();
    core_rst_n = 1'b1;
    core_quiet_until_ps = now_ps() + 2 * LINK_PERIOD_PS;
    core_edges_since_release = 0;
    link_edges_since_release = 0;
    model.release_reset();
  endtask

  task automatic assert_link_reset();
    link_rst_n = 1'b0;
    nibble_queue.delete();
    cut_packet(1);
    link_reset_seen = 1;
    read_epoch++;
    fork
      begin
        #1ns;
        if (monitors_on && !link_rst_n && readout_valid !== 1'b0) fail("readout_valid not low in link reset");
      end
    join_none
  endtask

  task automatic release_link_reset();
    link_rst_n = 1'b1;
    link_edges_since_release = 0;
  endtask

  task automatic core_reset_pulse(longint length_ps);
    assert_core_reset();
    wait_ps(length_ps);
    release_core_reset();
  endtask

  task automatic link_reset_pulse(longint length_ps);
    assert_link_reset();
    wait_ps(length_ps);
    release_link_reset();
  endtask

  task automatic tck_reset_pulse(longint length_ps);
    trst_n = 1'b0;
    tms    = 1'b1;
    wait_ps(length_ps);
    trst_n = 1'b1;
    tck_edges_since_release = 0;
  endtask

  // TMS is held high until the first edge at which the TAP accepts it, which
  // then moves it to Run-Test/Idle
  task automatic jtag_after_reset();
    logic unused;
    tms = 1'b1;
    while (tck_edges_since_release < FIRST_TMS_EDGE - 1) @(posedge tck);
    jtag_clock(1'b0, 1'b0, unused);
  endtask

  // time for the clear of all banks after a core reset
  task automatic wait_clear();
    core_cycles(640);
  endtask

  // LOST_FRAMES against the gaps and cut packets seen since the last check
  task automatic check_lost_frames();
    logic [15:0] value;
    bit          ok;
    int          expected;
    expected = model.lost_frames + lost_certain;
    read_register(REG_LOST_FRAMES, value, ok);
    checks++;
    if (!ok) begin
      fail("no answer to the read of LOST_FRAMES");
    end else if (value != expected) begin
      fail($sformatf("LOST_FRAMES %0d, expected %0d (frame-number gaps %0d, cut packets %0d)", value, expected, missing_frames, cut_frames));
    end
    if (ok) model.lost_frames = value;
    lost_certain   = 0;
    missing_frames = 0;
    cut_frames     = 0;
  endtask

  // --------------------------------------------------------------------------
  // macro clock pins
  // --------------------------------------------------------------------------
  // The SRAM macro model counts the edges at its four clock pins, in the RTL
  // and in the netlists alike. All four take the group's clock, so they show
  // whether the group's root gate is open. Counts are read between falling
  // core_clk edges, so that a gated edge and the core edge that made it are
  // counted together.
  localparam int CLOCK_STOPPED = 0;
  localparam int CLOCK_RUNNING = 1;
  localparam int CLOCK_OPEN    = 2;

  typedef struct {
    longint rises[NUM_MACROS][4];
    longint converter_rises[NUM_CONVERTERS];
    longint cycle;
  } clock_mark_t;

  task automatic mark_clocks(output clock_mark_t mark);
    @(negedge core_clk);
    mark.rises           = sram_clock_rises;
    mark.converter_rises = converter_clock_rises;
    mark.cycle           = core_edge;
  endtask

  function automatic bit clock_state_met(int state, longint rises, longint cycles);
    case (state)
      CLOCK_STOPPED: return rises == 0;
      CLOCK_RUNNING: return rises > 0;
      default:       return rises == cycles;
    endcase
  endfunction

  // Every pin of both macros of each group in the mask saw no rising edge
  // between the marks (stopped), at least one (running), or every core_clk
  // edge (open). A macro model that did not find its place fails the check.
  int macro_pins = 4 * NUM_MACROS;

  function automatic void expect_macro_clocks(string when, logic [5:0] groups, int state, clock_mark_t first, clock_mark_t last);
    string  pins[4];
    longint cycles;
    pins   = '{"A_CLK", "B_CLK", "A_BIST_CLK", "B_BIST_CLK"};
    cycles = last.cycle - first.cycle;
    for (int i = 0; i < macro_pins; i++) begin
      int     m;
      int     p;
      longint rises;
      bit     good;
      m = i / 4;
      p = i % 4;
      if (!groups[m / 2]) continue;
      checks++;
      if (sram_models[m] != 1) begin
        if (p == 0) fail($sformatf("%0d SRAM macro models found their place as group %0d macro %0d, one expected", sram_models[m], m / 2, m % 2));
        continue;
      end
      rises = last.rises[m][p] - first.rises[m][p];
      good = clock_state_met(state, rises, cycles);
      if (!good) fail($sformatf("%0d rising edges in %0d core cycles at %s of group %0d macro %0d %s", rises, cycles, pins[p], m / 2, m % 2, when));
    end
  endfunction

  // The converter model counts the edges at its clk pin in the same way.
  // Converter k serves groups k and k+1, so its clock stops only while both
  // are parked.
  function automatic void expect_converter_clocks(string when, logic [5:0] converters, int state, clock_mark_t first, clock_mark_t last);
    longint cycles;
    cycles = last.cycle - first.cycle;
    for (int k = 0; k < NUM_CONVERTERS; k++) begin
      longint rises;
      bit     good;
      if (!converters[k]) continue;
      checks++;
      if (converter_models[k] != 1) begin
        fail($sformatf("%0d converter models found their place as converter %0d, one expected", converter_models[k], k));
        continue;
      end
      rises = last.converter_rises[k] - first.converter_rises[k];
      good = clock_state_met(state, rises, cycles);
      if (!good) fail($sformatf("%0d rising edges in %0d core cycles at clk of converter %0d %s", rises, cycles, k, when));
    end
  endfunction

  // Marks at the 20th and 500th core edge after a core reset pin rises,
  // which lie inside the clear of all banks that follows the release.
  clock_mark_t clear_start_mark;
  clock_mark_t clear_end_mark;
  bit          clear_marked;

  initial clear_marked = 0;

  task automatic mark_clear_window();
    clear_marked = 0;
    while (core_edges_since_release < 20) @(posedge core_clk);
    mark_clocks(clear_start_mark);
    while (core_edges_since_release < 500) @(posedge core_clk);
    mark_clocks(clear_end_mark);
    clear_marked = 1;
  endtask

  // --------------------------------------------------------------------------
  // configuration
  // --------------------------------------------------------------------------
  task automatic configure(int shot_period, int frame_shots, logic [5:0] enable, int window, int threshold, int strobe_width);
    write_register(REG_SHOT_PERIOD, shot_period[15:0]);
    write_register(REG_FRAME_SHOTS, frame_shots[15:0]);
    write_register(REG_GROUP_ENABLE, {10'd0, enable});
    for (int g = 0; g < NUM_GROUPS; g++) write_register(REG_GROUP_CONFIG + g, group_config_value(window, threshold));
    write_register(REG_LASER, {8'd0, strobe_width[3:0], 4'b0001});
  endtask

  // random coincidences and noise on the given groups
  task automatic random_traffic(logic [5:0] groups, int coincidences, int noise, int span, int late);
    pattern             = PATTERN_RANDOM;
    pattern_groups      = groups;
    random_coincidences = coincidences;
    random_noise        = noise;
    random_span         = span;
    random_late         = late;
  endtask

  task automatic start_run();
    write_register(REG_CONTROL, 16'h0001);
  endtask

  // wait until no event is in flight and no new edge is scheduled
  task automatic quiesce();
    pattern = PATTERN_NONE;
    directed.delete();
    core_cycles(300);
  endtask

  // --------------------------------------------------------------------------
  // watchdog
  // --------------------------------------------------------------------------
  initial begin
    #1ps;
    wait_ps(test_name == "saturation" ? 64'd9_000_000_000 : 64'd3_000_000_000);
    $error("watchdog: run %s did not finish", test_name);
    $display("BENCH FAIL");
    $finish;
  end

  // --------------------------------------------------------------------------
  // runs
  // --------------------------------------------------------------------------
  // --------------------------------------------------------------------------
  // run tasks
  // --------------------------------------------------------------------------
  task automatic finish_run();
    $display("checks %0d errors %0d", checks, errors);
    if (errors == 0 && checks > 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
      $error("run %s: %0d mismatches", test_name, errors);
    end
    $finish;
  endtask

  task automatic wait_shot_of_frame(int frame, int shot_in_frame);
    longint limit;
    limit = now_ps() + 600_000_000;
    while (!(model.frame_index == frame && model.shots_in_frame >= shot_in_frame) && now_ps() < limit) @(posedge core_clk);
    if (now_ps() >= limit) fail($sformatf("shot %0d of frame %0d never started", shot_in_frame, frame));
  endtask

  // wait until the link is inside the packet of a frame at a given word
  task automatic wait_packet_word(int frame, int word);
    longint limit;
    limit = now_ps() + 200_000_000;
    while (!(decoder.in_packet() && packet_frame == frame && decoder.header[15:14] == PACKET_FRAME && decoder.index >= word) && now_ps() < limit) @(negedge readout_clk);
    if (now_ps() >= limit) fail($sformatf("word %0d of frame %0d never sent", word, frame));
    wait_ps(1000);
  endtask

  // quiet counters: no edge in flight and every frame with events drained
  task automatic settle_frames();
    int last;
    quiesce();
    last = model.frame_index;
    if (last >= 0) wait_frame(last, 400_000);
  endtask

  // Stopped and drained: STATUS and register packets carry the number of
  // the last frame that ended, and the packets an empty group mask.
  task automatic check_stopped_status();
    logic [15:0] value;
    bit          ok;
    int          last;
    last = (model.frame_index < 0) ? 0 : model.frame_index;
    read_register(REG_STATUS, value, ok);
    if (!ok) begin
      fail("no answer to the read of STATUS");
      return;
    end
    expect_equal("STATUS while stopped", value, {last[7:0], 8'h00});
    expect_equal("frame number of a register packet while stopped", register_headers[0][13:6], last[7:0]);
    expect_equal("group mask of a register packet while stopped", register_headers[0][5:0], 6'h00);
  endtask

  task automatic check_ambient(int pixel_index);
    check_model_register(REG_AMBIENT + 2 * pixel_index);
    check_model_register(REG_AMBIENT + 2 * pixel_index + 1);
  endtask

  // AMBIENT_HI holds the snapshot that the last AMBIENT_LO read took, until
  // that read is repeated
  task automatic check_ambient_snapshot(int pixel_index, logic [7:0] snapshot);
    logic [15:0] value;
    bit          ok;
    logic [15:0] expected;
    read_register(REG_AMBIENT + 2 * pixel_index + 1, value, ok);
    if (!ok) fail($sformatf("no answer to the read of AMBIENT_HI of pixel %0d", pixel_index));
    else expect_equal($sformatf("AMBIENT_HI of pixel %0d before its AMBIENT_LO read", pixel_index), value, {8'h00, snapshot});
    void'(model.expected_register(REG_AMBIENT + 2 * pixel_index, expected));
    read_register(REG_AMBIENT + 2 * pixel_index, value, ok);
    if (!ok) fail($sformatf("no answer to the read of AMBIENT_LO of pixel %0d", pixel_index));
    else expect_equal($sformatf("AMBIENT_LO of pixel %0d", pixel_index), value, expected);
    void'(model.expected_register(REG_AMBIENT + 2 * pixel_index + 1, expected));
    read_register(REG_AMBIENT + 2 * pixel_index + 1, value, ok);
    if (!ok) fail($sformatf("no answer to the read of AMBIENT_HI of pixel %0d", pixel_index));
    else expect_equal($sformatf("AMBIENT_HI of pixel %0d after its AMBIENT_LO read", pixel_index), value, expected);
  endtask

  // One rise every two cycles on each pixel, in the middle of the cycle and
  // away from the late window of the synchronizer, until pixel p has had
  // rises[p]. The model counts each rise at its detection edge.
  task automatic toggle_pixels(int rises[NUM_PIXELS]);
    int most;
    most = 0;
    for (int p = 0; p < NUM_PIXELS; p++) if (rises[p] > most) most = rises[p];
    for (int k = 0; k < most; k++) begin
      bit [NUM_PIXELS-1:0] rising;
      longint              detection;
      @(posedge core_clk);
      wait_ps(3000);
      rising = '0;
      for (int p = 0; p < NUM_PIXELS; p++) begin
        if (k < rises[p]) begin
          pixel_level[p] = 1'b1;
          rising[p]      = 1'b1;
        end
      end
      detection = model.edge_after(now_ps()) + 1;
      if (model.detect.exists(detection)) rising = rising | model.detect[detection];
      model.detect[detection] = rising;
      @(posedge core_clk);
      wait_ps(3000);
      for (int p = 0; p < NUM_PIXELS; p++) pixel_level[p] = 1'b0;
    end
  endtask

  function automatic real events_per_cycle(int frame);
    return real'(frame_sum[frame]) / real'(model.frames[frame].shots * model.frames[frame].period);
  endfunction

  task automatic fresh_start();
    core_reset_pulse(CORE_RESET_PS);
    wait_first_command();
    wait_clear();
  endtask

  // --------------------------------------------------------------------------
  // full load: every group at its converter limit while the other bank drains
  // --------------------------------------------------------------------------
  task automatic run_workload();
    real    rate;
    longint first_edge;
    configure(128, 28, 6'h3F, 2, 2, 4);
    pattern        = PATTERN_FULL;
    pattern_groups = 6'h3F;
    start_run();
    wait_frame(1, 250_000);
    if (!frame_received.exists(1)) return;
    rate = events_per_cycle(1);
    expect_equal("model events of frame 1", model.frames[1].events, 28 * 128 * 3 / 2);
    expect_equal("frame 1 bin sum against the model", frame_sum[1], model.frames[1].events);
    first_edge = model.shot_edge[28];
    $display("FIGURE events_per_cycle %0.4f", rate);
    $display("FIGURE drain_link_cycles %0d", frame_last_cycle[1] - frame_first_cycle[1] + 1);
    $display("FIGURE frame0_events_per_cycle %0.4f", events_per_cycle(0));
    $display("FIGURE steady_start_ns %0d", model.edge_time(first_edge) / 1000);
    $display("FIGURE steady_end_ns %0d", model.edge_time(first_edge + 28 * 128) / 1000);
    $display("FIGURE cycles %0d", 28 * 128);
    settle_frames();
    check_counters();
  endtask

  // --------------------------------------------------------------------------
  // idle: clock running, no shots, links idle
  // --------------------------------------------------------------------------
  clock_mark_t idle_start_mark;

  task automatic run_idle();
    int          pulses;
    int          words;
    clock_mark_t idle_end_mark;
    pulses = strobe_pulses;
    words  = words_received;
    $display("FIGURE idle_start_ns %0d", now_ps() / 1000);
    fork
      mark_clocks(idle_start_mark);
    join_none
    core_cycles(3584);
    $display("FIGURE idle_end_ns %0d", now_ps() / 1000);
    mark_clocks(idle_end_mark);
    expect_equal("strobe pulses while idle", strobe_pulses, pulses);
    expect_equal("readout words while idle", words_received, words);
    check_stopped_status();
    check_register(REG_ID, CHIP_ID);

    // every group and converter parked at idle, and every group and
    // converter gate open in the clear after the core reset
    expect_macro_clocks("while idle", 6'h3F, CLOCK_STOPPED, idle_start_mark, idle_end_mark);
    expect_converter_clocks("while idle", 6'h3F, CLOCK_STOPPED, idle_start_mark, idle_end_mark);
    checks++;
    if (!clear_marked) begin
      fail("the clear after the core reset was not marked");
    end else begin
      expect_macro_clocks("in the clear after the core reset", 6'h3F, CLOCK_OPEN, clear_start_mark, clear_end_mark);
      expect_converter_clocks("in the clear after the core reset", 6'h3F, CLOCK_OPEN, clear_start_mark, clear_end_mark);
    end

    counters_clear_at_idle();
    gates_in_test_mode();
  endtask

  // COUNTERS_CLEAR written at idle, with every group parked, clears
  // DROP_AGE, DROP_RANGE, DROP_BUSY and EVENTS. One frame of groups 1 to 3
  // gives each counter at least one count first.
  task automatic counters_clear_at_idle();
    int          shot;
    longint      where;
    clock_mark_t first;
    clock_mark_t last;
    configure(160, 1, 6'h0E, 2, 2, 4);
    shot = model.shot_edge.size();

    // age drop: a second edge on the firing pixel inside the hold
    where = safe_position();
    add_directed(shot, 6, 10, where);
    add_directed(shot, 9, 10, safe_position());
    add_directed(shot, 6, 13, where);

    // busy drop: groups 2 and 3 both ask for converter 2
    add_request(shot, 1, 0, 40);
    add_request(shot, 2, 0, 41);
    add_request(shot, 3, 0, 42);
    add_request(shot, 1, 2, 43);
    add_request(shot, 2, 2, 44);
    add_request(shot, 3, 2, 45);
    add_request(shot, 2, 4, 45);

    // range drop: coarse time 140
    add_directed(shot, 22, 140, safe_position());
    add_directed(shot, 23, 140, safe_position());

    start_run();
    wait_shot_of_frame(model.frame_index + 1, 1);
    write_register(REG_CONTROL, 16'h0000);
    settle_frames();
    directed.delete();
    checks++;
    if (model.drop_age == 0 || model.drop_range == 0 || model.drop_busy == 0 || model.events == 0) begin
      fail($sformatf("counters before the clear: model DROP_AGE %0d, DROP_RANGE %0d, DROP_BUSY %0d, EVENTS %0d, none may be 0", model.drop_age, model.drop_range, model.drop_busy, model.events));
    end
    check_counters();

    // stopped, drained and parked, then cleared
    core_cycles(100);
    mark_clocks(first);
    core_cycles(64);
    mark_clocks(last);
    expect_macro_clocks("before COUNTERS_CLEAR at idle", 6'h3F, CLOCK_STOPPED, first, last);
    expect_converter_clocks("before COUNTERS_CLEAR at idle", 6'h3F, CLOCK_STOPPED, first, last);
    write_register(REG_CONTROL, 16'h0004);
    check_register(REG_DROP_AGE, 16'h0000);
    check_register(REG_DROP_RANGE, 16'h0000);
    check_register(REG_DROP_BUSY, 16'h0000);
    check_register(REG_EVENTS, 16'h0000);
    check_counters();
  endtask

  // With test_mode high and scan_enable low, as in scan capture, every
  // group gate is open although the chip is idle. The run ends in test mode,
  // so the outputs are no longer judged.
  task automatic gates_in_test_mode();
    clock_mark_t first;
    clock_mark_t last;
    readout_ignored        = 1;
    shots_followed         = 0;
    unknown_frames_allowed = 1;
    test_mode              = 1'b1;
    core_cycles(4);
    mark_clocks(first);
    core_cycles(40);
    mark_clocks(last);
    expect_macro_clocks("in test mode", 6'h3F, CLOCK_OPEN, first, last);
    expect_converter_clocks("in test mode", 6'h3F, CLOCK_OPEN, first, last);
  endtask

  // --------------------------------------------------------------------------
  // partial load: two adjacent groups on, four parked
  // --------------------------------------------------------------------------
  clock_mark_t partial_start_mark;

  task automatic run_partial();
    longint      first_edge;
    clock_mark_t end_mark;
    configure(128, 28, 6'h03, 2, 2, 4);
    pattern        = PATTERN_FULL;
    pattern_groups = 6'h03;
    fork
      mark_clocks(partial_start_mark);
    join_none
    start_run();
    wait_frame(1, 250_000);
    mark_clocks(end_mark);

    // Groups 2 to 5 are parked from the end of the clear, so no edge
    // reaches their macros, or converters 2 to 4, while groups 0 and 1
    // accumulate and drain.
    expect_macro_clocks("with groups 2 to 5 parked", 6'h3C, CLOCK_STOPPED, partial_start_mark, end_mark);
    expect_macro_clocks("with groups 0 and 1 running", 6'h03, CLOCK_RUNNING, partial_start_mark, end_mark);
    expect_converter_clocks("with groups 2 to 5 parked", 6'h1C, CLOCK_STOPPED, partial_start_mark, end_mark);
    expect_converter_clocks("with groups 0 and 1 running", 6'h23, CLOCK_RUNNING, partial_start_mark, end_mark);
    if (!frame_received.exists(1)) return;
    first_edge = model.shot_edge[28];
    $display("FIGURE partial_events_per_cycle %0.4f", events_per_cycle(1));
    $display("FIGURE partial_drain_link_cycles %0d", frame_last_cycle[1] - frame_first_cycle[1] + 1);
    $display("FIGURE partial_start_ns %0d", model.edge_time(first_edge) / 1000);
    $display("FIGURE partial_end_ns %0d", model.edge_time(first_edge + 28 * 128) / 1000);
    expect_equal("partial frame 1 bin sum", frame_sum[1], 28 * 128 / 2);
    settle_frames();
    check_counters();
  endtask

  // --------------------------------------------------------------------------
  // each reset alone in mid-traffic
  // --------------------------------------------------------------------------
  task automatic run_resets();
    logic [63:0] captured;

    // core reset alone in the middle of a drain
    configure(128, 4, 6'h3F, 2, 2, 4);
    pattern        = PATTERN_FULL;
    pattern_groups = 6'h3F;
    start_run();
    wait_packet_word(1, 1500);
    core_reset_pulse(CORE_RESET_PS);
    wait_first_command();
    check_register(REG_ID, CHIP_ID);
    check_register(REG_SHOT_PERIOD, 16'd256);
    check_register(REG_CONTROL, 16'h0000);
    check_register(REG_STATUS, 16'h0002);
    check_register(REG_LOST_FRAMES, 16'd0);
    wait_clear();

    // banks cleared: the next frames are exact
    configure(128, 4, 6'h3F, 2, 2, 4);
    start_run();
    wait_frame(1, 200_000);

    // link reset alone at word 1,000 of a frame
    wait_packet_word(2, 1000);
    link_reset_pulse(LINK_RESET_PS);
    wait_first_command();
    check_register(REG_ID, CHIP_ID);
    wait_frame(3, 200_000);
    expect_equal("frames lost to the link reset", missing_frames + cut_frames, 1);
    check_lost_frames();

    // TAP reset alone in the middle of a shift
    jtag_idle(2);
    jtag_shift_dr(32, 64'h0, captured, 10);
    tck_reset_pulse(TCK_RESET_PS);
    jtag_after_reset();
    check_idcode("after trst_n in a shift");
    wait_frame(4, 200_000);
    settle_frames();
    check_counters();
    check_lost_frames();

    // LOST_FRAMES against the gaps in frame numbers: link resets at chosen
    // words of two-group frames, and one long enough to discard whole packets
    write_register(REG_GROUP_ENABLE, 16'h0009);
    wait_frame(next_frame + 2, 200_000);
    for (int i = 0; i < 5; i++) begin
      int words[5];
      words = '{0, 100, 990, 1021, 1023};
      wait_packet_word(next_frame, words[i]);
      link_reset_pulse(LINK_RESET_PS);
      wait_first_command();
      wait_next_frame(200_000);
      check_lost_frames();
    end
    assert_link_reset();
    wait_ps(2 * model.frames[model.frame_index].period * period_ps * model.frames[model.frame_index].frame_shots + 20_000_000);
    release_link_reset();
    wait_first_command();
    wait_next_frame(200_000);
    if (lost_certain < 2) fail($sformatf("a link reset over two frames lost %0d frames for certain", lost_certain));
    check_lost_frames();
    settle_frames();
    check_lost_frames();

    // Frames with no group are a header alone, and they swap 144 cycles
    // after their shot. A link reset swept across the swap either discards
    // the packet while the core sees the reset or flushes a header already
    // written, and both are counted.
    fresh_start();
    configure(16, 1, 6'h00, 2, 2, 4);
    start_run();
    begin
      int counted;
      int flushed;
      counted = 0;
      flushed = 0;
      for (int k = 0; k < 20; k++) begin
        longint swap_ps;
        int     lost_before;
        int     gaps;
        wait_shot_of_frame(model.frame_index + 1, 1);
        swap_ps = model.edge_time(model.shot_edge[model.shot_edge.size() - 1] + FRAME_GUARD);
        wait_ps(swap_ps - 30_000 + k * 5_000 - now_ps());
        lost_before = model.lost_frames;
        link_reset_pulse(LINK_RESET_PS);
        wait_first_command();
        wait_next_frame(20_000);
        gaps = missing_frames;
        check_lost_frames();
        if (gaps > 0 && model.lost_frames == lost_before) flushed++;
        if (gaps > 0 && model.lost_frames != lost_before) counted++;
      end
      $display("FIGURE lost_headers %0d", counted);
      if (counted == 0) fail("no header-only packet lost in a link reset swept across the swap");
      if (flushed != 0) fail($sformatf("%0d header-only packets lost in the sweep and not counted", flushed));
    end
    write_register(REG_CONTROL, 16'h0000);
    settle_frames();

    // Pixels across a core reset: every pixel but 7 and 14 is held high
    // through the release and counts one edge, pixel 7, sampled only at the
    // first two edges after the release, counts none, and pixel 14, first
    // sampled at the fifth, counts one. A pulse still high at the third edge
    // would be held high through the release of a late-resolving reset
    // synchronizer.
    quiesce();
    for (int p = 0; p < NUM_PIXELS; p++) if (p != 7 && p != 14) pixel_level[p] = 1'b1;
    core_cycles(3);
    core_reset_pulse(CORE_RESET_PS);
    wait_ps(500);
    pixel_level[7] = 1'b1;
    core_cycles(2);
    wait_ps(3000);
    pixel_level[7] = 1'b0;
    while (core_edges_since_release < FIRST_PIXEL_EDGE - 1) @(posedge core_clk);
    wait_ps(3000);
    pixel_level[14] = 1'b1;
    core_cycles(3);
    for (int p = 0; p < NUM_PIXELS; p++) pixel_level[p] = 1'b0;
    for (int p = 0; p < NUM_PIXELS; p++) if (p != 7) model.ambient[p] = 1;
    wait_first_command();
    for (int p = 0; p < NUM_PIXELS; p++) check_ambient(p);

    // Ambient counters past 16 bits. A snapshot holds bits [23:16], so only
    // such a count shows that the AMBIENT_LO read loaded it. Pixel p rises
    // 65,536 + 3p times, so that the low halves differ between pixels.
    begin
      int rises[NUM_PIXELS];
      for (int p = 0; p < NUM_PIXELS; p++) rises[p] = 65536 + 3 * p;
      toggle_pixels(rises);
      core_cycles(4);
      for (int p = 0; p < NUM_PIXELS; p++) check_ambient_snapshot(p, 8'h00);
    end
  endtask

  // --------------------------------------------------------------------------
  // resets at their minimum length, alone, together and inside transfers
  // --------------------------------------------------------------------------
  task automatic start_random_traffic(int period, int shots, logic [5:0] enable);
    configure(period, shots, enable, 3, 2, 4);
    random_traffic(6'h3F, 4, 2, 128, 0);
    start_run();
  endtask

  // a random phase against both clocks before a reset
  task automatic random_phase();
    wait_ps(longint'($urandom_range(0, 9999)));
  endtask

  task automatic both_resets_pulse();
    assert_link_reset();
    assert_core_reset();
    fork
      begin
        wait_ps(LINK_RESET_PS);
        release_link_reset();
      end
      begin
        wait_ps(CORE_RESET_PS);
        release_core_reset();
      end
    join
  endtask

  task automatic run_reset_length();
    logic [15:0] value;
    bit          ok;
    int          frame;

    // core reset alone from a random state
    start_random_traffic(64, 2, 6'h3F);
    core_cycles($urandom_range(2000, 6000));
    random_phase();
    core_reset_pulse(CORE_RESET_PS);
    wait_first_command();
    check_register(REG_ID, CHIP_ID);
    check_register(REG_FRAME_SHOTS, 16'd16);
    wait_clear();
    start_random_traffic(64, 2, 6'h3F);
    wait_frame(1, 200_000);

    // link reset alone at a random time
    core_cycles($urandom_range(100, 3000));
    random_phase();
    link_reset_pulse(LINK_RESET_PS);
    wait_first_command();
    check_register(REG_ID, CHIP_ID);
    wait_next_frame(200_000);
    check_lost_frames();

    // TAP reset alone
    tck_reset_pulse(TCK_RESET_PS);
    jtag_after_reset();
    check_idcode("after a minimum trst_n");

    // all three together
    core_cycles($urandom_range(100, 3000));
    random_phase();
    trst_n = 1'b0;
    tms    = 1'b1;
    both_resets_pulse();
    wait_ps(TCK_RESET_PS - CORE_RESET_PS);
    trst_n = 1'b1;
    tck_edges_since_release = 0;
    wait_first_command();
    check_register(REG_ID, CHIP_ID);
    check_register(REG_SHOT_PERIOD, 16'd256);
    jtag_after_reset();
    check_idcode("after all resets");
    wait_clear();
    start_random_traffic(64, 2, 6'h3F);
    wait_frame(1, 200_000);
    quiesce();
    fresh_start();

    // a command sent while the link side is in reset is discarded
    begin
      logic [3:0] nibbles[$];
      nibbles.delete();
      encode_write(REG_FRAME_SHOTS, 16'hBEEF, nibbles);
      assert_link_reset();
      foreach (nibbles[i]) nibble_queue.push_back(nibbles[i]);
      wait_ps(LINK_RESET_PS);
      nibble_queue.delete();
      release_link_reset();
      wait_first_command();
      check_model_register(REG_FRAME_SHOTS);
    end

    // link reset in each cycle of a command transfer
    for (int k = 0; k < 16; k++) begin
      logic [3:0]  nibbles[$];
      logic [15:0] old_value;
      logic [15:0] new_value;
      old_value = model.reg_frame_shots[15:0];
      new_value = 16'h1000 + k;
      nibbles.delete();
      encode_write(REG_FRAME_SHOTS, new_value, nibbles);
      foreach (nibbles[i]) nibble_queue.push_back(nibbles[i]);
      link_cycles(k);
      random_phase();
      link_reset_pulse(LINK_RESET_PS);
      wait_first_command();
      read_register(REG_FRAME_SHOTS, value, ok);
      if (!ok) fail($sformatf("no answer after a link reset in command cycle %0d", k));
      else if (value != old_value && value != new_value) fail($sformatf("FRAME_SHOTS 0x%04h after a link reset in command cycle %0d", value, k));
      model.reg_frame_shots = value;
      write_register(REG_FRAME_SHOTS, 16'h2000 + k);
      check_model_register(REG_FRAME_SHOTS);
      check_model_register(REG_SHOT_PERIOD);
    end

    // Core reset, and both resets, in each cycle of a command transfer. The
    // host goes on sending through a core reset alone, and the write takes
    // effect only if it completes once the link sees the core out of reset.
    for (int k = 0; k < 24; k++) begin
      logic [3:0]  nibbles[$];
      nibbles.delete();
      encode_write(REG_FRAME_SHOTS, 16'h3000 + k, nibbles);
      foreach (nibbles[i]) nibble_queue.push_back(nibbles[i]);
      link_cycles(k % 12);
      random_phase();
      if (k < 12) core_reset_pulse(CORE_RESET_PS);
      else both_resets_pulse();
      while (nibble_queue.size() > 0) @(negedge link_clk);
      wait_first_command();
      read_register(REG_FRAME_SHOTS, value, ok);
      if (!ok) fail($sformatf("no answer after a core reset in command cycle %0d", k));
      else if (value != 16'd16 && (k >= 12 || value != 16'h3000 + k)) fail($sformatf("FRAME_SHOTS 0x%04h after a core reset in command cycle %0d", value, k));
      if (ok) model.reg_frame_shots = value;
      write_register(REG_SHOT_PERIOD, 16'h0040 + k);
      check_model_register(REG_SHOT_PERIOD);
      check_model_register(REG_GROUP_ENABLE);
      check_model_register(REG_BAD_COMMANDS);
    end
    wait_clear();

    // link reset and core reset in each cycle of a register response
    for (int k = 0; k < 40; k++) begin
      logic [3:0] nibbles[$];
      write_register(REG_SHOT_PERIOD, 16'h0100 + k);
      write_register(REG_FRAME_SHOTS, 16'h0200 + k);
      register_words.delete();
      nibbles.delete();
      encode_read(REG_SHOT_PERIOD, nibbles);
      send_nibbles(nibbles);
      link_cycles(k % 20);
      random_phase();
      if (k < 20) link_reset_pulse(LINK_RESET_PS);
      else core_reset_pulse(CORE_RESET_PS);
      wait_first_command();
      if (register_words.size() > 0) expect_equal("answer before the reset", register_words[0], 16'h0100 + k);
      check_model_register(REG_FRAME_SHOTS);
      if (k < 20) check_lost_frames();
    end
    wait_clear();

    // link reset at chosen words of a frame packet
    configure(32, 1, 6'h01, 3, 2, 4);
    random_traffic(6'h01, 3, 1, 32, 0);
    start_run();
    for (int i = 0; i < 10; i++) begin
      int words[10];
      words = '{0, 1, 2, 3, 5, 8, 300, 509, 510, 511};
      frame = next_frame + 1;
      wait_packet_word(frame, words[i]);
      random_phase();
      link_reset_pulse(LINK_RESET_PS);
      wait_first_command();
      wait_next_frame(100_000);
      check_lost_frames();
    end

    // core reset at chosen words of a frame packet
    for (int i = 0; i < 4; i++) begin
      int words[4];
      words = '{1, 8, 200, 511};
      wait_packet_word(next_frame, words[i]);
      random_phase();
      core_reset_pulse(CORE_RESET_PS);
      wait_first_command();
      check_register(REG_LOST_FRAMES, 16'd0);
      wait_clear();
      configure(32, 1, 6'h01, 3, 2, 4);
      start_run();
      wait_frame(1, 100_000);
    end
    settle_frames();
    check_lost_frames();
    check_counters();

    // Core reset swept across the crossing of a header-only packet, which
    // the link holds for three cycles before it sends it
    for (int k = 0; k < 10; k++) begin
      longint swap_ps;
      fresh_start();
      configure(16, 1, 6'h00, 2, 2, 4);
      start_run();
      wait_shot_of_frame(0, 1);
      swap_ps = model.edge_time(model.shot_edge[0] + FRAME_GUARD);
      wait_ps(swap_ps - LINK_PERIOD_PS + k * LINK_PERIOD_PS + longint'($urandom_range(0, 9999)) - now_ps());
      core_reset_pulse(CORE_RESET_PS);
      wait_first_command();
      link_cycles(100);
    end
    wait_clear();
  endtask

  // --------------------------------------------------------------------------
  // MBIST through JTAG
  // --------------------------------------------------------------------------
  task automatic run_mbist();
    bit passed;
    int first_frame;
    int first_shot;

    // MBIST starts only with the chip stopped and drained, after frames
    // that used both banks
    configure(64, 2, 6'h3F, 3, 2, 4);
    random_traffic(6'h3F, 4, 2, 64, 0);
    start_run();
    wait_frame(1, 200_000);
    write_register(REG_CONTROL, 16'h0000);
    settle_frames();
    check_counters();
    check_stopped_status();
    write_register(REG_GROUP_ENABLE, 16'h0000);
    jtag_idle(1);
    mbist_windows_done = 0;
    fork
      mark_mbist_windows();
    join_none

    // Review case 34: run and every group enable are written during the
    // run, so the first frame is due as soon as MBIST ends. It must wait
    // for the clear after MBIST, or the events of its first shot would be
    // counted in EVENTS and then cleared from the bank.
    first_frame = model.frame_index + 1;
    first_shot  = model.shot_edge.size();
    pattern     = PATTERN_RANDOM;
    mbist_run(passed, 1, '0, 6'h3F);
    expect_equal("MBIST passed", passed, 1);
    check_register(REG_MBIST_STATUS, 16'h0001);
    check_register(REG_MBIST_FAIL_LO, 16'h0000);
    check_register(REG_MBIST_FAIL_HI, 16'h0000);
    wait_clear();
    checks++;
    if (!mbist_windows_done) fail("the MBIST run and the clear after it were not marked");

    // the first frames after MBIST carry events and are exact
    wait_frame(first_frame + 2, 200_000);
    write_register(REG_CONTROL, 16'h0000);
    checks++;
    if (model.shot_edge.size() <= first_shot) begin
      fail("no shot after MBIST");
    end else if (model.shot_edge[first_shot] <= mbist_end_edge + 512) begin
      fail($sformatf("first shot after MBIST in cycle %0d, A_BIST_EN fell in cycle %0d, before the 512-cycle clear ended", model.shot_edge[first_shot], mbist_end_edge));
    end
    expect_equal("frame of the first shot after MBIST", model.shot_frame[first_shot], first_frame);
    checks++;
    if (model.frames[first_frame].events == 0) fail("no event in the first frame after MBIST");
    settle_frames();
    check_counters();
    check_stopped_status();

    // Faults in the macro model. A stuck cell is read wrong through both
    // ports, and a stuck read data bit through its own port alone. Each
    // sets the sticky fail bits of its macro and port only, although later
    // reads of the same port pass.
    begin
      logic [23:0] expected;
      sram_faults.delete();
      sram_faults.push_back('{macro: 10, port: -1, address: 300, bit_index: 6, value: 1'b1});
      sram_faults.push_back('{macro: 5, port: 0, address: 0, bit_index: 11, value: 1'b0});
      sram_faults.push_back('{macro: 0, port: 1, address: 0, bit_index: 2, value: 1'b1});
      expected     = '0;
      expected[20] = 1'b1;
      expected[21] = 1'b1;
      expected[10] = 1'b1;
      expected[1]  = 1'b1;
      jtag_idle(1);
      mbist_run(passed, 0, expected);
      expect_equal("MBIST fail bits of the injected faults", passed, 1);
      check_register(REG_MBIST_STATUS, 16'h0003);
      check_register(REG_MBIST_FAIL_LO, expected[15:0]);
      check_register(REG_MBIST_FAIL_HI, {8'h00, expected[23:16]});

      // the next run clears the fail bits
      sram_faults.delete();
      wait_clear();
      mbist_run(passed);
      expect_equal("MBIST passed after the faults were removed", passed, 1);
      check_register(REG_MBIST_STATUS, 16'h0001);
      check_register(REG_MBIST_FAIL_LO, 16'h0000);
      check_register(REG_MBIST_FAIL_HI, 16'h0000);
      wait_clear();
    end
  endtask

  // Every group gate is open through the MBIST run, from 10 edges after
  // A_BIST_EN of macro 0 rises, and through the clear after it, from 20 to
  // 480 edges after A_BIST_EN falls, which is two edges before mbist_active.
  bit     mbist_windows_done;
  longint mbist_end_edge;

  task automatic mark_mbist_windows();
    longint      rises;
    longint      falls;
    clock_mark_t first;
    clock_mark_t last;
    rises = sram_bist_enable_rises[0];
    falls = sram_bist_enable_falls[0];
    while (sram_bist_enable_rises[0] == rises) @(posedge core_clk);
    core_cycles(10);
    mark_clocks(first);
    core_cycles(4000);
    mark_clocks(last);
    expect_macro_clocks("in the MBIST run", 6'h3F, CLOCK_OPEN, first, last);
    expect_converter_clocks("in the MBIST run", 6'h3F, CLOCK_OPEN, first, last);
    while (sram_bist_enable_falls[0] == falls) @(posedge core_clk);
    mbist_end_edge = core_edge;
    core_cycles(20);
    mark_clocks(first);
    core_cycles(460);
    mark_clocks(last);
    expect_macro_clocks("in the clear after MBIST", 6'h3F, CLOCK_OPEN, first, last);
    mbist_windows_done = 1;
  endtask

  // --------------------------------------------------------------------------
  // JTAG TAP
  // --------------------------------------------------------------------------
  task automatic run_jtag();
    logic [3:0]  captured_ir;
    logic [63:0] captured;
    logic [25:0] status;
    bit          passed;

    jtag_idle(1);
    check_idcode("after trst_n");
    jtag_tms_reset();
    check_idcode("after five TMS ones");

    jtag_shift_ir(IR_BYPASS, captured_ir);
    expect_equal("IR capture value", captured_ir[1:0], 2'b01);
    jtag_shift_dr(17, {47'd0, 17'h1A5C3}, captured);
    expect_equal("BYPASS capture bit", captured[0], 1'b0);
    expect_equal("BYPASS one-bit delay", captured[16:1], 16'hA5C3);

    jtag_shift_ir(4'b0110, captured_ir);
    expect_equal("IR capture value again", captured_ir[1:0], 2'b01);
    jtag_shift_dr(9, {55'd0, 9'h0C5}, captured);
    expect_equal("unused code acts as BYPASS", captured[8:0], {8'hC5, 1'b0});

    jtag_shift_ir(IR_IDCODE, captured_ir);
    check_idcode("selected by instruction");

    mbist_status(status);
    expect_equal("MBIST status before a run", status, 26'd0);
    mbist_run(passed);
    expect_equal("MBIST passed", passed, 1);
    mbist_status(status);
    expect_equal("MBIST status after a run", status, 26'd1);
    check_register(REG_MBIST_STATUS, 16'h0001);

    // a TAP reset after a run starts no new one
    tck_reset_pulse(TCK_RESET_PS);
    jtag_after_reset();
    core_cycles(300);
    check_register(REG_MBIST_STATUS, 16'h0001);
    check_register(REG_STATUS, 16'h0000);
  endtask

  // --------------------------------------------------------------------------
  // registers, group enables, window, threshold and strobe
  // --------------------------------------------------------------------------
  task automatic run_config();
    logic [3:0]  nibbles[$];
    logic [15:0] value;
    bit          ok;
    int          old_value;
    int          widths[7][3];

    // reset values
    check_register(REG_ID, CHIP_ID);
    check_register(REG_CONTROL, 16'h0000);
    check_register(REG_GROUP_ENABLE, 16'h003F);
    check_register(REG_SHOT_PERIOD, 16'd256);
    check_register(REG_FRAME_SHOTS, 16'd16);
    check_register(REG_LASER, 16'h0040);
    for (int g = 0; g < NUM_GROUPS; g++) check_register(REG_GROUP_CONFIG + g, group_config_value(HISTORY_DEPTH < 8 ? HISTORY_DEPTH : 8, 2));
    check_register(REG_STATUS, 16'h0000);
    for (int a = REG_LOST_FRAMES; a <= REG_BAD_COMMANDS; a++) check_register(a, 16'h0000);
    check_register(REG_MBIST_STATUS, 16'h0000);
    check_register(REG_MBIST_FAIL_LO, 16'h0000);
    check_register(REG_MBIST_FAIL_HI, 16'h0000);
    check_register(REG_AMBIENT, 16'h0000);
    check_register(REG_AMBIENT + 71, 16'h0000);
    for (int i = 0; i < 7; i++) begin
      logic [7:0] unknown[7];
      unknown = '{8'h06, 8'h16, 8'h27, 8'h30, 8'h3F, 8'h88, 8'hFF};
      check_register(unknown[i], 16'h0000);
    end

    // Commands back to back, with no idle nibble between them, all take
    // effect in order, and a read after a write returns the new value.
    nibbles.delete();
    for (int g = 0; g < NUM_GROUPS; g++) encode_write(REG_GROUP_CONFIG + g, group_config_value(7 - g, g + 1), nibbles);
    encode_write(REG_SHOT_PERIOD, 16'h0155, nibbles);
    encode_write(REG_FRAME_SHOTS, 16'h0009, nibbles);
    encode_write(REG_SHOT_PERIOD, 16'h0166, nibbles);
    encode_read(REG_SHOT_PERIOD, nibbles);
    register_words.delete();
    send_nibbles(nibbles);
    for (int g = 0; g < NUM_GROUPS; g++) model.write_register(REG_GROUP_CONFIG + g, group_config_value(7 - g, g + 1));
    model.write_register(REG_SHOT_PERIOD, 16'h0155);
    model.write_register(REG_FRAME_SHOTS, 16'h0009);
    model.write_register(REG_SHOT_PERIOD, 16'h0166);
    link_cycles(60);
    expect_equal("answers to a read right behind writes", register_words.size(), 1);
    if (register_words.size() > 0) expect_equal("read right behind a write of its register", register_words[0], 16'h0166);
    for (int g = 0; g < NUM_GROUPS; g++) check_model_register(REG_GROUP_CONFIG + g);
    check_model_register(REG_FRAME_SHOTS);

    // writes and read-back
    write_register(REG_SHOT_PERIOD, 16'h0123);
    write_register(REG_FRAME_SHOTS, 16'h0007);
    write_register(REG_LASER, 16'h00A1);
    write_register(REG_GROUP_ENABLE, 16'h0015);
    for (int g = 0; g < NUM_GROUPS; g++) write_register(REG_GROUP_CONFIG + g, group_config_value(g + 1, g % 5 + 2));
    check_model_register(REG_SHOT_PERIOD);
    check_model_register(REG_FRAME_SHOTS);
    check_model_register(REG_LASER);
    check_model_register(REG_GROUP_ENABLE);
    for (int g = 0; g < NUM_GROUPS; g++) check_model_register(REG_GROUP_CONFIG + g);

    // read-only and unknown addresses
    write_register(REG_ID, 16'h1234);
    write_register(REG_STATUS, 16'hFFFF);
    check_register(REG_ID, CHIP_ID);
    check_model_register(REG_BAD_COMMANDS);
    write_register(8'h7E, 16'h5555);
    check_model_register(REG_BAD_COMMANDS);

    // an unknown opcode nibble is ignored
    nibbles.delete();
    nibbles.push_back(4'h3);
    nibbles.push_back(4'h0);
    nibbles.push_back(4'h0);
    send_nibbles(nibbles);
    check_register(REG_ID, CHIP_ID);
    check_model_register(REG_BAD_COMMANDS);

    // group enable, window and threshold changed in the middle of a frame
    fresh_start();
    configure(64, 4, 6'h3F, 3, 2, 4);
    random_traffic(6'h3F, 5, 2, 64, 0);
    start_run();
    wait_shot_of_frame(1, 1);
    write_register(REG_GROUP_ENABLE, 16'h002D);
    write_register(REG_GROUP_CONFIG + 2, group_config_value(1, 3));
    write_register(REG_GROUP_CONFIG + 5, group_config_value(5, 4));
    wait_shot_of_frame(2, 1);
    expect_equal("mask of frame 1", model.frames[1].mask, 6'h3F);
    expect_equal("mask of frame 2", model.frames[2].mask, 6'h2D);
    wait_shot_of_frame(3, 1);
    write_register(REG_GROUP_ENABLE, 16'h003F);
    write_register(REG_GROUP_CONFIG + 0, group_config_value(8, 6));
    write_register(REG_GROUP_CONFIG + 3, group_config_value(0, 0));
    write_register(REG_SHOT_PERIOD, 16'd80);
    write_register(REG_FRAME_SHOTS, 16'd3);

    // a second read while one is outstanding is dropped and counted
    wait_packet_word(2, 10);
    register_words.delete();
    nibbles.delete();
    encode_read(REG_SHOT_PERIOD, nibbles);
    encode_read(REG_FRAME_SHOTS, nibbles);
    send_nibbles(nibbles);
    model.bad_commands++;
    wait_frame(3, 200_000);
    link_cycles(200);
    expect_equal("answers to two overlapping reads", register_words.size(), 1);
    if (register_words.size() > 0) expect_equal("answer to the first read", register_words[0], model.reg_shot_period);
    wait_frame(4, 200_000);
    expect_equal("mask of frame 4", model.frames[4].mask, 6'h3F);
    expect_equal("shots of frame 4", model.frames[4].shots, 3);
    expect_equal("shots of frame 3", model.frames[3].shots, 4);
    settle_frames();
    check_counters();
    check_model_register(REG_GROUP_CONFIG + 3);

    // SHOT_PERIOD below its floor acts as 16, so that no more than one
    // shot starts between an edge and its done
    fresh_start();
    configure(8, 3, 6'h3F, 3, 2, 4);
    random_traffic(6'h3F, 2, 1, 16, 0);
    start_run();
    wait_frame(1, 100_000);
    write_register(REG_CONTROL, 16'h0000);
    settle_frames();
    check_counters();
    check_stopped_status();

    // Coincidences before the first frame after a core reset are not
    // counted anywhere, since the groups take their enables at a frame
    // start. Events at coarse times above 127 are dropped and counted in
    // DROP_RANGE.
    fresh_start();
    for (int g = 0; g < NUM_GROUPS; g++) begin
      longint t;
      t = model.edge_time(core_edge + 10 + 8 * g) + 3000;
      void'(model.add_rise(6 * g, t));
      void'(model.add_rise(6 * g + 1, t + 100));
    end
    ->drive_event;
    core_cycles(120);
    configure(200, 2, 6'h3F, 2, 2, 4);
    begin
      int first;
      first = model.shot_edge.size();
      for (int s = first; s < first + 2; s++) begin
        for (int g = 0; g < NUM_GROUPS; g++) begin
          add_directed(s, 6 * g + 2, 130 + 10 * g, 3000);
          add_directed(s, 6 * g + 3, 130 + 10 * g, 3100);
          add_directed(s, 6 * g + 4, 120 + g, 5000);
          add_directed(s, 6 * g + 5, 120 + g, 5100);
        end
      end
    end
    start_run();
    wait_frame(0, 100_000);
    write_register(REG_CONTROL, 16'h0000);
    settle_frames();
    expect_equal("model range drops", model.drop_range, 2 * NUM_GROUPS);
    check_counters();

    // strobe width, clipped by the shot period, and the strobe enable
    widths = '{'{0, 64, 2}, '{1, 64, 2}, '{5, 64, 5}, '{15, 64, 15}, '{15, 8, 14}, '{15, 17, 15}, '{9, 10, 9}};
    for (int i = 0; i < 7; i++) begin
      fresh_start();
      configure(widths[i][1], 2, 6'h3F, 3, 2, widths[i][0]);
      start_run();
      old_value = strobe_pulses;
      while (strobe_pulses < old_value + 3) @(posedge core_clk);
      @(negedge laser_strobe);
      #1ps;
      expect_equal($sformatf("strobe width %0d at period %0d", widths[i][0], widths[i][1]), strobe_last_width, widths[i][2]);
    end

    // LASER fields apply from the next frame, except that clearing
    // strobe_enable stops the strobe from the next shot on. Frames with no
    // group drain at once, so every frame lasts 2 periods and the guard, and
    // the shots stay predictable while the strobe is off.
    fresh_start();
    configure(64, 3, 6'h00, 3, 2, 9);
    start_run();
    wait_shot_of_frame(0, 1);
    core_cycles(20);
    write_register(REG_LASER, 16'h0031);
    wait_shot_of_frame(0, 3);
    @(negedge laser_strobe);
    #1ps;
    expect_equal("strobe width after a write in the same frame", strobe_last_width, 9);
    wait_shot_of_frame(1, 1);
    @(negedge laser_strobe);
    #1ps;
    expect_equal("strobe width in the frame after the write", strobe_last_width, 3);
    core_cycles(20);
    shots_followed         = 0;
    unknown_frames_allowed = 1;
    write_register(REG_LASER, 16'h0030);
    old_value = strobe_pulses;
    core_cycles(2 * 64 + 20);
    expect_equal("strobe pulses after the strobe was disabled mid-frame", strobe_pulses, old_value);

    // strobe_enable set again in the middle of frame 2 acts from frame 3
    begin
      longint frame_length;
      longint frame1_start;
      frame_length = 2 * 64 + FRAME_GUARD;
      frame1_start = model.shot_edge[model.shot_edge.size() - 1];
      wait_ps(model.edge_time(frame1_start + frame_length + 70) - now_ps());
      write_register(REG_LASER, 16'h0031);
      old_value = strobe_pulses;
      while (strobe_pulses == old_value && now_ps() < model.edge_time(frame1_start + 3 * frame_length + 10)) @(posedge core_clk);
      #1ps;
      expect_equal("first strobe after strobe_enable set mid-frame", strobe_rise_edge, frame1_start + 2 * frame_length);
    end
    write_register(REG_LASER, 16'h0030);
    core_cycles(3 * (2 * 64 + FRAME_GUARD));
    old_value = strobe_pulses;
    core_cycles(200);
    expect_equal("strobe pulses with the strobe disabled", strobe_pulses, old_value);
    read_register(REG_STATUS, value, ok);
    if (!ok) fail("no answer to the read of STATUS");
    else expect_equal("STATUS running and MBIST bits", value & 16'h0009, 16'h0001);
    quiesce();

    group_enables_at_frame_boundaries();
    thresholds_at_their_limit();
  endtask

  // Thresholds 2 to 7, one per group, with a one-cycle window. Exactly the
  // effective threshold of edges in one cycle fires the group, one edge
  // fewer does not.
  task automatic thresholds_at_their_limit();
    int shot;
    configure(64, 1, 6'h3F, 1, 2, 4);
    for (int g = 0; g < NUM_GROUPS; g++) write_register(REG_GROUP_CONFIG + g, group_config_value(1, 2 + g));
    shot = model.shot_edge.size();
    for (int g = 0; g < NUM_GROUPS; g++) begin
      int level;
      level = effective_threshold(2 + g);
      for (int k = 0; k < level; k++) add_directed(shot, 6 * g + k, 4 + 4 * g, safe_position());
      for (int k = 0; k < level - 1; k++) add_directed(shot, 6 * g + k, 34 + 4 * g, safe_position());
    end
    start_run();
    wait_shot_of_frame(model.frame_index + 1, 1);
    write_register(REG_CONTROL, 16'h0000);
    settle_frames();
    directed.delete();
    for (int g = 0; g < NUM_GROUPS; g++) begin
      expect_equal($sformatf("model events of group %0d at threshold %0d", g, 2 + g), model.frames[model.frame_index].bin_sum(g), 1);
    end
    check_counters();
  endtask

  // One edge a cycle on pixels 12 to 15 until the host sends the last
  // nibble of a command, which starts the frame some cycles later.
  longint early_detection;

  task automatic early_edges();
    int     k;
    longint t;
    k = 0;
    while (nibble_queue.size() != 1) begin
      @(negedge core_clk);
      t = model.edge_time(core_edge) + 5600;
      checks++;
      if (!model.is_safe(t) || !model.add_rise(12 + k % 4, t)) fail("early edge refused");
      early_detection = core_edge + 2;
      ->drive_event;
      k++;
    end
  endtask

  function automatic int coarse_sum(int frame, int group, int coarse);
    int sum;
    sum = 0;
    for (int b = 4 * coarse; b < 4 * coarse + 4; b++) sum += model.frames[frame].low[group][b];
    return sum;
  endfunction

  // Frame 0 starts from idle with groups 0 and 2, and frame 1 follows at once
  // with groups 0 and 3. Group 3 is enabled while group 0 runs, and group 2
  // is parked after the drain of its last bank. The first event of each
  // enabled group lands in its histogram, and edges detected before the
  // enable leave no history, so a single edge early in the frame does not
  // fire. No edge is detected in cycle L, the first cycle of a frame, which
  // the RTL counts for the new frame and the model for the old one.
  task automatic group_enables_at_frame_boundaries();
    int          first;
    clock_mark_t start_mark;
    clock_mark_t end_mark;

    fresh_start();
    shots_followed         = 1;
    unknown_frames_allowed = 0;
    configure(160, 2, 6'h05, 16, 2, 4);
    first = model.shot_edge.size();

    // group 0: first event at coarse time 0 of frame 0, then one a shot
    add_directed(first, 0, 0, 3000);
    add_directed(first, 1, 0, 3100);
    for (int s = first; s < first + 4; s++) begin
      add_directed(s, 2, 40, 3000);
      add_directed(s, 3, 40, 3100);
    end

    // group 2: edges up to the run command, a single edge at coarse time 0
    // and its first event at coarse time 30 of frame 0
    add_directed(first, 16, 0, 3000);
    add_directed(first, 12, 30, 3000);
    add_directed(first, 13, 30, 3100);

    // group 3: edges detected in cycles L-4 to L-1 of frame 1, a single
    // edge in cycle L+1 and its first event at coarse time 0
    add_directed(first + 1, 18, 154, 3000);
    add_directed(first + 1, 19, 155, 3000);
    add_directed(first + 1, 20, 156, 3000);
    add_directed(first + 1, 21, 157, 3000);
    add_directed(first + 1, 22, 159, 3000);
    add_directed(first + 2, 18, 0, 3000);
    add_directed(first + 2, 19, 0, 3100);

    exact_frame_gap = 1;
    fork
      early_edges();
    join_none
    core_cycles(8);
    start_run();
    wait_shot_of_frame(0, 1);
    checks++;
    if (early_detection >= model.shot_edge[first] || early_detection < model.shot_edge[first] - 13) begin
      fail($sformatf("last early edge of group 2 detected in cycle %0d, frame 0 starts in cycle %0d", early_detection, model.shot_edge[first]));
    end
    write_register(REG_GROUP_ENABLE, 16'h0009);
    wait_shot_of_frame(1, 1);
    exact_frame_gap = 0;
    write_register(REG_CONTROL, 16'h0000);
    expect_equal("mask of frame 0", model.frames[0].mask, 6'h05);
    expect_equal("mask of frame 1", model.frames[1].mask, 6'h09);

    // group 2 drains its last bank, words 513 to 1024 of frame 0, with its
    // gate open, and is then parked
    wait_packet_word(0, 533);
    mark_clocks(start_mark);
    wait_packet_word(0, 1003);
    mark_clocks(end_mark);
    expect_macro_clocks("while parked group 2 drains its last bank", 6'h04, CLOCK_OPEN, start_mark, end_mark);
    wait_frame(0, 100_000);
    core_cycles(100);
    mark_clocks(start_mark);
    core_cycles(400);
    mark_clocks(end_mark);
    expect_macro_clocks("after group 2 was drained and parked", 6'h06, CLOCK_STOPPED, start_mark, end_mark);
    expect_macro_clocks("while groups 0 and 3 drain frame 1", 6'h09, CLOCK_RUNNING, start_mark, end_mark);

    settle_frames();
    directed.delete();
    expect_equal("model events of group 0 at coarse time 0 of frame 0", coarse_sum(0, 0, 0), 1);
    expect_equal("model events of group 2 in frame 0", model.frames[0].bin_sum(2), 1);
    expect_equal("model events of group 3 at coarse time 0 of frame 1", coarse_sum(1, 3, 0), 1);
    expect_equal("model events of group 3 in frame 1", model.frames[1].bin_sum(3), 1);
    expect_equal("model range drops", model.drop_range, 0);
    check_counters();
  endtask

  // --------------------------------------------------------------------------
  // same-bin bursts and saturation of a bin
  // --------------------------------------------------------------------------
  task automatic run_saturation();
    logic [15:0] value;
    bit          ok;
    int          total;
    int          last;

    // One bin hit on consecutive cycles (even frames) and two cycles apart
    // (odd frames). Only a late-resolving synchronizer makes such pairs, so
    // their count also shows that the model resolved late. Three hits in a
    // row cannot be made, since a group has two converters busy four cycles.
    configure(64, 6, 6'h3F, 2, 2, 4);
    pattern        = PATTERN_BURST;
    pattern_groups = 6'h3F;
    start_run();
    wait_frame(3, 200_000);
    quiesce();
    last = model.frame_index;
    wait_frame(last, 200_000);
    total = 0;
    for (int f = 0; f <= last; f++) if (frame_received.exists(f)) total += frame_sum[f];
    read_register(REG_EVENTS, value, ok);
    expect_equal("EVENTS against the bin sums", value, total);
    begin
      int pairs[2];
      pairs = '{0, 0};
      for (int f = 0; f <= last; f++) begin
        if (frame_received.exists(f)) pairs[f % 2] += frame_sum[f] - model.frames[f].events;
      end
      $display("FIGURE same_bin_pairs %0d", pairs[0]);
      $display("FIGURE same_bin_pairs_two_apart %0d", pairs[1]);
      if (pairs[0] <= 0) fail("no burst gave two increments to one bin on consecutive cycles: the synchronizer model never resolved late");
      if (pairs[1] <= 0) fail("no burst gave two increments to one bin two cycles apart");
    end
    if (total - model.events > bursts) fail("more increments than the bursts allow");
    check_model_register(REG_DROP_AGE);
    check_model_register(REG_DROP_BUSY);
    check_model_register(REG_DROP_RANGE);

    // A bin saturates only after more than 32,767 shots of at least 16
    // cycles in one frame, since it takes two events a shot at most, which
    // is beyond the simulation budget. The event counter saturates after
    // 43,700 cycles of full load.
    fresh_start();
    configure(128, 400, 6'h3F, 2, 2, 4);
    pattern        = PATTERN_FULL;
    pattern_groups = 6'h3F;
    start_run();
    wait_shot_of_frame(0, 360);
    read_register(REG_EVENTS, value, ok);
    if (!ok) fail("no answer to the read of EVENTS");
    else expect_equal("EVENTS saturated", value, 16'hFFFF);
    expect_equal("model EVENTS saturated", model.events, 16'hFFFF);
    check_model_register(REG_DROP_BUSY);
  endtask

  // --------------------------------------------------------------------------
  // converter contention and dropped requests
  // --------------------------------------------------------------------------
  task automatic run_contention();
    configure(96, 3, 6'h3F, 4, 2, 4);
    random_traffic(6'h3F, 18, 6, 48, 0);
    start_run();
    wait_frame(2, 300_000);
    settle_frames();
    check_counters();
    $display("FIGURE drop_busy %0d", model.drop_busy);
    $display("FIGURE waited_grants %0d", model.grants_waited);
    if (model.drop_busy == 0) fail("contention run dropped no request");
    if (model.grants_waited == 0) fail("contention run granted no waiting request");

    // Overload with one-cycle windows: all groups fire together far above
    // the converter limit, so the ring order decides every cycle.
    write_register(REG_CONTROL, 16'h0000);
    settle_frames();
    configure(96, 6, 6'h3F, 1, 2, 4);
    random_traffic(6'h3F, 30, 0, 64, 0);
    start_run();
    wait_frame(model.frame_index + 1, 100_000);
    write_register(REG_CONTROL, 16'h0000);
    settle_frames();
    check_counters();
    $display("FIGURE overload_drop_busy %0d", model.drop_busy);

    // counters_clear clears the drop and event counters but not
    // BAD_COMMANDS, and ambient_clear the ambient counters
    write_register(8'h30, 16'h0001);
    write_register(REG_CONTROL, 16'h0007);
    check_counters();
    for (int p = 0; p < NUM_PIXELS; p += 7) check_ambient(p);
    check_model_register(REG_CONTROL);

    // The ring pointer after a lone grant, for every ring position. Group w
    // takes converter w-1 while its own is busy, which moves the pointer to
    // w+1. One cycle later groups w+1 and w both need converter w, and only
    // the pointer decides which is served and which waits and is dropped.
    write_register(REG_CONTROL, 16'h0000);
    settle_frames();
    configure(128, 1, 6'h3F, 1, 2, 4);
    begin
      int shot;
      int drops;
      int frame;
      shot  = model.shot_edge.size();
      drops = model.drop_busy;
      frame = model.frame_index + 1;
      for (int w = 0; w < NUM_GROUPS; w++) begin
        int prior;
        int later;
        int c;
        prior = (w + NUM_GROUPS - 1) % NUM_GROUPS;
        later = (w + 1) % NUM_GROUPS;
        c     = 4 + 20 * w;
        add_request(shot, prior, 0, c);
        add_request(shot, w, 0, c + 1);
        add_request(shot, later, 0, c + 2);
        add_request(shot, prior, 2, c + 3);
        add_request(shot, w, 2, c + 4);
        add_request(shot, later, 2, c + 5);
        add_request(shot, w, 4, c + 5);
      end
      start_run();
      wait_shot_of_frame(frame, 1);
      write_register(REG_CONTROL, 16'h0000);
      settle_frames();
      expect_equal("requests dropped by the ring order", model.drop_busy - drops, NUM_GROUPS);
      check_counters();
    end
  endtask

  // --------------------------------------------------------------------------
  // review cases
  // --------------------------------------------------------------------------
  function automatic void add_directed(int shot, int pixel_index, int coarse, longint where);
    directed.push_back('{shot: shot, pixel: pixel_index, coarse: coarse, where_ps: where});
  endfunction

  // two edges of one group in one cycle, a request at threshold 2
  function automatic void add_request(int shot, int group, int first_pixel, int coarse);
    add_directed(shot, 6 * group + first_pixel, coarse, safe_position());
    add_directed(shot, 6 * group + first_pixel + 1, coarse, safe_position());
  endfunction

  typedef struct {
    int shot;
    int group;
    int bin;
  } burst_bin_t;

  burst_bin_t burst_bins[$];

  task automatic run_review();
    logic [15:0] value;
    logic [15:0] expected;
    bit          ok;
    longint      where;
    int          pulses;

    configure(100, 4, 6'h3F, 2, 2, 4);
    write_register(REG_GROUP_CONFIG + 0, group_config_value(8, 2));
    write_register(REG_GROUP_CONFIG + 2, group_config_value(3, 2));

    // late-resolving edges, uncontended, in shots 0 and 3
    for (int s = 0; s < 2; s++) begin
      for (int g = 0; g < NUM_GROUPS; g++) begin
        where = late_position();
        add_directed(3 * s, g * 6 + 1, 10 + 14 * g, where);
        add_directed(3 * s, g * 6 + 4, 10 + 14 * g, where - 37);
      end
    end

    // second edge on the firing pixel inside the hold time
    where = safe_position();
    add_directed(1, 0, 10, where);
    add_directed(1, 3, 10, safe_position());
    add_directed(1, 0, 13, where);

    // a waiting request and a new one in one group in the same cycle
    add_directed(1, 12, 40, safe_position());
    add_directed(1, 13, 40, safe_position());
    add_directed(1, 14, 41, safe_position());
    add_directed(1, 15, 41, safe_position());
    add_directed(1, 16, 42, safe_position());
    add_directed(1, 17, 43, safe_position());

    // bursts of four late pixels: two events in one bin show that the
    // synchronizer model resolved some pixels late in this run
    for (int s = 4; s < 8; s++) begin
      for (int g = 0; g < NUM_GROUPS; g += 2) begin
        where = late_position();
        for (int k = 0; k < 4; k++) add_directed(s, g * 6 + 2 + k, 30 + 12 * g, where - 10 * k);
        burst_bins.push_back('{s, g, 4 * (30 + 12 * g) + 3});
      end
    end

    // edges in the last cycles of a short shot
    add_directed(2, 18, 94, safe_position());
    add_directed(2, 19, 94, safe_position());
    add_directed(2, 24, 96, safe_position());
    add_directed(2, 27, 96, safe_position());
    add_directed(2, 30, 98, safe_position());
    add_directed(2, 35, 98, safe_position());
    add_directed(2, 2, 99, safe_position());
    add_directed(2, 5, 99, safe_position());

    start_run();
    wait_shot_of_frame(1, 1);
    foreach (burst_bins[i]) model.allow_extra(model.frame_index, burst_bins[i].group, burst_bins[i].bin, 1);
    wait_frame(1, 200_000);
    settle_frames();
    read_register(REG_EVENTS, value, ok);
    $display("FIGURE review_late_pairs %0d", int'(value) - model.events);
    if (!ok || int'(value) <= model.events) fail("no burst gave two events: the synchronizer model never resolved late");
    model.events = value;
    read_register(REG_DROP_AGE, value, ok);
    assert (ok && value == model.drop_age[15:0])
      else $error("uncontended conversion dropped by the age check: DROP_AGE %0d, model %0d", value, model.drop_age);
    checks++;
    check_counters();
    expect_equal("model drops for the hold-time case", model.drop_age, 1);
    expect_equal("model drops for the waiting case", model.drop_busy, 1);

    // link reset alone at word 1,000 of a frame
    random_traffic(6'h3F, 3, 1, 100, 0);
    wait_packet_word(next_frame + 1, 1000);
    link_reset_pulse(LINK_RESET_PS);
    wait_first_command();
    wait_next_frame(200_000);
    check_lost_frames();

    // a read pending across a link reset, then across a core reset, must
    // not answer the next read
    for (int i = 0; i < 2; i++) begin
      logic [3:0] nibbles[$];
      wait_packet_word(next_frame + 1, 100);
      nibbles.delete();
      encode_read(REG_SHOT_PERIOD, nibbles);
      register_words.delete();
      send_nibbles(nibbles);
      link_cycles(50);
      if (i == 0) link_reset_pulse(LINK_RESET_PS);
      else core_reset_pulse(CORE_RESET_PS);
      wait_first_command();
      check_register(REG_FRAME_SHOTS, (i == 0) ? 16'd4 : 16'd16);
      link_cycles(4000);
      expect_equal("answers after the cancelled read", register_words.size(), 1);
      if (i == 0) check_lost_frames();
    end
    wait_clear();
    quiesce();

    // An event at coarse time 127 of the last shot, whose request waits one
    // cycle because groups 1 and 2 took converters 1 and 2 three cycles
    // earlier. Its increment is the latest of the frame, and the swap after
    // the guard must come after it. No drain is pending, so the next frame
    // starts right after the guard.
    configure(32, 2, 6'h06, 2, 2, 4);
    begin
      int shot;
      int waited;
      shot = model.shot_edge.size() + 1;
      add_directed(shot, 12, 124, 3000);
      add_directed(shot, 13, 124, 3100);
      add_directed(shot, 6, 124, 3000);
      add_directed(shot, 7, 124, 3100);
      add_directed(shot, 14, 127, 7000);
      add_directed(shot, 15, 127, 7100);
      waited          = model.grants_waited;
      exact_frame_gap = 1;
      start_run();
      wait_shot_of_frame(1, 1);
      exact_frame_gap = 0;
      write_register(REG_CONTROL, 16'h0000);
      wait_frame(1, 100_000);
      expect_equal("waited grants of the coarse-127 case", model.grants_waited - waited, 1);
      expect_equal("events of the coarse-127 frame", model.frames[model.frame_index - 1].events, 3);
    end
    directed.delete();

    // Shortest frames with bin 511 of every group hit in every shot. Each
    // swap waits for the drain, so bin 511 is cleared just before its bank
    // accumulates again, and the increment before it went to the other bank.
    configure(8, 1, 6'h3F, 2, 2, 4);
    begin
      int first;
      first = model.shot_edge.size();
      for (int s = first; s < first + 3; s++) begin
        for (int g = 0; g < NUM_GROUPS; g++) begin
          add_directed(s, 6 * g, 127, 7000);
          add_directed(s, 6 * g + 1, 127, 7100);
        end
      end
      start_run();
      wait_frame(model.frame_index + 3, 300_000);
      write_register(REG_CONTROL, 16'h0000);
      settle_frames();
      for (int s = first; s < first + 3; s++) begin
        expect_equal($sformatf("events of short frame %0d", model.shot_frame[s]), model.frames[model.shot_frame[s]].events, NUM_GROUPS);
      end
    end
    directed.delete();
    check_counters();

    // A drain_start during a register response: frames with no group are
    // a header alone and end 145 cycles after their shot, and a read lands
    // one core cycle later in each frame around the swap.
    configure(16, 1, 6'h00, 2, 2, 4);
    start_run();
    wait_shot_of_frame(model.frame_index + 1, 1);
    exact_frame_gap = 1;
    for (int k = 0; k < 24; k++) begin
      logic [3:0] nibbles[$];
      longint     swap_ps;
      int         frame;
      wait_shot_of_frame(model.frame_index + 1, 1);
      frame   = model.frame_index;
      swap_ps = model.edge_time(model.shot_edge[model.shot_edge.size() - 1] + FRAME_GUARD);
      wait_ps(swap_ps - 16 * period_ps + k * period_ps - 3 * LINK_PERIOD_PS - now_ps());
      nibbles.delete();
      encode_read(REG_FRAME_SHOTS, nibbles);
      register_words.delete();
      send_nibbles(nibbles);
      wait_frame(frame, 20_000);
      link_cycles(30);
      expect_equal($sformatf("answers to the read at offset %0d", k), register_words.size(), 1);
      if (register_words.size() > 0) expect_equal("answer next to a frame end", register_words[0], 16'd1);
    end
    write_register(REG_CONTROL, 16'h0000);
    settle_frames();
    exact_frame_gap = 0;
    check_lost_frames();

    // In test mode the core reset acts directly, and the link side ends the
    // packet in progress at once
    configure(64, 1, 6'h3F, 2, 2, 4);
    start_run();
    while (!(decoder.in_packet() && decoder.header[15:14] == PACKET_FRAME && decoder.index >= 200)) @(negedge readout_clk);
    shots_followed         = 0;
    unknown_frames_allowed = 1;
    readout_ignored        = 1;
    test_mode              = 1'b1;
    core_cycles(3);
    assert_core_reset();
    core_cycles(2);
    begin
      int high;
      high = 0;
      repeat (20) begin
        @(posedge core_clk);
        #1ps;
        if (readout_valid !== 1'b0) high++;
      end
      checks++;
      if (high > 0) fail($sformatf("readout_valid high in %0d cycles in test mode with core_rst_n asserted", high));
    end
    assert_link_reset();
    core_cycles(2);
    test_mode = 1'b0;
    wait_ps(CORE_RESET_PS);
    release_core_reset();
    release_link_reset();
    wait_first_command();
    readout_ignored        = 0;
    shots_followed         = 1;
    unknown_frames_allowed = 0;
    wait_clear();

    // In test mode the reset pins act directly on both sides of the
    // crossings, and the link domain runs on core_clk. With both pins
    // released the link side sees the core out of reset, so commands are
    // taken and register reads are answered.
    readout_ignored = 1;
    assert_link_reset();
    assert_core_reset();
    core_cycles(2);
    test_mode = 1'b1;
    core_cycles(2);
    nibbles_on_core_clock = 1;
    wait_ps(CORE_RESET_PS);
    release_core_reset();
    release_link_reset();
    core_cycles(8);
    readout_ignored = 0;
    check_register(REG_ID, CHIP_ID);
    write_register(REG_FRAME_SHOTS, 16'h0033);
    check_model_register(REG_FRAME_SHOTS);

    // A core reset alone in test mode restarts both sides of the command
    // crossing at slot 0, whichever slot the core was to read next, so a
    // write and a read after it are taken in order.
    write_register(REG_SHOT_PERIOD, 16'h0055);
    core_cycles(20);
    readout_ignored = 1;
    assert_core_reset();
    wait_ps(CORE_RESET_PS);
    release_core_reset();
    core_cycles(8);
    readout_ignored = 0;
    write_register(REG_FRAME_SHOTS, 16'h0044);
    check_model_register(REG_FRAME_SHOTS);
    readout_ignored = 1;
    assert_link_reset();
    assert_core_reset();
    core_cycles(4);
    test_mode             = 1'b0;
    nibbles_on_core_clock = 0;
    wait_ps(CORE_RESET_PS);
    release_core_reset();
    release_link_reset();
    wait_first_command();
    readout_ignored = 0;
    wait_clear();

    // Leaving scan with one reset alone keeps the strobe blocked, whatever
    // the scan load left in the command parser, until the other reset too
    // has been asserted with test_mode low. Frames with no group keep the
    // shots coming, since their drain is a header alone.
    for (int alone = 0; alone < 3; alone++) begin
      quiesce();
      configure(64, 1, 6'h00, 2, 2, 4);
      start_run();
      while (laser_strobe !== 1'b1) @(posedge core_clk);
      shots_followed         = 0;
      unknown_frames_allowed = 1;
      test_mode              = 1'b1;
      #1ps;
      if (laser_strobe !== 1'b0) fail("laser_strobe not blocked at once by test_mode");
      strobe_forbidden = 1;
      readout_ignored  = 1;
      scan_enable      = 1'b1;
      scan_pixels      = 1'b1;
      repeat (300) begin
        @(negedge core_clk);
        scan_value = {$urandom, $urandom};
      end
      scan_enable = 1'b0;
      scan_pixels = 1'b0;
      if (alone != 1) assert_core_reset();
      if (alone != 0) assert_link_reset();
      core_cycles(4);
      test_mode = 1'b0;
      wait_ps(CORE_RESET_PS);
      if (alone != 1) release_core_reset();
      if (alone != 0) release_link_reset();
      wait_first_command();

      // the host enables the strobe; it must stay low with one reset alone
      if (alone < 2) begin
        model.core_reset();
        configure(64, 1, 6'h00, 2, 2, 4);
        start_run();
        pulses = strobe_pulses;
        core_cycles(1500);
        expect_equal($sformatf("strobe pulses after leaving scan with the %s reset alone", alone == 0 ? "core" : "link"), strobe_pulses, pulses);
        strobe_forbidden = 0;
        if (alone == 0) link_reset_pulse(LINK_RESET_PS);
        else core_reset_pulse(CORE_RESET_PS);
        wait_first_command();
        if (alone == 1) begin
          wait_clear();
          configure(64, 1, 6'h00, 2, 2, 4);
          start_run();
        end
        core_cycles(400);
        if (strobe_pulses < pulses + 2) fail($sformatf("laser_strobe still blocked after the %s reset too", alone == 0 ? "link" : "core"));
        pulses = strobe_pulses;
      end else begin
        pulses = strobe_pulses;
        core_cycles(1500);
        expect_equal("strobe pulses after leaving scan with both resets", strobe_pulses, pulses);
      end

      // Both resets have now been seen: the strobe comes back
      strobe_forbidden = 0;
      core_reset_pulse(CORE_RESET_PS);
      link_reset_pulse(LINK_RESET_PS);
      wait_first_command();
      readout_ignored        = 0;
      shots_followed         = 1;
      unknown_frames_allowed = 0;
      wait_clear();
      configure(64, 1, 6'h00, 2, 2, 4);
      start_run();
      core_cycles(400);
      if (strobe_pulses < pulses + 2) fail($sformatf("laser_strobe did not come back after both resets (case %0d)", alone));
      checks++;
    end

    enable_after_empty_frames();
    coincidence_in_first_cycle();
  endtask

  // --------------------------------------------------------------------------
  // root clock gates at frame starts
  // --------------------------------------------------------------------------
  // Review case 32. Group 4 accumulates one frame, and frames with no group
  // run on past the end of its drain, when the acquisition gate would close
  // if only the groups kept it open, with the binner's shot counts frozen
  // below the range limit. Group 4 is enabled 48 cycles before a frame
  // boundary, and its pixels 0 and 1 rise in the cycle before the first
  // shot of the next frame. The edge cycle is that shot's cycle L, so the
  // event belongs to the last shot of the frame before, more than 127
  // cycles earlier, and is dropped and counted in DROP_RANGE.
  task automatic enable_after_empty_frames();
    int          frame;
    int          last_shot;
    longint      boundary;
    int          range_drops;
    int          events_before;
    clock_mark_t first;
    clock_mark_t last;

    write_register(REG_CONTROL, 16'h0000);
    settle_frames();
    configure(64, 16, 6'h10, 2, 2, 4);
    start_run();
    frame = model.frame_index + 1;
    wait_shot_of_frame(frame, 1);
    write_register(REG_GROUP_ENABLE, 16'h0000);
    wait_frame(frame, 200_000);

    // a frame with no group that starts after the drain, parked throughout
    wait_shot_of_frame(model.frame_index + 1, 1);
    frame = model.frame_index;
    write_register(REG_FRAME_SHOTS, 16'd1);
    mark_clocks(first);
    last_shot = model.shot_edge.size() + 14;
    boundary  = model.shot_edge[model.shot_edge.size() - 1] + 15 * 64 + FRAME_GUARD;
    add_directed(last_shot, 24, FRAME_GUARD - 1, safe_position());
    add_directed(last_shot, 25, FRAME_GUARD - 1, safe_position());
    while (core_edge < boundary - 48) @(posedge core_clk);
    mark_clocks(last);
    expect_macro_clocks("in a frame with no group", 6'h3F, CLOCK_STOPPED, first, last);
    expect_converter_clocks("in a frame with no group", 6'h3F, CLOCK_STOPPED, first, last);
    range_drops   = model.drop_range;
    events_before = model.events;
    write_register(REG_GROUP_ENABLE, 16'h0010);
    wait_shot_of_frame(frame + 1, 1);
    write_register(REG_CONTROL, 16'h0000);
    expect_equal("first shot after the frame with no group", model.shot_edge[model.shot_edge.size() - 1], boundary);
    expect_equal("mask of the frame after the frame with no group", model.frames[frame + 1].mask, 6'h10);
    settle_frames();
    directed.delete();
    expect_equal("model range drops of the edge before the first shot", model.drop_range - range_drops, 1);
    expect_equal("model events of the edge before the first shot", model.events - events_before, 0);
    check_counters();
  endtask

  // The link edge that takes the last nibble of a write started now, once
  // that edge and the two after it lie at least 1.5 ns before a core edge.
  // The command request toggles at the edge after the last nibble and is
  // then never taken late by its synchronizer, so the cycle in which the
  // write lands follows from that edge alone.
  task automatic wait_write_phase(output longint last_nibble_ps);
    bit clear;
    do begin
      @(posedge link_clk);
      last_nibble_ps = now_ps() + 7 * LINK_PERIOD_PS;
      clear = 1;
      for (int i = 0; i < 3; i++) begin
        longint t;
        t = last_nibble_ps + i * LINK_PERIOD_PS;
        if (model.edge_time(model.edge_after(t)) - t < 1500) clear = 0;
      end
    end while (!clear);
  endtask

  // Review case 33. A frame of group 2 starts from idle, with converters 1
  // and 2 stopped, and pixels 0 and 1 of group 2 rise in the cycle sampled
  // at edge F, so their coincidence is detected in cycle L. Converter 2
  // starts at edge F+1 and has not seen the edge that opens the cycle of
  // the pixel edges, so the event is dropped and counted in DROP_AGE or in
  // DROP_RANGE. The model counts DROP_RANGE, and the two counters together
  // must match it. The frame before it, of group 2 too, times the write of
  // run against the first shot.
  task automatic coincidence_in_first_cycle();
    longint      last_nibble;
    longint      latency;
    longint      first_shot;
    int          frame;
    int          model_drops;
    logic [15:0] age_drops;
    logic [15:0] range_drops;
    bit          age_ok;
    bit          range_ok;
    clock_mark_t first;
    clock_mark_t last;

    write_register(REG_CONTROL, 16'h0000);
    settle_frames();
    configure(16, 1, 6'h04, 2, 2, 4);
    frame = model.frame_index + 1;
    wait_write_phase(last_nibble);
    start_run();
    wait_shot_of_frame(frame, 1);
    write_register(REG_CONTROL, 16'h0000);
    latency = model.shot_edge[model.shot_edge.size() - 1] - model.edge_after(last_nibble + LINK_PERIOD_PS);
    wait_frame(frame, 100_000);
    core_cycles(100);
    mark_clocks(first);
    core_cycles(64);
    mark_clocks(last);
    expect_converter_clocks("at idle before the first-cycle case", 6'h06, CLOCK_STOPPED, first, last);
    model_drops = model.drop_range;

    // pixel edges sampled at edge F, one cycle before the first shot
    wait_write_phase(last_nibble);
    first_shot = model.edge_after(last_nibble + LINK_PERIOD_PS) + latency;
    checks++;
    if (!model.add_rise(12, model.edge_time(first_shot - 2) + safe_position()) || !model.add_rise(13, model.edge_time(first_shot - 2) + safe_position())) begin
      fail("edges of the first-cycle case refused");
    end
    ->drive_event;
    start_run();
    wait_shot_of_frame(frame + 1, 1);
    write_register(REG_CONTROL, 16'h0000);
    expect_equal("first shot of the frame started from idle", model.shot_edge[model.shot_edge.size() - 1], first_shot);
    settle_frames();
    expect_equal("model range drops of the first-cycle coincidence", model.drop_range - model_drops, 1);

    read_register(REG_DROP_AGE, age_drops, age_ok);
    read_register(REG_DROP_RANGE, range_drops, range_ok);
    checks++;
    if (!age_ok || !range_ok) begin
      fail("no answer to the reads of DROP_AGE and DROP_RANGE");
    end else begin
      $display("first-cycle coincidence: DROP_AGE %0d, DROP_RANGE %0d, model %0d and %0d", age_drops, range_drops, model.drop_age, model.drop_range);
      expect_equal("DROP_AGE and DROP_RANGE after the first-cycle coincidence", age_drops + range_drops, model.drop_age + model.drop_range);
    end
    check_model_register(REG_EVENTS);
    check_model_register(REG_DROP_BUSY);

    // counters cleared for the checks that follow
    write_register(REG_CONTROL, 16'h0004);
    check_counters();
  endtask

  // --------------------------------------------------------------------------
  // random configuration and traffic
  // --------------------------------------------------------------------------
  task automatic run_random();
    int period;
    int shots;
    logic [5:0] enable;

    period = $urandom_range(112, 200);
    shots  = $urandom_range(1, 3);
    enable = $urandom_range(1, 63);
    configure(period, shots, enable, 3, 2, $urandom_range(0, 15));
    for (int g = 0; g < NUM_GROUPS; g++) write_register(REG_GROUP_CONFIG + g, group_config_value($urandom_range(0, 31), $urandom_range(0, 7)));
    random_traffic(6'h3F, $urandom_range(2, 8), $urandom_range(0, 4), 128, 1);
    start_run();
    wait_shot_of_frame(1, 1);
    write_register(REG_GROUP_ENABLE, {10'd0, 6'($urandom_range(1, 63))});
    for (int g = 0; g < NUM_GROUPS; g++) write_register(REG_GROUP_CONFIG + g, group_config_value($urandom_range(0, 31), $urandom_range(0, 7)));
    wait_frame(3, 300_000);
    settle_frames();
    check_counters();
    for (int i = 0; i < 4; i++) check_ambient($urandom_range(0, 35));
  endtask

  // --------------------------------------------------------------------------
  // main
  // --------------------------------------------------------------------------
  initial begin : main
    core_rst_n          = 1'b1;
    link_rst_n          = 1'b1;
    trst_n              = 1'b1;
    test_mode           = 1'b0;
    scan_enable         = 1'b0;
    scan_pixels         = 1'b0;
    scan_value          = '0;
    pattern             = PATTERN_NONE;
    pattern_groups      = '0;
    random_coincidences = 0;
    random_noise        = 0;
    random_span         = 128;
    random_late         = 0;
    bursts              = 0;
    #1ps;
    model.core_reset();

    // Resets start deasserted for a few cycles of every clock, so that their
    // falling edge sets flops that sit behind closed clock gates.
    wait_ps(4 * TCK_PERIOD_PS + TCK_ORIGIN_PS);
    trst_n = 1'b0;
    assert_link_reset();
    assert_core_reset();
    wait_ps(4 * TCK_PERIOD_PS);
    @(negedge core_clk);
    release_core_reset();
    fork
      mark_clear_window();
    join_none
    @(negedge link_clk);
    release_link_reset();
    @(negedge tck);
    trst_n = 1'b1;
    tck_edges_since_release = 0;
    monitors_on = 1;
    if (laser_strobe !== 1'b0) fail("laser_strobe not low after the resets");
    if (readout_valid !== 1'b0) fail("readout_valid not low after the resets");
    wait_first_command();
    wait_clear();
    $display("run %s seed %0d core period %0d ps", test_name, seed, period_ps);

    case (test_name)
      "workload":     run_workload();
      "idle":         run_idle();
      "partial":      run_partial();
      "resets":       run_resets();
      "reset_length": run_reset_length();
      "mbist":        run_mbist();
      "jtag":         run_jtag();
      "config":       run_config();
      "saturation":   run_saturation();
      "contention":   run_contention();
      "review":       run_review();
      "random":       run_random();
      default:        fail({"unknown run ", test_name});
    endcase
    finish_run();
  end

endmodule
