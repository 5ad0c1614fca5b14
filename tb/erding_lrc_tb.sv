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

  // Minimum reset lengths: 16 cycles of the slower clock of the domain. The
  // core and link resets both clear the readout and command crossings.
  localparam longint CORE_RESET_PS  = 16 * LINK_PERIOD_PS;
  localparam longint LINK_RESET_PS  = 16 * LINK_PERIOD_PS;
  localparam longint TCK_RESET_PS   = 16 * TCK_PERIOD_PS;

  // Cycles after a reset pin rises before its port accepts a transfer.
  localparam int     LINK_READY_CYCLES = 3;
  localparam int     CORE_READY_CYCLES = 8;
  localparam int     TCK_READY_CYCLES  = 3;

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

  // --------------------------------------------------------------------------
  // checking
  // --------------------------------------------------------------------------
  function automatic void fail(string message);
    errors++;
    if (errors <= 40) $display("ERROR at %0.3f ns: %s", real'(now_ps()) / 1000.0, message);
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
    shot_number = model.shot_edge.size() - 1;
    limit       = effective_shot_period(model.reg_shot_period);
    if (limit > COARSE_RANGE) limit = COARSE_RANGE;

    // directed edges of this shot
    for (int i = 0; i < directed.size(); i++) begin
      if (directed[i].shot == shot_number) begin
        if (!shot_edge(shot_start, directed[i].pixel, directed[i].coarse, directed[i].where_ps)) begin
          fail($sformatf("directed edge on pixel %0d refused by the pulse spacing", directed[i].pixel));
        end
      end
    end

    case (pattern)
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
        if (random_late) span = limit / 2 - 8;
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
        // time, exactly threshold pixels, so the outcome does not depend on
        // which pixels resolve late.
        if (random_late) begin
          for (int g = 0; g < NUM_GROUPS; g++) begin
            int c;
            int threshold;
            int first;
            // with a one-cycle window a late pixel would miss the others
            if (!pattern_groups[g] || model.frames[model.frame_index].window[g] < 2) continue;
            c         = limit / 2 + 10 * g;
            if (c + 6 >= limit) continue;
            threshold = model.frames[model.frame_index].threshold[g];
            first     = $urandom_range(0, 6 - threshold);
            for (int k = 0; k < threshold; k++) begin
              void'(shot_edge(shot_start, g * 6 + first + k, c, late_position()));
            end
          end
        end
      end

      PATTERN_BURST: begin
        // four pixels in the late window: one or two events in one bin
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

      default: ;
    endcase
    ->drive_event;
  endfunction

  // --------------------------------------------------------------------------
  // laser strobe: shots, and the two-cycle hold of the output path
  // --------------------------------------------------------------------------
  longint strobe_rise_edge;
  int     strobe_pulses;
  int     strobe_last_width;
  bit     strobe_forbidden;
  bit     shots_followed;

  initial begin
    strobe_pulses    = 0;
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
      if (shots_followed) begin
        model.shot(strobe_rise_edge);
        generate_shot(strobe_rise_edge);
      end
    end
  end

  // The output path of the strobe is timed over two cycles, which holds only
  // while every pulse lasts at least two core cycles.
  always @(negedge laser_strobe) begin
    longint width;
    width = (now_ps() - CORE_ORIGIN_PS) / period_ps - strobe_rise_edge;
    strobe_last_width = int'(width);
    if (monitors_on && !test_mode && core_rst_n) begin
      assert (width >= 2) else $error("laser_strobe held %0d core cycles, the output path needs at least 2", width);
    end
  end

  // --------------------------------------------------------------------------
  // command link
  // --------------------------------------------------------------------------
  logic [3:0] nibble_queue[$];
  int         read_epoch;

  initial begin
    cmd_data   = 4'h0;
    read_epoch = 0;
  end

  always @(negedge link_clk) begin
    if (nibble_queue.size() > 0) cmd_data <= nibble_queue.pop_front();
    else cmd_data <= 4'h0;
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
    unknown_frames_allowed = 0;
  end

  int words_received;
  bit readout_ignored;

  initial begin
    words_received  = 0;
    readout_ignored = 0;
  end

  always @(negedge readout_clk) begin
    link_cycle = link_cycle + 1;
    if (readout_ignored || !monitors_on) begin
      decoder.abandon();
    end else if (readout_valid === 1'bx) begin
      fail("readout_valid is unknown");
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
      missing_frames += number - next_frame;
    end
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
  endfunction

  // the link side ends a packet cut by a reset; a frame cut by a link reset
  // is lost
  int cut_frames;

  initial cut_frames = 0;

  function automatic void cut_packet(bit lost);
    if (decoder.in_packet() && decoder.header[15:14] == PACKET_FRAME) begin
      $display("at %0.3f ns the packet of frame %0d was cut after %0d words", real'(now_ps()) / 1000.0, packet_frame, decoder.index + 1);
      if (lost) cut_frames++;
    end
    decoder.abandon();
  endfunction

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

  task automatic check_counters();
    check_model_register(REG_DROP_AGE);
    check_model_register(REG_DROP_RANGE);
    check_model_register(REG_DROP_BUSY);
    check_model_register(REG_EVENTS);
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

  task automatic mbist_run(output bit passed);
    logic [25:0] status;
    longint      limit;
    bit          seen_running;
    mbist_start();
    limit        = now_ps() + 400_000_000;
    seen_running = 0;
    passed       = 0;
    do begin
      mbist_status(status);
      if (status[1]) seen_running = 1;
    end while (!status[0] && now_ps() < limit);
    if (!status[0]) fail("MBIST did not report done");
    else if (status[25:2] != 0) fail($sformatf("MBIST fail bits 0x%06h", status[25:2]));
    else passed = 1;
    if (!seen_running && status[0] && !passed) fail("MBIST never reported running");
  endtask

  // --------------------------------------------------------------------------
  // resets
  // --------------------------------------------------------------------------
  // Words already in the FIFO may leave during the link cycles in which the
  // link side learns of a core reset.
  bit core_reset_grace;

  initial core_reset_grace = 0;

  task automatic assert_core_reset();
    core_rst_n       = 1'b0;
    core_reset_grace = 1;
    model.core_reset();
    flush_drive();
    read_epoch++;
    fork
      begin
        link_cycles(6);
        cut_packet(0);
        core_reset_grace = 0;
        next_frame     = 0;
        missing_frames = 0;
        cut_frames     = 0;
      end
    join_none
  endtask

  task automatic release_core_reset();
    core_rst_n = 1'b1;
    model.release_reset();
  endtask

  task automatic assert_link_reset();
    link_rst_n = 1'b0;
    nibble_queue.delete();
    cut_packet(1);
    read_epoch++;
  endtask

  task automatic release_link_reset();
    link_rst_n = 1'b1;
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
    wait_ps(length_ps);
    trst_n = 1'b1;
  endtask

  // time for the clear of all banks after a core reset
  task automatic wait_clear();
    core_cycles(640);
  endtask

  // frames lost on the link count as lost in the chip
  function automatic void account_lost_frames();
    model.lost_frames += missing_frames + cut_frames;
    missing_frames = 0;
    cut_frames     = 0;
  endfunction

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
  // run helpers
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

  task automatic check_ambient(int pixel_index);
    check_model_register(REG_AMBIENT + 2 * pixel_index);
    check_model_register(REG_AMBIENT + 2 * pixel_index + 1);
  endtask

  function automatic real events_per_cycle(int frame);
    return real'(frame_sum[frame]) / real'(model.frames[frame].shots * effective_shot_period(model.reg_shot_period));
  endfunction

  task automatic fresh_start();
    core_reset_pulse(CORE_RESET_PS);
    link_cycles(CORE_READY_CYCLES);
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
  task automatic run_idle();
    int pulses;
    int words;
    pulses = strobe_pulses;
    words  = words_received;
    $display("FIGURE idle_start_ns %0d", now_ps() / 1000);
    core_cycles(2500);
    $display("FIGURE idle_end_ns %0d", now_ps() / 1000);
    expect_equal("strobe pulses while idle", strobe_pulses, pulses);
    expect_equal("readout words while idle", words_received, words);
    check_register(REG_STATUS, 16'h0000);
    check_register(REG_ID, CHIP_ID);
  endtask

  // --------------------------------------------------------------------------
  // partial load: two adjacent groups on, four parked
  // --------------------------------------------------------------------------
  task automatic run_partial();
    longint first_edge;
    configure(128, 10, 6'h03, 2, 2, 4);
    pattern        = PATTERN_FULL;
    pattern_groups = 6'h03;
    start_run();
    wait_frame(1, 200_000);
    if (!frame_received.exists(1)) return;
    first_edge = model.shot_edge[10];
    $display("FIGURE partial_events_per_cycle %0.4f", events_per_cycle(1));
    $display("FIGURE partial_drain_link_cycles %0d", frame_last_cycle[1] - frame_first_cycle[1] + 1);
    $display("FIGURE partial_start_ns %0d", model.edge_time(first_edge) / 1000);
    $display("FIGURE partial_end_ns %0d", model.edge_time(first_edge + 10 * 128) / 1000);
    expect_equal("partial frame 1 bin sum", frame_sum[1], 10 * 128 / 2);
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
    link_cycles(CORE_READY_CYCLES);
    check_register(REG_ID, CHIP_ID);
    check_register(REG_SHOT_PERIOD, 16'd256);
    check_register(REG_LOST_FRAMES, 16'd0);
    wait_clear();

    // banks cleared: the next frames are exact
    configure(128, 4, 6'h3F, 2, 2, 4);
    start_run();
    wait_frame(1, 200_000);

    // link reset alone at word 1,000 of a frame
    wait_packet_word(2, 1000);
    link_reset_pulse(LINK_RESET_PS);
    link_cycles(LINK_READY_CYCLES);
    check_register(REG_ID, CHIP_ID);
    wait_frame(3, 200_000);
    expect_equal("frames lost to the link reset", missing_frames + cut_frames, 1);
    account_lost_frames();
    check_model_register(REG_LOST_FRAMES);

    // TAP reset alone in the middle of a shift
    jtag_idle(2);
    jtag_shift_dr(32, 64'h0, captured, 10);
    tck_reset_pulse(TCK_RESET_PS);
    jtag_idle(TCK_READY_CYCLES);
    check_idcode("after trst_n in a shift");
    wait_frame(4, 200_000);
    settle_frames();
    account_lost_frames();
    check_counters();
    check_model_register(REG_LOST_FRAMES);
  endtask

  // --------------------------------------------------------------------------
  // resets at their minimum length, alone, together and inside transfers
  // --------------------------------------------------------------------------
  task automatic start_random_traffic(int period, int shots, logic [5:0] enable);
    configure(period, shots, enable, 3, 2, 4);
    pattern             = PATTERN_RANDOM;
    pattern_groups      = 6'h3F;
    random_coincidences = 4;
    random_noise        = 2;
    random_span         = 128;
    random_late         = 0;
    start_run();
  endtask

  task automatic run_reset_length();
    logic [15:0] value;
    bit          ok;
    int          frame;

    // core reset alone from a random state
    start_random_traffic(64, 2, 6'h3F);
    core_cycles($urandom_range(2000, 6000));
    core_reset_pulse(CORE_RESET_PS);
    link_cycles(CORE_READY_CYCLES);
    check_register(REG_ID, CHIP_ID);
    wait_clear();
    start_random_traffic(64, 2, 6'h3F);
    wait_frame(1, 200_000);

    // link reset alone at a random time
    core_cycles($urandom_range(100, 3000));
    link_reset_pulse(LINK_RESET_PS);
    link_cycles(LINK_READY_CYCLES);
    check_register(REG_ID, CHIP_ID);
    frame = next_frame;
    wait_frame(frame + 1, 200_000);
    account_lost_frames();
    check_model_register(REG_LOST_FRAMES);

    // TAP reset alone
    tck_reset_pulse(TCK_RESET_PS);
    jtag_idle(TCK_READY_CYCLES);
    check_idcode("after a minimum trst_n");

    // all three together
    core_cycles($urandom_range(100, 3000));
    trst_n = 1'b0;
    assert_link_reset();
    assert_core_reset();
    wait_ps(CORE_RESET_PS);
    release_core_reset();
    release_link_reset();
    wait_ps(TCK_RESET_PS - CORE_RESET_PS);
    trst_n = 1'b1;
    link_cycles(CORE_READY_CYCLES);
    check_register(REG_ID, CHIP_ID);
    jtag_idle(TCK_READY_CYCLES);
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
      release_link_reset();
      link_cycles(LINK_READY_CYCLES);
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
      link_reset_pulse(LINK_RESET_PS);
      link_cycles(LINK_READY_CYCLES);
      read_register(REG_FRAME_SHOTS, value, ok);
      if (!ok) fail($sformatf("no answer after a link reset in command cycle %0d", k));
      else if (value != old_value && value != new_value) fail($sformatf("FRAME_SHOTS 0x%04h after a link reset in command cycle %0d", value, k));
      model.reg_frame_shots = value;
      write_register(REG_FRAME_SHOTS, 16'h2000 + k);
      check_model_register(REG_FRAME_SHOTS);
      check_model_register(REG_SHOT_PERIOD);
    end

    // core reset in each cycle of a command transfer
    for (int k = 0; k < 16; k++) begin
      logic [3:0]  nibbles[$];
      logic [15:0] new_value;
      new_value = 16'h3000 + k;
      nibbles.delete();
      encode_write(REG_FRAME_SHOTS, new_value, nibbles);
      foreach (nibbles[i]) nibble_queue.push_back(nibbles[i]);
      link_cycles(k);
      core_reset_pulse(CORE_RESET_PS);
      while (nibble_queue.size() > 0) @(negedge link_clk);
      link_cycles(CORE_READY_CYCLES);
      read_register(REG_FRAME_SHOTS, value, ok);
      if (!ok) fail($sformatf("no answer after a core reset in command cycle %0d", k));
      else if (value != 16'd16 && value != new_value) fail($sformatf("FRAME_SHOTS 0x%04h after a core reset in command cycle %0d", value, k));
      model.reg_frame_shots = value;
      write_register(REG_SHOT_PERIOD, 16'h0040 + k);
      check_model_register(REG_SHOT_PERIOD);
      check_model_register(REG_GROUP_ENABLE);
    end
    wait_clear();

    // link reset and core reset in each cycle of a register response
    for (int k = 0; k < 24; k++) begin
      logic [3:0] nibbles[$];
      write_register(REG_SHOT_PERIOD, 16'h0100 + k);
      write_register(REG_FRAME_SHOTS, 16'h0200 + k);
      register_words.delete();
      nibbles.delete();
      encode_read(REG_SHOT_PERIOD, nibbles);
      send_nibbles(nibbles);
      link_cycles(k);
      if (k % 2 == 0) begin
        link_reset_pulse(LINK_RESET_PS);
        link_cycles(LINK_READY_CYCLES);
      end else begin
        core_reset_pulse(CORE_RESET_PS);
        link_cycles(CORE_READY_CYCLES);
      end
      if (register_words.size() > 0) expect_equal("answer before the reset", register_words[0], 16'h0100 + k);
      check_model_register(REG_FRAME_SHOTS);
    end
    wait_clear();

    // link reset at chosen words of a frame packet
    configure(32, 1, 6'h01, 3, 2, 4);
    pattern             = PATTERN_RANDOM;
    pattern_groups      = 6'h01;
    random_coincidences = 3;
    random_noise        = 1;
    random_span         = 32;
    random_late         = 0;
    start_run();
    for (int i = 0; i < 10; i++) begin
      int words[10];
      words = '{0, 1, 2, 3, 5, 8, 300, 509, 510, 511};
      frame = next_frame + 1;
      wait_packet_word(frame, words[i]);
      link_reset_pulse(LINK_RESET_PS);
      link_cycles(LINK_READY_CYCLES);
      wait_frame(next_frame + 1, 100_000);
      account_lost_frames();
      read_register(REG_LOST_FRAMES, value, ok);
      if (!ok) fail("no answer to the read of LOST_FRAMES");
      else expect_equal($sformatf("LOST_FRAMES after a link reset at word %0d", words[i]), value, model.lost_frames);
      model.lost_frames = value;
    end
    settle_frames();
    account_lost_frames();
    check_model_register(REG_LOST_FRAMES);
    check_counters();
  endtask

  // --------------------------------------------------------------------------
  // MBIST through JTAG
  // --------------------------------------------------------------------------
  task automatic run_mbist();
    bit passed;
    jtag_idle(TCK_READY_CYCLES);
    mbist_run(passed);
    expect_equal("MBIST passed", passed, 1);
    check_register(REG_MBIST_STATUS, 16'h0001);
    check_register(REG_MBIST_FAIL_LO, 16'h0000);
    check_register(REG_MBIST_FAIL_HI, 16'h0000);
    wait_clear();

    // both banks read zero, then exact frames
    configure(64, 2, 6'h3F, 3, 2, 4);
    pattern = PATTERN_NONE;
    start_run();
    wait_frame(1, 200_000);
    for (int f = 0; f < 2; f++) expect_equal($sformatf("bin sum of empty frame %0d after MBIST", f), frame_sum[f], 0);
    pattern             = PATTERN_RANDOM;
    pattern_groups      = 6'h3F;
    random_coincidences = 4;
    random_noise        = 2;
    random_span         = 64;
    random_late         = 0;
    wait_frame(4, 200_000);
    settle_frames();
    check_counters();
  endtask

  // --------------------------------------------------------------------------
  // JTAG TAP
  // --------------------------------------------------------------------------
  task automatic run_jtag();
    logic [3:0]  captured_ir;
    logic [63:0] captured;
    logic [25:0] status;
    bit          passed;

    jtag_idle(TCK_READY_CYCLES);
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
    pattern             = PATTERN_RANDOM;
    pattern_groups      = 6'h3F;
    random_coincidences = 5;
    random_noise        = 2;
    random_span         = 64;
    random_late         = 0;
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
    if (register_words.size() > 0) expect_equal("answer to the first read", register_words[0], 16'd64);
    wait_frame(4, 200_000);
    expect_equal("mask of frame 4", model.frames[4].mask, 6'h3F);
    settle_frames();
    check_counters();
    check_model_register(REG_GROUP_CONFIG + 3);

    // strobe width, clipped by the shot period, and the strobe enable
    widths = '{'{0, 64, 2}, '{1, 64, 2}, '{2, 64, 2}, '{5, 64, 5}, '{15, 64, 15}, '{15, 8, 7}, '{9, 10, 9}};
    for (int i = 0; i < 7; i++) begin
      fresh_start();
      configure(widths[i][1], 2, 6'h3F, 3, 2, widths[i][0]);
      start_run();
      old_value = strobe_pulses;
      while (strobe_pulses < old_value + 3) @(posedge core_clk);
      @(negedge laser_strobe);
      expect_equal($sformatf("strobe width %0d at period %0d", widths[i][0], widths[i][1]), strobe_last_width, widths[i][2]);
    end
    shots_followed         = 0;
    unknown_frames_allowed = 1;
    write_register(REG_LASER, 16'h0040);
    core_cycles(40);
    old_value = strobe_pulses;
    core_cycles(200);
    expect_equal("strobe pulses with the strobe disabled", strobe_pulses, old_value);
    read_register(REG_STATUS, value, ok);
    if (!ok) fail("no answer to the read of STATUS");
    else expect_equal("STATUS running and MBIST bits", value & 16'h0009, 16'h0001);
    quiesce();
  endtask

  // --------------------------------------------------------------------------
  // same-bin bursts and saturation of a bin
  // --------------------------------------------------------------------------
  task automatic run_saturation();
    logic [15:0] value;
    bit          ok;
    int          total;
    int          last;

    // bursts of one or two increments to one bin
    configure(64, 6, 6'h3F, 2, 2, 4);
    pattern        = PATTERN_BURST;
    pattern_groups = 6'h3F;
    start_run();
    wait_frame(1, 200_000);
    quiesce();
    last = model.frame_index;
    wait_frame(last, 200_000);
    total = 0;
    for (int f = 0; f <= last; f++) if (frame_received.exists(f)) total += frame_sum[f];
    read_register(REG_EVENTS, value, ok);
    expect_equal("EVENTS against the bin sums", value, total);
    $display("FIGURE same_bin_pairs %0d", total - model.events);
    if (total - model.events <= 0) fail("no burst gave two increments to one bin");
    if (total - model.events > bursts) fail("more increments than the bursts allow");
    check_model_register(REG_DROP_AGE);
    check_model_register(REG_DROP_BUSY);
    check_model_register(REG_DROP_RANGE);

    // Saturation of a bin needs more than 65,535 shots of at least 8 cycles
    // in one frame, which is beyond the simulation budget; the event counter
    // saturates after 43,700 cycles of full load.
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
    pattern             = PATTERN_RANDOM;
    pattern_groups      = 6'h3F;
    random_coincidences = 18;
    random_noise        = 6;
    random_span         = 48;
    random_late         = 0;
    start_run();
    wait_frame(2, 300_000);
    settle_frames();
    check_counters();
    $display("FIGURE drop_busy %0d", model.drop_busy);
    $display("FIGURE waited_grants %0d", model.grants_waited);
    if (model.drop_busy == 0) fail("contention run dropped no request");
    if (model.grants_waited == 0) fail("contention run granted no waiting request");
  endtask

  // --------------------------------------------------------------------------
  // review cases
  // --------------------------------------------------------------------------
  function automatic void add_directed(int shot, int pixel_index, int coarse, longint where);
    directed.push_back('{shot: shot, pixel: pixel_index, coarse: coarse, where_ps: where});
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
    pattern             = PATTERN_RANDOM;
    pattern_groups      = 6'h3F;
    random_coincidences = 3;
    random_noise        = 1;
    random_span         = 100;
    random_late         = 0;
    wait_packet_word(next_frame + 1, 1000);
    link_reset_pulse(LINK_RESET_PS);
    link_cycles(LINK_READY_CYCLES);
    wait_frame(next_frame + 1, 200_000);
    account_lost_frames();
    check_model_register(REG_LOST_FRAMES);

    // a read pending across a link reset must not answer the next read
    wait_packet_word(next_frame + 1, 100);
    begin
      logic [3:0] nibbles[$];
      nibbles.delete();
      encode_read(REG_SHOT_PERIOD, nibbles);
      register_words.delete();
      send_nibbles(nibbles);
    end
    link_cycles(50);
    link_reset_pulse(LINK_RESET_PS);
    link_cycles(LINK_READY_CYCLES);
    check_register(REG_FRAME_SHOTS, 16'd4);
    link_cycles(4000);
    expect_equal("answers after the cancelled read", register_words.size(), 1);
    account_lost_frames();

    // leaving scan with both resets asserted never fires the strobe
    quiesce();
    write_register(REG_LASER, 16'h0081);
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
    assert_link_reset();
    assert_core_reset();
    core_cycles(4);
    test_mode = 1'b0;
    wait_ps(CORE_RESET_PS);
    release_core_reset();
    release_link_reset();
    pulses = strobe_pulses;
    core_cycles(1500);
    expect_equal("strobe pulses after leaving scan", strobe_pulses, pulses);
    readout_ignored        = 0;
    strobe_forbidden       = 0;
    shots_followed         = 1;
    unknown_frames_allowed = 0;
    wait_clear();
    configure(64, 1, 6'h3F, 2, 2, 4);
    start_run();
    core_cycles(400);
    if (strobe_pulses < pulses + 2) fail("laser_strobe did not come back after both resets");
    checks++;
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
    for (int g = 0; g < NUM_GROUPS; g++) write_register(REG_GROUP_CONFIG + g, group_config_value($urandom_range(0, 10), $urandom_range(0, 7)));
    pattern             = PATTERN_RANDOM;
    pattern_groups      = 6'h3F;
    random_coincidences = $urandom_range(2, 8);
    random_noise        = $urandom_range(0, 4);
    random_span         = 128;
    random_late         = 1;
    start_run();
    wait_shot_of_frame(1, 1);
    write_register(REG_GROUP_ENABLE, {10'd0, 6'($urandom_range(1, 63))});
    for (int g = 0; g < NUM_GROUPS; g++) write_register(REG_GROUP_CONFIG + g, group_config_value($urandom_range(0, 10), $urandom_range(0, 7)));
    wait_frame(3, 300_000);
    settle_frames();
    check_counters();
    for (int i = 0; i < 4; i++) check_ambient($urandom_range(0, 35));
  endtask

  // --------------------------------------------------------------------------
  // main
  // --------------------------------------------------------------------------
  initial begin : main
    core_rst_n          = 1'b0;
    link_rst_n          = 1'b0;
    trst_n              = 1'b0;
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
    wait_ps(1_000_000);
    @(negedge core_clk);
    release_core_reset();
    @(negedge link_clk);
    link_rst_n = 1'b1;
    @(negedge tck);
    trst_n = 1'b1;
    monitors_on = 1;
    link_cycles(CORE_READY_CYCLES);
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
