// ============================================================================
// erding_lrc_extra_tb.sv : directed cases at idle, frame boundaries, resets
// ============================================================================
module erding_lrc_extra_tb;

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
  // timing
  // --------------------------------------------------------------------------
  localparam longint CORE_ORIGIN_PS = 5000;
  localparam longint LINK_ORIGIN_PS = 2893;
  localparam longint TCK_ORIGIN_PS  = 7310;
  localparam longint LINK_PERIOD_PS = 10000;
  localparam longint TCK_PERIOD_PS  = 50000;

  // minimum reset lengths
  localparam longint CORE_RESET_PS  = 43_500;
  localparam longint LINK_RESET_PS  = 40_000;
  localparam longint TCK_RESET_PS   = 100_000;

  // A request toggle this close before a core edge may resolve one cycle
  // late in the synchronizer model, which uses 1 ns.
  localparam longint LATE_MARGIN_PS = 1500;

  // pixel pulses start this far into a core cycle
  localparam longint PIXEL_OFFSET_PS = 3000;
  localparam longint PULSE_HIGH_PS   = 12_000;

  localparam int STOPPED = 0;
  localparam int OPEN    = 1;

  string  test_name;
  int     seed;
  real    period_ns;
  longint period_ps;
  int     errors;
  int     checks;

  // The time passes through a real, since $realtime inside an integer
  // expression is taken at whole nanoseconds.
  function automatic longint now_ps();
    real now;
    now = $realtime;
    return $rtoi(now * 1000.0 + 0.5);
  endfunction

  task automatic wait_ps(longint delay);
    if (delay > 0) #(real'(delay) / 1000.0);
  endtask

  initial begin
    if (!$value$plusargs("test=%s", test_name)) test_name = "idle";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 8.695;
    period_ps = $rtoi(period_ns * 1000.0 + 0.5);
    void'($urandom(seed));
    errors = 0;
    checks = 0;
  end

  // --------------------------------------------------------------------------
  // clocks and edge counts
  // --------------------------------------------------------------------------
  initial begin
    core_clk = 1'b0;
    #1ps;
    wait_ps(CORE_ORIGIN_PS - 1);
    forever begin
      core_clk = 1'b1;
      wait_ps(period_ps / 2);
      core_clk = 1'b0;
      wait_ps(period_ps - period_ps / 2);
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

  // The gate activity run stops tck in Run-Test/Idle, as IEEE 1149.1 allows.
  bit tck_stopped = 0;

  initial begin
    tck = 1'b0;
    wait_ps(TCK_ORIGIN_PS);
    forever begin
      if (tck_stopped) wait (!tck_stopped);
      tck = 1'b1;
      wait_ps(TCK_PERIOD_PS / 2);
      tck = 1'b0;
      wait_ps(TCK_PERIOD_PS / 2);
    end
  end

  // core edge n rises at CORE_ORIGIN_PS + n periods
  longint core_edge = -1;
  int     link_edges_since_release = 1000;
  int     tck_edges_since_release  = 1000;
  int     core_edges_since_release = 1000;

  always @(posedge core_clk) begin
    core_edge = core_edge + 1;
    core_edges_since_release++;
  end

  always @(posedge link_clk) link_edges_since_release++;
  always @(posedge tck) tck_edges_since_release++;

  function automatic longint edge_time(longint n);
    return CORE_ORIGIN_PS + n * period_ps;
  endfunction

  // first core edge strictly after t
  function automatic longint edge_after(longint t);
    if (t < CORE_ORIGIN_PS) return 0;
    return (t - CORE_ORIGIN_PS) / period_ps + 1;
  endfunction

  task automatic core_cycles(int count);
    repeat (count) @(posedge core_clk);
  endtask

  task automatic link_cycles(int count);
    repeat (count) @(posedge link_clk);
  endtask

  task automatic wait_edge(longint n);
    while (core_edge < n) @(posedge core_clk);
  endtask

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

  function automatic void expect_true(string what, bit condition);
    checks++;
    if (!condition) fail(what);
  endfunction

  bit monitors_on = 0;

  initial begin
    #1ps;
    wait_ps(64'd3_000_000_000);
    $error("watchdog: run %s did not finish", test_name);
    $display("BENCH FAIL");
    $finish;
  end

  // --------------------------------------------------------------------------
  // pixels
  // --------------------------------------------------------------------------
  logic [35:0] pixel_level = '0;

  assign pixel = pixel_level;

  task automatic pulse_at(int index, longint rise_ps);
    fork
      begin
        wait_ps(rise_ps - now_ps());
        pixel_level[index] = 1'b1;
        wait_ps(PULSE_HIGH_PS);
        pixel_level[index] = 1'b0;
      end
    join_none
  endtask

  // A rise inside cycle n is first sampled at edge n+1 and detected in cycle
  // n+2. As the edge of a shot starting in cycle L, cycle L+c is coarse time c.
  function automatic longint rise_in_cycle(longint n);
    return edge_time(n) + PIXEL_OFFSET_PS;
  endfunction

  // two pixels of one group in one cycle, which fires at threshold 2
  task automatic coincidence(int group, int first, longint cycle);
    pulse_at(6 * group + first, rise_in_cycle(cycle));
    pulse_at(6 * group + first + 1, rise_in_cycle(cycle) + 100);
  endtask

  // the bin of an edge at PIXEL_OFFSET_PS into the cycle of coarse time c
  function automatic int bin_of(int coarse);
    return 4 * coarse + int'((4 * PIXEL_OFFSET_PS) / period_ps);
  endfunction

  // --------------------------------------------------------------------------
  // laser strobe
  // --------------------------------------------------------------------------
  longint strobe_rises[$];

  always @(posedge laser_strobe) begin
    if (monitors_on) begin
      if ((now_ps() - CORE_ORIGIN_PS) % period_ps != 0) fail("laser_strobe rose away from a core edge");
      if (test_mode) fail("laser_strobe rose in test mode");
      strobe_rises.push_back((now_ps() - CORE_ORIGIN_PS) / period_ps);
    end
  end

  // no port acts while the logic behind it is in reset or in test mode
  always @(negedge core_clk) begin
    if (monitors_on && (!core_rst_n || test_mode) && laser_strobe !== 1'b0) fail("laser_strobe high in core reset or test mode");
  end

  // --------------------------------------------------------------------------
  // command link
  // --------------------------------------------------------------------------
  initial cmd_data = 4'h0;

  // A command is complete at the link edge after its last nibble is sampled.
  task automatic send_nibbles(logic [3:0] nibbles[$], output longint complete_ps);
    foreach (nibbles[i]) begin
      @(negedge link_clk);
      cmd_data = nibbles[i];
    end
    @(posedge link_clk);
    complete_ps = now_ps() + LINK_PERIOD_PS;
    @(negedge link_clk);
    cmd_data = 4'h0;
  endtask

  // The same, completing at a given future link edge
  task automatic send_nibbles_at(logic [3:0] nibbles[$], longint complete_ps);
    longint first_drive;
    longint complete;
    first_drive = complete_ps - nibbles.size() * LINK_PERIOD_PS - LINK_PERIOD_PS / 2;
    if (first_drive - 1000 < now_ps()) fail("command planned in the past");
    wait_ps(first_drive - 1000 - now_ps());
    send_nibbles(nibbles, complete);
    if (complete != complete_ps) fail($sformatf("command completed at %0d ps, planned %0d ps", complete, complete_ps));
  endtask

  // Cycle C of a command begins at the third core edge after the link edge
  // that completes it, or at the fourth when the request resolves late.
  function automatic longint command_cycle(longint complete_ps);
    return edge_after(complete_ps) + 2;
  endfunction

  function automatic bit may_be_late(longint complete_ps);
    return edge_time(edge_after(complete_ps)) - complete_ps < LATE_MARGIN_PS;
  endfunction

  // first link edge at least `ahead` link cycles from now whose command starts
  // in cycle `earliest` or later and cannot resolve late
  function automatic longint plan_complete(longint earliest, int ahead);
    longint k;
    k = now_ps() + ahead * LINK_PERIOD_PS;
    k = LINK_ORIGIN_PS + ((k - LINK_ORIGIN_PS) / LINK_PERIOD_PS + 1) * LINK_PERIOD_PS;
    while (command_cycle(k) < earliest || may_be_late(k)) k += LINK_PERIOD_PS;
    return k;
  endfunction

  task automatic write_register(logic [7:0] addr, logic [15:0] data);
    logic [3:0] nibbles[$];
    longint     complete;
    nibbles.delete();
    encode_write(addr, data, nibbles);
    send_nibbles(nibbles, complete);
  endtask

  // --------------------------------------------------------------------------
  // readout link
  // --------------------------------------------------------------------------
  class readout_packet;
    logic [15:0] header;
    logic [15:0] words[$];
    int          length;
    int          order;
    longint      end_ps;
  endclass

  readout_packet current;
  readout_packet frames[$];
  event          frame_received;
  int            register_count = 0;
  logic [15:0]   register_value;
  logic [15:0]   register_header;
  int            packet_sequence = 0;
  int            register_sequence;
  bit            readout_ignored = 0;
  longint        readout_cycle = 0;

  function automatic int packet_length(logic [15:0] header);
    if (header[15:14] == PACKET_FRAME) return 1 + NUM_BINS * popcount6(header[5:0]);
    if (header[15:14] == PACKET_REGISTER) return 2;
    return 0;
  endfunction

  always @(negedge readout_clk) begin
    readout_cycle++;
    if (monitors_on && !link_rst_n && readout_valid !== 1'b0) fail("readout_valid high in link reset");
    if (!monitors_on || readout_ignored) begin
      current = null;
    end else if (readout_valid === 1'b1) begin
      if (current == null) begin
        current        = new();
        current.header = readout_data;
        current.length = packet_length(readout_data);
        if (current.length == 0) begin
          fail($sformatf("readout word 0x%04h outside a packet", readout_data));
          current = null;
        end
      end else begin
        current.words.push_back(readout_data);
      end
      if (current != null && current.words.size() + 1 == current.length) begin
        current.order  = packet_sequence++;
        current.end_ps = now_ps();
        if (current.header[15:14] == PACKET_REGISTER) begin
          register_header   = current.header;
          register_value    = current.words[0];
          register_sequence = current.order;
          register_count++;
        end else begin
          frames.push_back(current);
          ->frame_received;
        end
        current = null;
      end
    end else if (readout_valid === 1'b0) begin
      if (current != null) fail($sformatf("readout_valid low after word %0d of a packet", current.words.size()));
      current = null;
    end else begin
      fail("readout_valid unknown");
    end
  end

  // The host captures a word at the rising edge of readout_clk after the
  // falling edge at which it is decoded here. A link reset between the two
  // lowers readout_valid first, so that frame packet never reaches the host.
  longint readout_rise_ps = 0;

  always @(posedge readout_clk) readout_rise_ps = now_ps();

  always @(negedge link_rst_n) begin
    if (monitors_on && frames.size() > 0 && frames[$].end_ps > readout_rise_ps) begin
      $display("at %0.3f ns the link reset cut frame packet 0x%04h before the host captured its last word", real'(now_ps()) / 1000.0, frames[$].header);
      void'(frames.pop_back());
    end
  end

  // words of the frame packet on the link so far, header included
  function automatic int frame_words_sent();
    if (current == null || current.header[15:14] != PACKET_FRAME) return 0;
    return current.words.size() + 1;
  endfunction

  task automatic send_read(logic [7:0] addr, output longint complete_ps);
    logic [3:0] nibbles[$];
    nibbles.delete();
    encode_read(addr, nibbles);
    send_nibbles(nibbles, complete_ps);
  endtask

  task automatic wait_register(int count_before, output logic [15:0] value, output bit ok);
    longint limit;
    limit = now_ps() + 80_000_000;
    while (register_count == count_before && now_ps() < limit) @(posedge link_clk);
    ok    = register_count > count_before;
    value = register_value;
  endtask

  task automatic read_register(logic [7:0] addr, output logic [15:0] value, output bit ok);
    int     previous;
    longint complete;
    previous = register_count;
    send_read(addr, complete);
    wait_register(previous, value, ok);
  endtask

  task automatic check_register(logic [7:0] addr, logic [15:0] expected, string when = "");
    logic [15:0] value;
    bit          ok;
    read_register(addr, value, ok);
    checks++;
    if (!ok) fail($sformatf("no answer to the read of register 0x%02h %s", addr, when));
    else expect_equal($sformatf("register 0x%02h %s", addr, when), value, expected);
  endtask

  task automatic wait_frames(int count, longint timeout_ns);
    longint limit;
    limit = now_ps() + timeout_ns * 1000;
    while (frames.size() < count && now_ps() < limit) @(posedge link_clk);
    if (frames.size() < count) fail($sformatf("frame packet %0d not received within %0d ns", count - 1, timeout_ns));
  endtask

  // header, and the bins of every group in the mask against `expected`
  function automatic void check_frame_bins(int index, int number, logic [5:0] mask, int expected[NUM_GROUPS][NUM_BINS]);
    int slot;
    if (index >= frames.size()) return;
    expect_equal($sformatf("header of frame packet %0d", index), frames[index].header, frame_header(number, mask));
    if (frames[index].header[5:0] != mask) return;
    slot = 0;
    for (int g = 0; g < NUM_GROUPS; g++) begin
      int differ;
      if (!mask[g]) continue;
      differ = 0;
      for (int b = 0; b < NUM_BINS; b++) begin
        int seen;
        seen = frames[index].words[slot * NUM_BINS + b];
        if (seen != expected[g][b]) begin
          differ++;
          if (differ <= 3) $display("  frame %0d group %0d bin %0d: %0d, expected %0d", number, g, b, seen, expected[g][b]);
        end
      end
      expect_equal($sformatf("bins of group %0d in frame %0d that differ", g, number), differ, 0);
      slot++;
    end
  endfunction

  // one count in `bin` of the groups in `hits`, every other bin zero
  function automatic void check_frame(int index, int number, logic [5:0] mask, logic [5:0] hits, int bin);
    int expected [NUM_GROUPS][NUM_BINS];
    for (int g = 0; g < NUM_GROUPS; g++) begin
      if (hits[g]) expected[g][bin] = 1;
    end
    check_frame_bins(index, number, mask, expected);
  endfunction

  // --------------------------------------------------------------------------
  // clock pins of the macros and converters
  // --------------------------------------------------------------------------
  // The macro and converter models count the edges at their clock pins.
  // Counts are taken between falling core edges, so that a gated edge and
  // the core edge that made it fall on the same side.
  typedef struct {
    longint macro_rises[NUM_MACROS][4];
    longint converter_rises[NUM_CONVERTERS];
    longint cycle;
  } pin_count_t;

  task automatic count_pins(output pin_count_t count);
    @(negedge core_clk);
    count.macro_rises     = sram_clock_rises;
    count.converter_rises = converter_clock_rises;
    count.cycle           = core_edge;
  endtask

  // every clock pin of the macros of `groups` and of `converters` saw no
  // edge (stopped) or every core edge (open) between the counts
  function automatic void expect_pins(string when, logic [5:0] groups, logic [5:0] converters, int state, pin_count_t first, pin_count_t last);
    longint cycles;
    int     wrong;
    cycles = last.cycle - first.cycle;
    wrong  = 0;
    for (int m = 0; m < NUM_MACROS; m++) begin
      if (!groups[m / 2]) continue;
      for (int p = 0; p < 4; p++) begin
        longint rises;
        rises = last.macro_rises[m][p] - first.macro_rises[m][p];
        if (rises != ((state == OPEN) ? cycles : 0)) begin
          wrong++;
          if (wrong <= 4) $display("  %0d edges in %0d cycles at pin %0d of macro %0d", rises, cycles, p, m);
        end
      end
    end
    for (int k = 0; k < NUM_CONVERTERS; k++) begin
      longint rises;
      if (!converters[k]) continue;
      rises = last.converter_rises[k] - first.converter_rises[k];
      if (rises != ((state == OPEN) ? cycles : 0)) begin
        wrong++;
        if (wrong <= 4) $display("  %0d edges in %0d cycles at converter %0d", rises, cycles, k);
      end
    end
    checks++;
    if (wrong > 0) fail($sformatf("%0d clock pins not %s %s", wrong, (state == OPEN) ? "open" : "stopped", when));
  endfunction

  task automatic expect_pins_over(string when, int cycles, int state);
    pin_count_t first;
    pin_count_t last;
    count_pins(first);
    core_cycles(cycles);
    count_pins(last);
    expect_pins(when, 6'h3F, 6'h3F, state, first, last);
  endtask

  // --------------------------------------------------------------------------
  // JTAG
  // --------------------------------------------------------------------------
  initial begin
    tms = 1'b1;
    tdi = 1'b0;
  end

  task automatic jtag_step(input logic tms_value, input logic tdi_value, output logic tdo_value);
    @(negedge tck);
    tms = tms_value;
    tdi = tdi_value;
    @(posedge tck);
    tdo_value = tdo;
  endtask

  // from Run-Test/Idle to Run-Test/Idle
  task automatic jtag_shift(input bit instruction, input int length, input logic [31:0] value, output logic [31:0] captured);
    logic unused;
    captured = '0;
    jtag_step(1'b1, 1'b0, unused);
    if (instruction) jtag_step(1'b1, 1'b0, unused);
    jtag_step(1'b0, 1'b0, unused);
    jtag_step(1'b0, 1'b0, unused);
    for (int i = 0; i < length; i++) jtag_step(i == length - 1, value[i], captured[i]);
    jtag_step(1'b1, 1'b0, unused);
    jtag_step(1'b0, 1'b0, unused);
  endtask

  // TMS is high through the TAP reset and until the TAP accepts it, at the
  // 3rd edge after release, which then moves it to Run-Test/Idle
  task automatic tap_reset_pulse();
    logic unused;
    tms    = 1'b1;
    trst_n = 1'b0;
    wait_ps(TCK_RESET_PS);
    release_tap();
    while (tck_edges_since_release < 2) @(posedge tck);
    jtag_step(1'b0, 1'b0, unused);
  endtask

  task automatic check_idcode(string when);
    logic [31:0] captured;
    jtag_shift(0, 32, 32'h0, captured);
    expect_equal({"IDCODE ", when}, captured, IDCODE_VALUE);
  endtask

  // --------------------------------------------------------------------------
  // resets
  // --------------------------------------------------------------------------
  task automatic release_core();
    core_rst_n               = 1'b1;
    core_edges_since_release = 0;
    link_edges_since_release = 0;
  endtask

  task automatic release_link();
    link_rst_n               = 1'b1;
    link_edges_since_release = 0;
  endtask

  task automatic release_tap();
    trst_n                  = 1'b1;
    tck_edges_since_release = 0;
  endtask

  // The first nibble of the first command is sampled at the 8th link edge
  // after the later of the core and link reset releases.
  task automatic wait_first_command();
    while (link_edges_since_release < 7) @(posedge link_clk);
  endtask

  // the clear of all banks that follows a core reset
  task automatic wait_clear();
    while (core_edges_since_release < 640) @(posedge core_clk);
  endtask

  // Every root gate is open from the core reset through the clear that
  // follows it, checked between the 20th and the 500th edge after release.
  task automatic expect_clear_open(string when);
    pin_count_t first;
    pin_count_t last;
    while (core_edges_since_release < 20) @(posedge core_clk);
    count_pins(first);
    while (core_edges_since_release < 500) @(posedge core_clk);
    count_pins(last);
    expect_pins({"in the clear after ", when}, 6'h3F, 6'h3F, OPEN, first, last);
  endtask

  // --------------------------------------------------------------------------
  // shared steps
  // --------------------------------------------------------------------------
  // one-shot frames of 16 cycles, strobe enabled, threshold 2 and window 2
  task automatic configure_short_frames(logic [5:0] mask);
    write_register(REG_SHOT_PERIOD, 16'd16);
    write_register(REG_FRAME_SHOTS, 16'd1);
    write_register(REG_LASER, 16'h0041);
    for (int g = 0; g < NUM_GROUPS; g++) write_register(REG_GROUP_CONFIG + g, group_config_value(2, 2));
    write_register(REG_GROUP_ENABLE, {10'd0, mask});
  endtask

  // The write of run that completes at `complete` starts the frame in cycle
  // F = C+1, and the strobe rises at edge L = C+2 (C+3 when late).
  task automatic expect_first_shot(string when, longint complete, int rises_before);
    longint shot;
    longint limit;
    limit = now_ps() + 2_000_000;
    while (strobe_rises.size() == rises_before && now_ps() < limit) @(posedge core_clk);
    checks++;
    if (strobe_rises.size() == rises_before) begin
      fail({"no strobe after the write of run ", when});
      return;
    end
    shot = strobe_rises[rises_before];
    if (!(shot == command_cycle(complete) + 2 || (may_be_late(complete) && shot == command_cycle(complete) + 3))) begin
      fail($sformatf("strobe at edge %0d, %0d edges after cycle C of the write of run %s, 2 expected", shot, shot - command_cycle(complete), when));
    end
  endtask

  // Frame of one shot started from idle. Every group in `hits` has a
  // coincidence at coarse time 0, the earliest that can be binned.
  task automatic frame_from_idle(string when, logic [5:0] hits, int number);
    logic [3:0] nibbles[$];
    longint     complete;
    longint     first_shot;
    int         rises;
    int         received;
    complete   = plan_complete(0, 12);
    first_shot = command_cycle(complete) + 2;
    for (int g = 0; g < NUM_GROUPS; g++) if (hits[g]) coincidence(g, 0, first_shot);
    rises    = strobe_rises.size();
    received = frames.size();
    nibbles.delete();
    encode_write(REG_CONTROL, 16'h0001, nibbles);
    send_nibbles_at(nibbles, complete);
    write_register(REG_CONTROL, 16'h0000);
    expect_first_shot(when, complete, rises);
    wait_frames(received + 1, 60_000);
    check_frame(received, number, hits, hits, bin_of(0));
  endtask

  // --------------------------------------------------------------------------
  // ambient counter saturation
  // --------------------------------------------------------------------------
  // The counters are preloaded through the hierarchy at a falling core edge
  // with no pixel edge in flight, since no register presets them and 16.7
  // million edges would take 0.29 s of chip time. The sign-off mutant build
  // flattens the design and renames its registers, so this run is built
  // with LRC_AMBIENT_PRELOAD by make ambient-saturation alone.
  logic [23:0] preload_value [NUM_PIXELS];
  event        preload_event;

`ifdef LRC_AMBIENT_PRELOAD
  for (genvar p = 0; p < NUM_PIXELS; p++) begin : g_preload
    always @(preload_event) dut.u_core.u_pixel_capture.g_pixel[p].count = preload_value[p];
  end
`endif

  int ambient_expected [NUM_PIXELS];

  task automatic pulse_every_pixel(int count);
    repeat (count) begin
      @(posedge core_clk);
      for (int p = 0; p < NUM_PIXELS; p++) pulse_at(p, now_ps() + PIXEL_OFFSET_PS);
      for (int p = 0; p < NUM_PIXELS; p++) if (ambient_expected[p] < 24'hFFFFFF) ambient_expected[p]++;
      core_cycles(3);
    end
    core_cycles(4);
  endtask

  task automatic check_ambient_all(string when, bit both_halves);
    for (int p = 0; p < NUM_PIXELS; p++) begin
      check_register(REG_AMBIENT + 2 * p, ambient_expected[p][15:0], $sformatf("(AMBIENT_LO %0d %s)", p, when));
      if (both_halves) check_register(REG_AMBIENT + 2 * p + 1, {8'h00, ambient_expected[p][23:16]}, $sformatf("(AMBIENT_HI %0d %s)", p, when));
    end
  endtask

  task automatic run_ambient();
`ifndef LRC_AMBIENT_PRELOAD
    fail("run ambient needs a build with LRC_AMBIENT_PRELOAD");
    return;
`endif
    // odd pixels just below saturation, even pixels below a carry into the
    // upper half
    @(negedge core_clk);
    for (int p = 0; p < NUM_PIXELS; p++) begin
      preload_value[p]    = (p % 2 == 1) ? 24'hFFFFFD : 24'hFEFFFE;
      ambient_expected[p] = preload_value[p];
    end
    ->preload_event;
    core_cycles(2);

    // the snapshot changes only with a read of AMBIENT_LO
    check_register(REG_AMBIENT + 1, 16'h0000, "(AMBIENT_HI 0 before its AMBIENT_LO read)");
    pulse_every_pixel(1);
    check_ambient_all("after one edge", 1);
    pulse_every_pixel(2);
    check_ambient_all("after three edges", 1);
    pulse_every_pixel(3);
    check_ambient_all("after six edges", 1);

    // ambient_clear, then counting from 0 again
    write_register(REG_CONTROL, 16'h0002);
    core_cycles(8);
    for (int p = 0; p < NUM_PIXELS; p++) ambient_expected[p] = 0;
    pulse_every_pixel(1);
    check_ambient_all("after ambient_clear", 0);
  endtask

  // --------------------------------------------------------------------------
  // root gate activity
  // --------------------------------------------------------------------------
  // The macro and converter pins do not show a root gate that only stays
  // open, so this run counts the rising edges at the root gate outputs
  // through the hierarchy. The sign-off mutant build flattens the design, so
  // make gate-idle builds this run with LRC_GATE_PROBE.
  localparam int NUM_GATES        = 7;
  localparam int GATE_REGISTER    = 0;
  localparam int GATE_FRAME       = 1;
  localparam int GATE_DRAIN       = 2;
  localparam int GATE_MBIST       = 3;
  localparam int GATE_AMBIENT     = 4;
  localparam int GATE_LINK        = 5;
  localparam int GATE_ACQUISITION = 6;

  // expected counts: a number, every core edge, or not judged
  localparam longint EVERY = -1;
  localparam longint ANY   = -2;
  localparam int     UNJUDGED = 2;

  string  gate_names [NUM_GATES] = '{"register_clk", "frame_clk", "drain_clk", "mbist_clk", "ambient_clk",
                                     "link_gated_clk", "acquisition_clk"};
  longint gate_rises [NUM_GATES] = '{default: 0};
  logic   request_held;

`ifdef LRC_GATE_PROBE
  always @(posedge dut.u_core.register_clk)    gate_rises[GATE_REGISTER]++;
  always @(posedge dut.u_core.frame_clk)       gate_rises[GATE_FRAME]++;
  always @(posedge dut.u_core.drain_clk)       gate_rises[GATE_DRAIN]++;
  always @(posedge dut.u_core.mbist_clk)       gate_rises[GATE_MBIST]++;
  always @(posedge dut.u_core.ambient_clk)     gate_rises[GATE_AMBIENT]++;
  always @(posedge dut.u_core.link_gated_clk)  gate_rises[GATE_LINK]++;
  always @(posedge dut.u_core.acquisition_clk) gate_rises[GATE_ACQUISITION]++;
  assign request_held = dut.u_core.mbist_start_request;
`else
  assign request_held = 1'bx;
`endif

  typedef longint gate_expect_t [NUM_GATES];

  typedef struct {
    longint     rises[NUM_GATES];
    pin_count_t pins;
  } gate_count_t;

  task automatic count_gates(output gate_count_t count);
    count_pins(count.pins);
    count.rises = gate_rises;
  endtask

  // each root gate output against its expected count, and the macro and
  // converter pins stopped or open
  function automatic void expect_gates(string when, gate_count_t first, gate_count_t last, gate_expect_t expected, int pins);
    longint cycles;
    string  seen;
    cycles = last.pins.cycle - first.pins.cycle;
    seen   = "";
    for (int g = 0; g < NUM_GATES; g++) begin
      longint rises;
      rises = last.rises[g] - first.rises[g];
      seen  = {seen, $sformatf(" %s %0d", gate_names[g], rises)};
      if (expected[g] == ANY) continue;
      expect_equal($sformatf("%s edges in %0d cycles %s", gate_names[g], cycles, when), rises,
                   (expected[g] == EVERY) ? cycles : expected[g]);
    end
    $display("gates %s, %0d cycles:%s", when, cycles, seen);
    if (pins != UNJUDGED) expect_pins(when, 6'h3F, 6'h3F, pins, first.pins, last.pins);
  endfunction

  localparam gate_expect_t NONE_OPEN = '{default: 0};

  task automatic expect_gates_idle(string when, int cycles = 500);
    gate_count_t first;
    gate_count_t last;
    core_cycles(50);
    count_gates(first);
    core_cycles(cycles);
    count_gates(last);
    expect_gates({"at idle ", when}, first, last, NONE_OPEN, STOPPED);
  endtask

  // A write at idle passes the acknowledge edge C and edge C+1 of the
  // register gate, and a self-clearing control one more, which lowers it
  // (specification, root gates at mode changes).
  task automatic write_counted(logic [7:0] addr, logic [15:0] data, gate_expect_t expected, string when);
    gate_count_t first;
    gate_count_t last;
    count_gates(first);
    write_register(addr, data);
    core_cycles(40);
    count_gates(last);
    expect_gates(when, first, last, expected, STOPPED);
  endtask

  // MBIST_STATUS over the command link, since tck may be stopped
  task automatic wait_mbist_status(logic [15:0] expected, string when);
    logic [15:0] value;
    bit          ok;
    longint      limit;
    limit = now_ps() + 300_000_000;
    do begin
      read_register(REG_MBIST_STATUS, value, ok);
      if (!ok) break;
      core_cycles(200);
    end while (value != expected && now_ps() < limit);
    expect_true($sformatf("MBIST_STATUS 0x%04h %s, seen 0x%04h", expected, when, value), ok && value == expected);
  endtask

  task automatic mbist_request();
    logic [31:0] captured;
    jtag_shift(1, 4, {28'd0, IR_MBIST_CTRL}, captured);
    jtag_shift(0, 1, 32'h1, captured);
  endtask

  task automatic run_gate_idle();
    gate_count_t first;
    gate_count_t last;
    logic [31:0] captured;
    int          received;
`ifndef LRC_GATE_PROBE
    fail("run gate_idle needs a build with LRC_GATE_PROBE");
    return;
`endif
    expect_gates_idle("after the reset and its clear");

    // single events at idle, with exact counts where the specification
    // fixes them
    write_counted(REG_SHOT_PERIOD, 16'd16, '{2, 0, 0, 0, 0, ANY, 0}, "over a register write");
    expect_gates_idle("after a register write");
    write_counted(REG_CONTROL, 16'h0002, '{3, 0, 0, 0, 1, ANY, 0}, "over a write of ambient_clear");
    write_counted(REG_CONTROL, 16'h0004, '{3, 0, 0, 0, 0, ANY, 1}, "over a write of counters_clear");
    expect_gates_idle("after the self-clearing controls");

    count_gates(first);
    pulse_at(7, rise_in_cycle(core_edge + 2));
    core_cycles(12);
    count_gates(last);
    expect_gates("over one pixel edge", first, last, '{0, 0, 0, 0, 1, 0, 0}, STOPPED);

    count_gates(first);
    check_register(REG_SHOT_PERIOD, 16'd16, "in the gate run");
    core_cycles(20);
    count_gates(last);
    expect_gates("over a register read", first, last, '{ANY, 0, ANY, 0, 0, ANY, 0}, STOPPED);
    expect_gates_idle("after a register read");

    // a frame and its drain: the register gate passes the two writes alone
    configure_short_frames(6'h01);
    expect_gates_idle("after the frame set-up");
    received = frames.size();
    count_gates(first);
    write_register(REG_CONTROL, 16'h0001);
    write_register(REG_CONTROL, 16'h0000);
    wait_frames(received + 1, 60_000);
    core_cycles(40);
    count_gates(last);
    check_frame(received, 0, 6'h01, 6'h00, 0);
    expect_gates("over a frame and its drain", first, last, '{4, ANY, ANY, 0, 0, ANY, ANY}, UNJUDGED);
    expect_gates_idle("after a frame and its drain");

    // each reset alone and all three together
    link_reset_alone("link reset alone in the gate run");
    expect_gates_idle("after a link reset alone");
    core_reset_alone("core reset alone in the gate run");
    expect_gates_idle("after a core reset alone");
    count_gates(first);
    @(negedge tck);
    tap_reset_pulse();
    core_cycles(20);
    count_gates(last);
    expect_gates("over a TAP reset alone", first, last, NONE_OPEN, STOPPED);
    check_idcode("after a TAP reset alone in the gate run");
    expect_gates_idle("after a TAP reset alone");
    all_resets("all three resets in the gate run", 0);
    expect_gates_idle("after all three resets");

    // test mode opens every root gate, and its exit with both resets
    // leaves them closed after the clear
    @(negedge core_clk);
    readout_ignored = 1;
    test_mode       = 1'b1;
    core_cycles(4);
    count_gates(first);
    core_cycles(40);
    count_gates(last);
    expect_gates("in test mode", first, last, '{default: EVERY}, OPEN);
    core_rst_n = 1'b0;
    link_rst_n = 1'b0;
    wait_ps(20_000);
    test_mode = 1'b0;
    wait_ps(CORE_RESET_PS + 5000);
    @(negedge core_clk);
    release_core();
    @(negedge link_clk);
    release_link();
    link_cycles(2);
    readout_ignored = 0;
    wait_first_command();
    check_register(REG_STATUS, 16'h0002, "after test mode in the gate run");
    wait_clear();
    expect_gates_idle("after test-mode exit");

    // MBIST requested over JTAG, one tck edge into Run-Test/Idle and tck
    // stopped, so that the TAP holds the request high: the MBIST gate must
    // close after the run
    mbist_request();
    tck_stopped = 1;
    core_cycles(60);
    count_gates(first);
    core_cycles(1000);
    count_gates(last);
    expect_gates("during MBIST with tck stopped", first, last, '{ANY, EVERY, ANY, EVERY, ANY, ANY, EVERY}, OPEN);
    wait_mbist_status(16'h0001, "after the run with tck stopped");
    core_cycles(700);
    check_register(REG_STATUS, 16'h0000, "after MBIST with tck stopped and its clear");
    expect_equal("MBIST request held by the stopped TAP", request_held, 1);
    expect_gates_idle("after MBIST with tck stopped in Run-Test/Idle", 2000);
    tck_stopped = 0;
    repeat (3) @(posedge tck);
    core_cycles(10);
    expect_equal("MBIST request after tck restarts", request_held, 0);
    expect_gates_idle("after tck restarts");

    // MBIST with tck running
    mbist_request();
    core_cycles(60);
    check_register(REG_MBIST_STATUS, 16'h0004, "during MBIST with tck running");
    wait_mbist_status(16'h0001, "after the run with tck running");
    core_cycles(700);
    check_register(REG_STATUS, 16'h0000, "after MBIST and its clear");
    expect_gates_idle("after MBIST with tck running");
    check_register(REG_BAD_COMMANDS, 16'd0, "after the gate run");
  endtask

  // --------------------------------------------------------------------------
  // first cycle of a frame whose group enables differ from the frame before
  // --------------------------------------------------------------------------
  // Frames N, N+1 and N+2 run back to back with groups 0, 1 and 0. The group
  // enable is taken at frame_start in cycle F and applies from edge F+1, so
  // a coincidence detected in cycle L = F+1 is judged with the new frame's
  // enables (specification, coincidence rule and root gates at frame starts).
  // The edges lie in cycle L-1, before the first shot and more than 127
  // cycles after the last shot of the frame before, so a group that fires
  // there has its event dropped by the range check. Its converter runs, so
  // the age is defined and the drop is counted in DROP_RANGE.
  // The reference model judges cycle L with the previous frame's enables. It
  // would count nothing at the first boundary and one range drop at the
  // second, so this case is checked against the specification alone.
  task automatic run_first_cycle();
    localparam int PERIOD = 160;
    localparam int SHOTS  = 6;
    longint      first;
    longint      boundary_1;
    longint      boundary_2;
    logic [15:0] value;
    bit          ok;
    write_register(REG_SHOT_PERIOD, 16'(PERIOD));
    write_register(REG_FRAME_SHOTS, 16'(SHOTS));
    write_register(REG_LASER, 16'h0041);
    write_register(REG_GROUP_CONFIG + 0, group_config_value(2, 2));
    write_register(REG_GROUP_CONFIG + 1, group_config_value(2, 2));
    write_register(REG_GROUP_ENABLE, 16'h0001);
    write_register(REG_CONTROL, 16'h0004);
    write_register(REG_CONTROL, 16'h0001);
    while (strobe_rises.size() == 0) @(posedge core_clk);
    first      = strobe_rises[0];
    boundary_1 = first + SHOTS * PERIOD;
    boundary_2 = boundary_1 + SHOTS * PERIOD;

    // frame N: group 0 binned, group 1 parked
    coincidence(0, 0, first + 40);
    coincidence(1, 0, first + PERIOD + 40);

    // first boundary: group 1 newly enabled fires in cycle L
    coincidence(1, 2, boundary_1 - 2);
    coincidence(1, 4, boundary_1 + 40);
    coincidence(0, 2, boundary_1 + 40);

    // second boundary: group 1 newly disabled stays silent in cycle L
    coincidence(1, 2, boundary_2 - 2);
    coincidence(0, 0, boundary_2 + 40);
    coincidence(1, 0, boundary_2 + 40);

    core_cycles(100);
    write_register(REG_GROUP_ENABLE, 16'h0002);
    wait_edge(boundary_1 + 100);
    expect_equal("first shot of frame N+1", strobe_rises[SHOTS], boundary_1);
    write_register(REG_GROUP_ENABLE, 16'h0001);
    check_register(REG_DROP_RANGE, 16'd1, "after the first boundary");
    check_register(REG_DROP_AGE, 16'd0, "after the first boundary");
    check_register(REG_EVENTS, 16'd2, "after the first boundary");
    wait_edge(boundary_2 + 100);
    expect_equal("first shot of frame N+2", strobe_rises[2 * SHOTS], boundary_2);
    write_register(REG_CONTROL, 16'h0000);
    check_register(REG_DROP_RANGE, 16'd1, "after the second boundary");
    check_register(REG_DROP_AGE, 16'd0, "after the second boundary");

    wait_frames(3, 80_000);
    check_frame(0, 0, 6'h01, 6'h01, bin_of(40));
    check_frame(1, 1, 6'h02, 6'h02, bin_of(40));
    check_frame(2, 2, 6'h01, 6'h01, bin_of(40));
    check_register(REG_EVENTS, 16'd3, "after three frames");
    check_register(REG_DROP_BUSY, 16'd0, "after three frames");
    check_register(REG_DROP_RANGE, 16'd1, "after three frames");
    read_register(REG_BAD_COMMANDS, value, ok);
    expect_true("BAD_COMMANDS answered and 0", ok && value == 0);
  endtask

  // --------------------------------------------------------------------------
  // shot history of the binner
  // --------------------------------------------------------------------------
  // Every expected bin follows the specification's formula, bin =
  // floor(4 (t_h - t(L)) / T), where L is the latest shot start before the
  // edge's cycle and t(L) the core edge at which the strobe rises.
  int shot_bins [3][NUM_GROUPS][NUM_BINS];
  int shot_events;
  int shot_range_drops;

  // coincidence of `group` on pixels `first` and `first`+1, rising `offset`
  // ps into cycle L+`coarse` of the shot that starts at edge L
  task automatic shot_event(int frame, int group, int first, longint shot, int coarse, longint offset);
    longint rise;
    rise = edge_time(shot + coarse) + offset;
    pulse_at(6 * group + first, rise);
    pulse_at(6 * group + first + 1, rise + 100);
    if (coarse < COARSE_RANGE) begin
      shot_bins[frame][group][int'((4 * (rise - edge_time(shot))) / period_ps)]++;
      shot_events++;
    end else begin
      shot_range_drops++;
    end
  endtask

  function automatic void check_shot_bins(int index, logic [5:0] mask);
    check_frame_bins(index, index, mask, shot_bins[index]);
  endfunction

  // Frame A, from idle with every count saturated since the reset, has 16
  // shots of 16 cycles. Each group has one coincidence a shot, at coarse
  // time 7j + start modulo 16 in shot j, so it meets every coarse time
  // once, and every done lies before, on and after the next shot start as
  // the coarse time passes 6 to 8. An edge at coarse time 15 lies in the
  // cycle before the next shot and its done after it. Groups 0 and 1, 2 and
  // 3, 4 and 5 fire in the same cycles, so their converters finish
  // together. Frame B follows at A's swap edge, where the latest count is
  // 144, with two shots 400 cycles apart, between which every count
  // saturates. Frame C follows B with three shots of 128 cycles, so from
  // its second shot on count 2 is saturated and its gate closed while count
  // 1 still counts, and the edges at coarse times 119 to 127 have their done
  // up to 10 cycles after the next shot start.
  task automatic run_shots();
    localparam int PERIOD_A = 16;
    localparam int SHOTS_A  = 16;
    localparam int PERIOD_B = 400;
    localparam int SHOTS_B  = 2;
    localparam int PERIOD_C = 128;
    localparam int SHOTS_C  = 3;
    int          starts  [NUM_GROUPS] = '{0, 0, 5, 5, 11, 11};
    longint      offsets [NUM_GROUPS] = '{1000, 3200, 5400, 7000, 3200, 5400};
    logic [3:0]  nibbles[$];
    longint      complete;
    longint      first;
    longint      frame_b;
    longint      frame_c;
    longint      limit;
    int          rises;
    logic [15:0] value;
    bit          ok;
    shot_events      = 0;
    shot_range_drops = 0;
    configure_short_frames(6'h3F);
    write_register(REG_FRAME_SHOTS, 16'(SHOTS_A));
    write_register(REG_CONTROL, 16'h0004);

    // frame A
    complete = plan_complete(0, 12);
    first    = command_cycle(complete) + 2;
    frame_b  = first + (SHOTS_A - 1) * PERIOD_A + FRAME_GUARD;
    for (int j = 0; j < SHOTS_A; j++) begin
      for (int g = 0; g < NUM_GROUPS; g++) begin
        shot_event(0, g, 2 * (j % 2), first + j * PERIOD_A, (7 * j + starts[g]) % PERIOD_A, offsets[g]);
      end
    end

    // frame B: group 0 at coarse time 3 after the restart from 144 and after
    // the restart from saturation, group 1 at the ends of the range and with
    // its done after the second shot, group 2 in the cycle before the first
    // shot of B and in its first cycle
    shot_event(1, 0, 0, frame_b, 3, 1000);
    shot_event(1, 0, 2, frame_b + PERIOD_B, 3, 3200);
    shot_event(1, 1, 0, frame_b, 128, 1000);
    shot_event(1, 1, 2, frame_b, PERIOD_B - 4, 3200);
    shot_event(1, 1, 4, frame_b + PERIOD_B, 127, 5400);
    shot_event(0, 2, 4, first + (SHOTS_A - 1) * PERIOD_A, FRAME_GUARD - 1, 7000);
    shot_event(1, 2, 0, frame_b, 0, 5400);

    rises = strobe_rises.size();
    nibbles.delete();
    encode_write(REG_CONTROL, 16'h0001, nibbles);
    send_nibbles_at(nibbles, complete);
    expect_first_shot("of frame A", complete, rises);
    write_register(REG_SHOT_PERIOD, 16'(PERIOD_B));
    write_register(REG_FRAME_SHOTS, 16'(SHOTS_B));
    write_register(REG_GROUP_ENABLE, 16'h0007);
    wait_edge(frame_b + 2);
    write_register(REG_SHOT_PERIOD, 16'(PERIOD_C));
    write_register(REG_FRAME_SHOTS, 16'(SHOTS_C));
    write_register(REG_GROUP_ENABLE, 16'h0003);

    // frame C starts at B's swap edge, which waits for A's drain, so its
    // edges are placed once its first shot is seen
    limit = now_ps() + 100_000_000;
    while (strobe_rises.size() < rises + SHOTS_A + SHOTS_B + 1 && now_ps() < limit) @(posedge core_clk);
    frame_c = strobe_rises[rises + SHOTS_A + SHOTS_B];
    for (int j = 0; j < 2; j++) begin
      longint shot;
      shot = frame_c + j * PERIOD_C;
      shot_event(2, 0, 2 * j, shot, PERIOD_C - 9 + j, 1000);
      shot_event(2, 1, 2 * j, shot, PERIOD_C - 7 + j, 3200);
      shot_event(2, 0, 4, shot, PERIOD_C - 4 + j, 5400);
      shot_event(2, 1, 4, shot, PERIOD_C - 2 + j, 7000);
    end
    shot_event(2, 0, 0, frame_c + 2 * PERIOD_C, 5, 3200);
    write_register(REG_CONTROL, 16'h0000);
    wait_frames(3, 120_000);

    // shot starts as planned
    for (int j = 0; j < SHOTS_A; j++) expect_equal($sformatf("start of shot %0d of frame A", j), strobe_rises[rises + j], first + j * PERIOD_A);
    for (int j = 0; j < SHOTS_B; j++) expect_equal($sformatf("start of shot %0d of frame B", j), strobe_rises[rises + SHOTS_A + j], frame_b + j * PERIOD_B);
    for (int j = 0; j < SHOTS_C; j++) expect_equal($sformatf("start of shot %0d of frame C", j), strobe_rises[rises + SHOTS_A + SHOTS_B + j], frame_c + j * PERIOD_C);
    expect_equal("shots of frames A, B and C", strobe_rises.size(), rises + SHOTS_A + SHOTS_B + SHOTS_C);

    $display("shots: %0d events binned and %0d out of range expected", shot_events, shot_range_drops);
    check_shot_bins(0, 6'h3F);
    check_shot_bins(1, 6'h07);
    check_shot_bins(2, 6'h03);
    check_register(REG_EVENTS, 16'(shot_events), "after frames A, B and C");
    check_register(REG_DROP_RANGE, 16'(shot_range_drops), "after frames A, B and C");
    check_register(REG_DROP_AGE, 16'd0, "after frames A, B and C");
    check_register(REG_DROP_BUSY, 16'd0, "after frames A, B and C");
    read_register(REG_BAD_COMMANDS, value, ok);
    expect_true("BAD_COMMANDS answered and 0", ok && value == 0);
  endtask

  // --------------------------------------------------------------------------
  // register access and frame start at idle
  // --------------------------------------------------------------------------
  // The read of an ambient counter includes every edge detected up to cycle
  // C and none detected after cycle C+1.
  task automatic ambient_read_window(int index, int detected_offset, int expected);
    logic [3:0]  nibbles[$];
    longint      complete;
    longint      cycle;
    int          previous;
    logic [15:0] value;
    bit          ok;
    complete = plan_complete(0, 4);
    cycle    = command_cycle(complete);
    pulse_at(index, rise_in_cycle(cycle + detected_offset - 2));
    nibbles.delete();
    encode_read(REG_AMBIENT + 2 * index, nibbles);
    previous = register_count;
    send_nibbles_at(nibbles, complete);
    wait_register(previous, value, ok);
    expect_true($sformatf("answer to the ambient read with an edge detected in cycle C with offset %0d", detected_offset), ok);
    if (ok) expect_equal($sformatf("AMBIENT_LO %0d with an edge detected in cycle C with offset %0d", index, detected_offset), value, expected);
    core_cycles(8);
  endtask

  task automatic run_idle();
    int          offsets[$];
    int          shots[$];
    int          frame;
    longint      complete;
    logic [15:0] value;
    bit          ok;

    // at idle every gate is closed, and writes with run low open none
    expect_pins_over("at idle", 64, STOPPED);
    configure_short_frames(6'h3F);
    write_register(REG_CONTROL, 16'h0004);
    core_cycles(32);
    expect_pins_over("after writes at idle", 64, STOPPED);
    check_register(REG_ID, CHIP_ID, "at idle");
    check_register(REG_SHOT_PERIOD, 16'd16, "at idle");

    // write of run at idle: exact first shot, and every group bins its
    // edge at coarse time 0
    frame_from_idle("at idle", 6'h3F, 0);
    check_register(REG_EVENTS, 16'd6, "after the frame from idle");
    core_cycles(100);
    expect_pins_over("after the frame from idle", 64, STOPPED);

    // read at idle: an edge detected in cycle C+2 is not seen, one detected
    // in cycle C is
    ambient_read_window(20, 2, 0);
    ambient_read_window(20, 0, 2);
    ambient_read_window(20, -1, 3);
    ambient_read_window(20, 2, 3);

    // Write of run swept from 30 link cycles before the last word of a
    // frame packet to 4 after it, across the closing of every gate. The
    // group gates close near 22 link cycles before the last word and the
    // FIFO empties after it. Both windows are swept again with frames of 2
    // and 3 shots, which move the drain against the core clock, since a
    // command and a closing both timed from link edges otherwise keep one
    // offset in core cycles.
    for (int pass = 0; pass < 3; pass++) begin
      for (int j = (pass == 0) ? -30 : -22; j <= 4; j++) begin
        if (pass == 0 || j <= -17 || j >= -3) begin
          offsets.push_back(j);
          shots.push_back(pass + 1);
        end
      end
    end
    write_register(REG_GROUP_ENABLE, 16'h0001);
    frame = frames.size();
    write_register(REG_CONTROL, 16'h0001);
    write_register(REG_CONTROL, 16'h0000);
    foreach (offsets[i]) begin
      int         j;
      int         rises;
      logic [3:0] nibbles[$];
      j = offsets[i];
      if (i > 0 && shots[i] != shots[i - 1]) write_register(REG_FRAME_SHOTS, 16'(shots[i]));
      if (j < 0) begin
        while (frame_words_sent() != NUM_BINS + 1 + j) @(posedge link_clk);
      end else begin
        while (frames.size() == frame) @(posedge link_clk);
        link_cycles(j);
      end
      nibbles.delete();
      encode_write(REG_CONTROL, 16'h0001, nibbles);
      rises = strobe_rises.size();
      send_nibbles(nibbles, complete);
      write_register(REG_CONTROL, 16'h0000);
      expect_first_shot($sformatf("%0d link cycles from the last word of a frame", j), complete, rises);
      if (strobe_rises.size() == rises) break;
      while (frames.size() <= frame) @(posedge link_clk);
      frame++;
    end
    wait_frames(frame + 1, 20_000);
    for (int i = 1; i < frames.size(); i++) check_frame(i, i, 6'h01, 6'h00, 0);
    expect_equal("frame packets of the sweep", frames.size(), offsets.size() + 2);

    // Write swept from 0 to 20 link cycles after a read, across its
    // response and the closing of the gates behind it. The next read
    // follows the response after up to 6 link cycles.
    for (int j = 0; j <= 20; j++) begin
      int          previous;
      logic [15:0] config_value;
      config_value = group_config_value(j + 1, j % 8);
      previous = register_count;
      send_read(REG_ID, complete);
      link_cycles(j);
      write_register(REG_GROUP_CONFIG + 5, config_value);
      wait_register(previous, value, ok);
      expect_true($sformatf("ID answered %0d link cycles before a write", j), ok && value == CHIP_ID);
      link_cycles(j % 7);
      check_register(REG_GROUP_CONFIG + 5, config_value, $sformatf("written %0d link cycles after a read", j));
    end
    check_register(REG_BAD_COMMANDS, 16'd0, "after the sweeps");
    core_cycles(100);
    expect_pins_over("after the sweeps", 64, STOPPED);
  endtask

  // --------------------------------------------------------------------------
  // a drain and a register response that meet
  // --------------------------------------------------------------------------
  // A read accepted in cycle C has its response header sampled at edge C+4.
  // With C+4 before the swap edge W the response is under way at
  // drain_start and goes first. With C+4 at W the two meet in one cycle, and
  // later the read falls in the frame packet, so the frame goes first.
  // Neither packet may be cut or mixed with the other.
  task automatic run_meet();
    logic [3:0] nibbles[$];
    int         frame;
    int         orders [2];
    frame     = 0;
    orders[0] = 0;
    orders[1] = 0;
    configure_short_frames(6'h01);
    write_register(REG_GROUP_CONFIG + 2, 16'h0305);
    for (int pass = 0; pass < 2; pass++) begin
      logic [5:0] mask;
      mask = (pass == 0) ? 6'h01 : 6'h00;
      write_register(REG_GROUP_ENABLE, {10'd0, mask});
      for (int offset = -10; offset <= 2; offset++) begin
        longint complete;
        longint swap;
        longint read_complete;
        longint actual;
        int     rises;
        int     previous;
        logic [15:0] value;
        bit     ok;
        bit     register_first;
        complete = plan_complete(0, 10);
        rises    = strobe_rises.size();
        nibbles.delete();
        encode_write(REG_CONTROL, 16'h0001, nibbles);
        send_nibbles_at(nibbles, complete);
        write_register(REG_CONTROL, 16'h0000);
        swap = command_cycle(complete) + 2 + FRAME_GUARD;
        expect_first_shot("before a meeting read", complete, rises);
        read_complete = plan_complete(swap + offset, 2);
        actual = command_cycle(read_complete) - swap;
        nibbles.delete();
        encode_read(REG_GROUP_CONFIG + 2, nibbles);
        previous = register_count;
        send_nibbles_at(nibbles, read_complete);
        wait_register(previous, value, ok);
        wait_frames(frame + 1, 60_000);
        expect_true($sformatf("answer to the read in cycle W with offset %0d", actual), ok && value == 16'h0305);
        if (frames.size() > frame) begin
          register_first = register_sequence < frames[frame].order;
          check_frame(frame, frame, mask, 6'h00, 0);
          if (actual <= -5) expect_true($sformatf("response ahead of the frame packet for a read in cycle W with offset %0d", actual), register_first);
          if (actual >= -4) expect_true($sformatf("response after the frame packet for a read in cycle W with offset %0d", actual), !register_first);
          $display("mask %02h read in cycle W with offset %0d: %s first", mask, actual, register_first ? "response" : "frame");
          orders[register_first]++;
        end
        frame++;
        core_cycles(40);
      end
    end
    expect_true("both orders seen in the sweep", orders[0] > 0 && orders[1] > 0);
    check_register(REG_BAD_COMMANDS, 16'd0, "after the meeting reads");
  endtask

  // --------------------------------------------------------------------------
  // each reset alone and together at idle
  // --------------------------------------------------------------------------
  // registers written before a reset, and reads that move the FIFO pointers
  int pixel_3_edges = 0;

  task automatic load_state(logic [15:0] enable, int reads);
    write_register(REG_GROUP_ENABLE, enable);
    write_register(REG_SHOT_PERIOD, 16'h0123);
    pulse_at(3, rise_in_cycle(core_edge + 2));
    core_cycles(6);
    pulse_at(3, rise_in_cycle(core_edge + 2));
    core_cycles(6);
    pixel_3_edges += 2;
    for (int i = 0; i < reads; i++) check_register(REG_ID, CHIP_ID, "before a reset");
  endtask

  task automatic expect_core_kept(logic [15:0] enable, string when);
    check_register(REG_GROUP_ENABLE, enable, when);
    check_register(REG_SHOT_PERIOD, 16'h0123, when);
    check_register(REG_AMBIENT + 6, 16'(pixel_3_edges), when);
    check_register(REG_LOST_FRAMES, 16'd0, when);
  endtask

  task automatic expect_core_reset(string when);
    fork
      expect_clear_open(when);
    join_none
    check_register(REG_STATUS, 16'h0002, when);
    check_register(REG_GROUP_ENABLE, 16'h003F, when);
    check_register(REG_SHOT_PERIOD, 16'd256, when);
    check_register(REG_AMBIENT + 6, 16'd0, when);
    pixel_3_edges = 0;
    wait_clear();
    check_register(REG_STATUS, 16'h0000, {when, ", clear done"});
    expect_pins_over({"at idle after ", when}, 64, STOPPED);
  endtask

  // a read whose nibbles all fall inside a link reset is ignored
  task automatic link_reset_alone(string when);
    logic [3:0] nibbles[$];
    int         previous;
    load_state(16'h0015, 3);
    nibbles.delete();
    encode_read(REG_ID, nibbles);
    previous = register_count;
    @(negedge link_clk);
    wait_ps($urandom_range(0, 4000));
    fork
      begin
        link_rst_n = 1'b0;
        wait_ps(LINK_RESET_PS);
        release_link();
      end
      foreach (nibbles[i]) begin
        cmd_data = nibbles[i];
        @(negedge link_clk);
      end
    join
    cmd_data = 4'h0;
    wait_first_command();
    check_register(REG_ID, CHIP_ID, {"first command after ", when});
    expect_equal({"responses to the read inside ", when}, register_count, previous + 1);
    expect_core_kept(16'h0015, {"after ", when});
  endtask

  // A read completed while the link side sees the core in reset is
  // discarded. It completes at the 4th link edge after the assertion, which
  // the link side sees at its 3rd edge at the latest and whose release it
  // sees no earlier than its 2nd edge after the release.
  task automatic core_reset_alone(string when);
    logic [3:0] nibbles[$];
    longint     assertion;
    longint     complete;
    int         previous;
    load_state(16'h0015, 2);
    @(negedge link_clk);
    complete  = now_ps() + LINK_PERIOD_PS / 2 + 6 * LINK_PERIOD_PS;
    assertion = complete - 4 * LINK_PERIOD_PS + 1000 + $urandom_range(0, 8000);
    nibbles.delete();
    encode_read(REG_ID, nibbles);
    previous = register_count;
    fork
      begin
        wait_ps(assertion - now_ps());
        core_rst_n = 1'b0;
        wait_ps(CORE_RESET_PS);
        release_core();
      end
    join_none
    send_nibbles_at(nibbles, complete);
    while (core_rst_n == 1'b0 || now_ps() < assertion) @(posedge link_clk);
    wait_first_command();
    check_register(REG_ID, CHIP_ID, {"first command after ", when});
    expect_equal({"responses to the read inside ", when}, register_count, previous + 1);
    expect_core_reset(when);
  endtask

  // TAP reset alone leaves IDCODE selected and the core untouched
  task automatic tap_reset_alone(string when);
    logic [31:0] captured;
    load_state(16'h0021, 1);
    jtag_shift(1, 4, {28'd0, IR_MBIST_STATUS}, captured);
    @(negedge tck);
    tap_reset_pulse();
    check_idcode({"after ", when});
    expect_core_kept(16'h0021, {"after ", when});
  endtask

  // all three at once, each at its own minimum length
  task automatic all_resets(string when, longint link_delay);
    logic [31:0] captured;
    load_state(16'h0015, 3);
    jtag_shift(1, 4, {28'd0, IR_BYPASS}, captured);
    @(negedge tck);
    wait_ps($urandom_range(0, 8000));
    fork
      begin
        core_rst_n = 1'b0;
        wait_ps(CORE_RESET_PS);
        release_core();
      end
      begin
        wait_ps(link_delay);
        link_rst_n = 1'b0;
        wait_ps(LINK_RESET_PS);
        release_link();
      end
      tap_reset_pulse();
    join
    wait_first_command();
    check_register(REG_ID, CHIP_ID, {"first command after ", when});
    expect_core_reset(when);
    check_idcode({"after ", when});
  endtask

  task automatic run_resets();
    link_reset_alone("link reset alone");
    link_reset_alone("a second link reset alone");
    core_reset_alone("core reset alone");
    tap_reset_alone("TAP reset alone");
    all_resets("all three resets", 0);
    all_resets("all three resets, link 30 ns later", 30_000);
    check_register(REG_BAD_COMMANDS, 16'd0, "after the resets");
    expect_equal("frame packets in the resets run", frames.size(), 0);
  endtask

  // --------------------------------------------------------------------------
  // MBIST entry and exit, then a frame
  // --------------------------------------------------------------------------
  task automatic run_mbist();
    logic [31:0] captured;
    logic [15:0] value;
    bit          ok;
    longint      limit;
    expect_pins_over("at idle before MBIST", 64, STOPPED);
    configure_short_frames(6'h3F);
    write_register(REG_CONTROL, 16'h0004);

    // request, then every root gate open during the run
    jtag_shift(1, 4, {28'd0, IR_MBIST_CTRL}, captured);
    jtag_shift(0, 1, 32'h1, captured);
    core_cycles(60);
    expect_pins_over("during MBIST", 2000, OPEN);
    read_register(REG_STATUS, value, ok);
    expect_true("STATUS reads mbist_active alone during MBIST", ok && value[3:0] == 4'b1000);
    check_register(REG_MBIST_STATUS, 16'h0004, "during MBIST");

    // done with no fail bit
    jtag_shift(1, 4, {28'd0, IR_MBIST_STATUS}, captured);
    limit = now_ps() + 300_000_000;
    do jtag_shift(0, MBIST_STATUS_BITS, 32'h0, captured);
    while (!captured[0] && now_ps() < limit);
    expect_equal("MBIST status captured by the TAP", captured[25:0], 26'h1);
    check_register(REG_MBIST_STATUS, 16'h0001, "after MBIST");
    check_register(REG_MBIST_FAIL_LO, 16'h0000, "after MBIST");
    check_register(REG_MBIST_FAIL_HI, 16'h0000, "after MBIST");

    // the clear after the run, then idle and a frame from idle
    core_cycles(700);
    check_register(REG_STATUS, 16'h0000, "after MBIST and its clear");
    expect_pins_over("at idle after MBIST", 64, STOPPED);
    frame_from_idle("after MBIST", 6'h3F, 0);
    check_register(REG_EVENTS, 16'd6, "after the frame that follows MBIST");
    core_cycles(100);
    expect_pins_over("after the frame that follows MBIST", 64, STOPPED);
  endtask

  // --------------------------------------------------------------------------
  // test mode entry and exit at idle
  // --------------------------------------------------------------------------
  // test_mode high with scan_enable low, as in scan capture, opens every
  // root gate. The exit holds both resets across the fall of test_mode, and
  // the laser block is then released.
  task automatic run_test_mode();
    expect_pins_over("at idle before test mode", 64, STOPPED);
    @(negedge core_clk);
    readout_ignored = 1;
    test_mode       = 1'b1;
    core_cycles(4);
    expect_pins_over("in test mode", 40, OPEN);

    core_rst_n = 1'b0;
    link_rst_n = 1'b0;
    wait_ps(20_000);
    test_mode = 1'b0;
    wait_ps(CORE_RESET_PS + 5000);
    @(negedge core_clk);
    release_core();
    @(negedge link_clk);
    release_link();
    link_cycles(2);
    readout_ignored = 0;
    fork
      expect_clear_open("test mode");
    join_none
    wait_first_command();
    check_register(REG_STATUS, 16'h0002, "after test mode");
    check_register(REG_GROUP_ENABLE, 16'h003F, "after test mode");
    wait_clear();
    expect_pins_over("at idle after test mode", 64, STOPPED);
    configure_short_frames(6'h12);
    frame_from_idle("after test mode", 6'h12, 0);
    core_cycles(100);
    expect_pins_over("after the frame that follows test mode", 64, STOPPED);
  endtask

  // --------------------------------------------------------------------------
  // long shot periods, enables changed between frames, MBIST and its clear
  // --------------------------------------------------------------------------
  localparam int FRAME_TIMER_WIDTH = 5;

  longint strobe_falls[$];

  always @(negedge laser_strobe) begin
    if (monitors_on) strobe_falls.push_back((now_ps() - CORE_ORIGIN_PS) / period_ps);
  end

  // core edge of strobe rise `index`, waited for up to `limit` core cycles
  task automatic wait_strobe(int index, longint limit, output longint rise);
    longint last;
    last = core_edge + limit;
    while (strobe_rises.size() <= index && core_edge < last) @(posedge core_clk);
    if (strobe_rises.size() <= index) begin
      fail($sformatf("strobe rise %0d not seen within %0d cycles", index, limit));
      rise = core_edge;
    end else begin
      rise = strobe_rises[index];
    end
  endtask

  // every strobe rise from `first` on against the expected shot edges, and
  // each fall `width` edges after its rise
  function automatic void check_shots(string when, int first, longint shots[$], int width);
    expect_equal($sformatf("strobe pulses %s", when), strobe_rises.size() - first, shots.size());
    foreach (shots[i]) begin
      if (first + i >= strobe_rises.size()) break;
      expect_equal($sformatf("edge of shot %0d %s", i, when), strobe_rises[first + i], shots[i]);
      if (first + i < strobe_falls.size()) begin
        expect_equal($sformatf("strobe width of shot %0d %s", i, when), strobe_falls[first + i] - strobe_rises[first + i], width);
      end
    end
  endfunction

  // one count for each entry of `hits` (group * NUM_BINS + bin), every
  // other bin zero
  function automatic void check_frame_hits(int index, int number, logic [5:0] mask, int hits[$]);
    int expected [NUM_GROUPS][NUM_BINS];
    foreach (hits[i]) begin
      if (hits[i] >= 0 && hits[i] < NUM_GROUPS * NUM_BINS) expected[hits[i] / NUM_BINS][hits[i] % NUM_BINS]++;
    end
    check_frame_bins(index, number, mask, expected);
  endfunction

  // a coincidence planned for a later cycle, which must still lie ahead
  task automatic coincidence_ahead(int group, int first, longint cycle);
    expect_true($sformatf("coincidence of group %0d in cycle %0d planned ahead of cycle %0d", group, cycle, core_edge), core_edge < cycle);
    coincidence(group, first, cycle);
  endtask

  function automatic int hit(int group, int coarse);
    return group * NUM_BINS + bin_of(coarse);
  endfunction

  // MBIST_STATUS polled until done. A read returns the value of cycle C+3,
  // so done rose in a cycle D with last_clear + 3 < D <= first_done + 3. The
  // fail bits are judged only for a run started with the chip stopped.
  task automatic poll_mbist_done(string when, bit stopped, output longint last_clear, output longint first_done);
    logic [15:0] value;
    bit          ok;
    longint      complete;
    longint      limit;
    int          previous;
    last_clear = -1;
    first_done = -1;
    limit      = now_ps() + 300_000_000;
    while (now_ps() < limit) begin
      previous = register_count;
      send_read(REG_MBIST_STATUS, complete);
      wait_register(previous, value, ok);
      if (!ok) break;
      if (value[0]) begin
        first_done = command_cycle(complete);
        break;
      end
      last_clear = command_cycle(complete);
    end
    expect_true({"MBIST done seen ", when}, first_done >= 0 && last_clear >= 0);
    if (first_done >= 0 && stopped) expect_equal({"MBIST_STATUS at done ", when}, value, 16'h0001);
  endtask

  // Done rises in cycle D = M+4 and clear_start is high in cycle M+6, so the
  // clear runs to cycle M+518 and a frame held by it starts its first shot
  // at edge M+520 = D+516.
  localparam int MBIST_DONE_TO_SHOT = 516;

  function automatic void expect_shot_after_clear(string when, longint shot, longint last_clear, longint first_done);
    $display("first shot %s at edge %0d, done read clear in cycle %0d and set in cycle %0d", when, shot, last_clear + 3, first_done + 3);
    expect_true($sformatf("first shot %s at edge %0d, expected between %0d and %0d", when, shot,
                          last_clear + 4 + MBIST_DONE_TO_SHOT, first_done + 3 + MBIST_DONE_TO_SHOT),
                shot >= last_clear + 4 + MBIST_DONE_TO_SHOT && shot <= first_done + 3 + MBIST_DONE_TO_SHOT);
  endfunction

  // Frames A, B and C run back to back with run set: shot periods 300, 256
  // and 513, so the shot timer's upper byte carries within shots, and at
  // period 256 a shot starts in the cycle of the carry. Groups 0 and 1 run
  // in A, 2 and 3 in B and 0 and 1 again in C. Groups 0 and 1 must park once
  // the drain of A ends, while B runs, and come back in C with clean banks.
  // A last frame of period 0xFFFF has an MBIST run across its end, so the
  // timer stops at 0xFFFF, and the swap waits for the clear after the run.
  // That start lies outside the conditions for MBIST, so only the shot
  // timing is judged there, which the specification fixes, and not the fail
  // bits.
  task automatic run_frame_timer();
    longint     shots[$];
    int         hits_a[$];
    int         hits_b[$];
    int         hits_c[$];
    longint     complete;
    longint     a;
    longint     b;
    longint     c;
    longint     s;
    longint     w;
    longint     last_clear;
    longint     first_done;
    logic [3:0] nibbles[$];
    pin_count_t first;
    pin_count_t last;

    for (int g = 0; g < NUM_GROUPS; g++) write_register(REG_GROUP_CONFIG + g, group_config_value(2, 2));
    write_register(REG_SHOT_PERIOD, 16'd300);
    write_register(REG_FRAME_SHOTS, 16'd3);
    write_register(REG_LASER, 16'h0001 | (FRAME_TIMER_WIDTH << 4));
    write_register(REG_GROUP_ENABLE, 16'h0003);
    write_register(REG_CONTROL, 16'h0004);

    // frame A from idle, first shot at edge C+2 of the write of run
    complete = plan_complete(0, 8);
    nibbles.delete();
    encode_write(REG_CONTROL, 16'h0001, nibbles);
    send_nibbles_at(nibbles, complete);
    a = command_cycle(complete) + 2;
    coincidence_ahead(0, 0, a + 40);
    coincidence_ahead(0, 2, a + 200);
    coincidence_ahead(1, 0, a + 300 + 10);
    coincidence_ahead(1, 2, a + 300 + 280);
    coincidence_ahead(0, 4, a + 600 + 127);
    hits_a = {hit(0, 40), hit(1, 10), hit(0, 127)};
    for (int i = 0; i < 3; i++) shots.push_back(a + 300 * i);

    // frame B at the swap edge of A
    write_register(REG_SHOT_PERIOD, 16'd256);
    write_register(REG_FRAME_SHOTS, 16'd7);
    write_register(REG_GROUP_ENABLE, 16'h000C);
    b = a + 900;
    coincidence_ahead(3, 0, b + 127);
    coincidence_ahead(2, 0, b + 256);
    coincidence_ahead(2, 2, b + 512 + 255);
    coincidence_ahead(3, 2, b + 6 * 256 + 60);
    hits_b = {hit(3, 127), hit(2, 0), hit(3, 60)};
    for (int i = 0; i < 7; i++) shots.push_back(b + 256 * i);
    expect_true("settings of frame B written during frame A", core_edge < b - 2);

    // groups 0 and 1 parked once the packet of A is out, 2 and 3 running
    wait_frames(1, 40_000);
    core_cycles(10);
    count_pins(first);
    core_cycles(200);
    count_pins(last);
    expect_pins("for groups 0 and 1 in frame B after the drain of A", 6'h03, 6'h00, STOPPED, first, last);
    expect_pins("for groups 2 and 3 in frame B", 6'h0C, 6'h00, OPEN, first, last);
    expect_pins("for groups 4 and 5 in frame B", 6'h30, 6'h00, STOPPED, first, last);

    // frame C at the swap edge of B, the last one
    write_register(REG_SHOT_PERIOD, 16'd513);
    write_register(REG_FRAME_SHOTS, 16'd3);
    write_register(REG_GROUP_ENABLE, 16'h0003);
    c = b + 7 * 256;
    expect_true("settings of frame C written during frame B", core_edge < c - 2);
    coincidence_ahead(0, 0, c + 300);
    coincidence_ahead(1, 0, c + 513 + 64);
    coincidence_ahead(0, 2, c + 2 * 513 + 100);
    hits_c = {hit(1, 64), hit(0, 100)};
    for (int i = 0; i < 3; i++) shots.push_back(c + 513 * i);
    wait_edge(c + 4);
    write_register(REG_CONTROL, 16'h0000);

    wait_frames(3, 80_000);
    core_cycles(100);
    check_shots("of frames A to C", 0, shots, FRAME_TIMER_WIDTH);
    check_frame_hits(0, 0, 6'h03, hits_a);
    check_frame_hits(1, 1, 6'h0C, hits_b);
    check_frame_hits(2, 2, 6'h03, hits_c);
    check_register(REG_EVENTS, 16'd8, "after frames A to C");
    check_register(REG_DROP_RANGE, 16'd4, "after frames A to C");
    check_register(REG_DROP_AGE, 16'd0, "after frames A to C");
    check_register(REG_DROP_BUSY, 16'd0, "after frames A to C");
    check_register(REG_STATUS, {8'd2, 8'h00}, "after frames A to C");
    expect_pins_over("after frames A to C", 64, STOPPED);

    // frame S of period 0xFFFF with MBIST across its end, then a short frame
    write_register(REG_SHOT_PERIOD, 16'hFFFF);
    write_register(REG_FRAME_SHOTS, 16'd1);
    write_register(REG_GROUP_ENABLE, 16'h0000);
    write_register(REG_CONTROL, 16'h0001);
    wait_strobe(shots.size(), 2000, s);
    write_register(REG_SHOT_PERIOD, 16'd16);
    wait_edge(s + 16'hFFFE - 1500);
    mbist_request();
    core_cycles(300);
    check_register(REG_MBIST_STATUS, 16'h0004, "during MBIST across the end of frame S");
    wait_edge(s + 16'hFFFE + 10);
    check_register(REG_STATUS, {8'd2, 8'h09}, "at the end of frame S during MBIST");
    poll_mbist_done("across the end of frame S", 0, last_clear, first_done);
    wait_strobe(shots.size() + 1, 2000, w);
    write_register(REG_CONTROL, 16'h0000);
    expect_shot_after_clear("of the frame after S", w, last_clear, first_done);
    wait_frames(5, 40_000);
    hits_c.delete();
    check_frame_hits(3, 3, 6'h00, hits_c);
    check_frame_hits(4, 4, 6'h00, hits_c);
    expect_equal("strobe width of frame S", strobe_falls[shots.size()] - s, FRAME_TIMER_WIDTH);
    expect_equal("strobe width of the frame after S", strobe_falls[shots.size() + 1] - w, FRAME_TIMER_WIDTH);
    check_register(REG_BAD_COMMANDS, 16'd0, "after the timer run");
  endtask

  // MBIST at idle with run, the group enables and a shot period of 272
  // written during the run: STATUS shows the clear after it, the first shot
  // comes at the end of the clear, and the frame bins its events. A second
  // run with run low is followed by a frame from idle.
  task automatic run_frame_flags();
    logic [15:0] value;
    bit          ok;
    longint      last_clear;
    longint      first_done;
    longint      l;
    longint      shots[$];
    int          hits[$];
    expect_pins_over("at idle before MBIST", 64, STOPPED);
    for (int g = 0; g < NUM_GROUPS; g++) write_register(REG_GROUP_CONFIG + g, group_config_value(2, 2));
    write_register(REG_SHOT_PERIOD, 16'd272);
    write_register(REG_FRAME_SHOTS, 16'd2);
    write_register(REG_LASER, 16'h0001 | (FRAME_TIMER_WIDTH << 4));
    write_register(REG_GROUP_ENABLE, 16'h0000);

    mbist_request();
    core_cycles(60);
    check_register(REG_MBIST_STATUS, 16'h0004, "during the first MBIST run");
    write_register(REG_GROUP_ENABLE, 16'h0030);
    write_register(REG_CONTROL, 16'h0001);
    check_register(REG_STATUS, 16'h0008, "during the first MBIST run with run set");
    poll_mbist_done("of the first run", 1, last_clear, first_done);
    read_register(REG_STATUS, value, ok);
    expect_true($sformatf("STATUS 0x%04h shows the clear after the first MBIST run", value), ok && value[3:0] == 4'b0010);
    expect_equal("strobe pulses before the clear ends", strobe_rises.size(), 0);

    wait_strobe(0, 2000, l);
    expect_shot_after_clear("after the first MBIST run", l, last_clear, first_done);
    coincidence_ahead(4, 0, l + 5);
    coincidence_ahead(4, 2, l + 272 + 20);
    coincidence_ahead(5, 0, l + 272 + 100);
    write_register(REG_CONTROL, 16'h0000);
    hits = {hit(4, 5), hit(4, 20), hit(5, 100)};
    wait_frames(1, 40_000);
    core_cycles(100);
    shots = {l, l + 272};
    check_shots("of the frame after the first MBIST run", 0, shots, FRAME_TIMER_WIDTH);
    check_frame_hits(0, 0, 6'h30, hits);
    check_register(REG_EVENTS, 16'd3, "after the frame that follows MBIST");
    expect_pins_over("after the frame that follows MBIST", 64, STOPPED);

    // chip stopped: MBIST, its clear, then a frame from idle
    mbist_request();
    core_cycles(60);
    check_register(REG_MBIST_STATUS, 16'h0004, "during the second MBIST run");
    poll_mbist_done("of the second run", 1, last_clear, first_done);
    read_register(REG_STATUS, value, ok);
    expect_true($sformatf("STATUS 0x%04h shows the clear after the second MBIST run", value), ok && value[3:0] == 4'b0010);
    core_cycles(600);
    check_register(REG_STATUS, 16'h0000, "after the second MBIST run and its clear");
    expect_pins_over("at idle after the second MBIST run", 64, STOPPED);
    write_register(REG_SHOT_PERIOD, 16'd16);
    write_register(REG_FRAME_SHOTS, 16'd1);
    write_register(REG_GROUP_ENABLE, 16'h0021);
    frame_from_idle("after the second MBIST run", 6'h21, 1);
    check_register(REG_BAD_COMMANDS, 16'd0, "after the flag run");
  endtask

  // --------------------------------------------------------------------------
  // strobe enable cleared and set again within a frame
  // --------------------------------------------------------------------------
  // write whose edge C+1 lies from `earliest` to `latest`
  task automatic write_between(logic [7:0] addr, logic [15:0] data, longint earliest, longint latest);
    logic [3:0] nibbles[$];
    longint     complete;
    longint     effect;
    complete = plan_complete(earliest - 1, 8);
    effect   = command_cycle(complete) + 1;
    expect_true($sformatf("write of 0x%04h to 0x%02h at edge %0d, planned from %0d to %0d", data, addr, effect, earliest, latest),
                effect >= earliest && effect <= latest);
    nibbles.delete();
    encode_write(addr, data, nibbles);
    send_nibbles_at(nibbles, complete);
  endtask

  // Frame A clears strobe_enable between its shots 1 and 2 and sets it again
  // between shots 2 and 3. Frame B clears and sets it between its shots 0
  // and 1, and frame C runs with the enable set during B. A clear stops every
  // shot after its edge C+1, and a set waits for the next frame.
  task automatic run_strobe_reenable();
    localparam int PERIOD = 40;
    localparam int SHOTS  = 8;
    localparam int WIDTH  = 3;
    localparam int FRAME  = (SHOTS - 1) * PERIOD + FRAME_GUARD;
    logic [3:0]  nibbles[$];
    longint      complete;
    longint      a;
    longint      b;
    longint      c;
    longint      shots[$];
    logic [15:0] values [4] = '{16'h0030, 16'h0031, 16'h0030, 16'h0031};
    longint      earliest [4];
    longint      latest [4];
    write_register(REG_GROUP_ENABLE, 16'h0000);
    write_register(REG_SHOT_PERIOD, 16'(PERIOD));
    write_register(REG_FRAME_SHOTS, 16'(SHOTS));
    write_register(REG_LASER, 16'h0031);

    // frame A from idle
    complete = plan_complete(0, 8);
    nibbles.delete();
    encode_write(REG_CONTROL, 16'h0001, nibbles);
    send_nibbles_at(nibbles, complete);
    a = command_cycle(complete) + 2;
    b = a + FRAME;
    c = b + FRAME;

    // LASER writes of frames A and B, each taking effect between two shots
    earliest = '{a + PERIOD + 25, a + 2 * PERIOD + 22, b + 8, b + 26};
    latest   = '{a + 2 * PERIOD - 1, a + 3 * PERIOD - 1, b + 16, b + PERIOD - 1};
    for (int i = 0; i < 4; i++) write_between(REG_LASER, values[i], earliest[i], latest[i]);

    // frame C, the last
    wait_edge(c + 2);
    write_register(REG_CONTROL, 16'h0000);
    shots = {a, a + PERIOD, b};
    for (int i = 0; i < SHOTS; i++) shots.push_back(c + i * PERIOD);
    wait_edge(c + FRAME + PERIOD);
    check_shots("with strobe_enable cleared and set again", 0, shots, WIDTH);
    wait_frames(3, 10_000);
    for (int i = 0; i < 3; i++) check_frame(i, i, 6'h00, 6'h00, 0);
  endtask

  // --------------------------------------------------------------------------
  // link resets across packets of a header alone
  // --------------------------------------------------------------------------
  // Frames of one shot and no group follow every 144 cycles, each drained as
  // a header alone. A link reset falls 7.5 to 14.5 link cycles after each
  // swap, while the header waits in the FIFO or in readout_link, is on the
  // pins or has been captured. LOST_FRAMES must count every frame whose
  // header the host did not capture.
  task automatic run_header_cut();
    localparam int RESETS = 15;
    longint      swap;
    longint      limit;
    int          total;
    int          number;
    int          skipped;
    logic [15:0] value;
    bit          ok;
    configure_short_frames(6'h00);
    write_register(REG_CONTROL, 16'h0001);
    for (int i = 0; i < RESETS; i++) begin
      wait_strobe(i + 1, 2 * FRAME_GUARD, swap);
      wait_ps(edge_time(swap) + 75_000 + i * 5_000 - now_ps());
      link_rst_n = 1'b0;
      wait_ps(LINK_RESET_PS);
      release_link();
    end
    wait_first_command();
    write_register(REG_CONTROL, 16'h0000);
    core_cycles(3 * FRAME_GUARD);

    // every frame ends with a header, captured or cut
    total = strobe_rises.size();
    limit = now_ps() + 20_000_000;
    while ((frames.size() == 0 || frames[$].header[13:6] != 8'(total - 1)) && now_ps() < limit) @(posedge link_clk);
    number = -1;
    foreach (frames[i]) begin
      expect_equal($sformatf("type and mask of frame packet %0d", i), {frames[i].header[15:14], frames[i].header[5:0]}, {PACKET_FRAME, 6'h00});
      expect_true($sformatf("frame number %0d after %0d", frames[i].header[13:6], number), int'(frames[i].header[13:6]) > number);
      number = frames[i].header[13:6];
    end
    expect_equal("number of the last frame", number, total - 1);
    skipped = total - frames.size();
    $display("header_cut: %0d frames, %0d headers captured, %0d frame numbers skipped", total, frames.size(), skipped);
    read_register(REG_LOST_FRAMES, value, ok);
    expect_true("LOST_FRAMES answered", ok);
    if (ok) expect_equal("LOST_FRAMES against the frame numbers skipped", value, skipped);
  endtask

  // --------------------------------------------------------------------------
  // link resets at the tail of a frame packet
  // --------------------------------------------------------------------------
  // Frames of three 100-cycle shots in group 0 give 513-word packets back to
  // back, since each drain outlasts a frame. At the link edge n at which the
  // host captures the last word of a packet, readout_link takes the next
  // header into its hold and the read pointer counts that last word. A link
  // reset 3 ps after n then cuts the next packet alone, whichever of the two
  // crossings into the core resolves late at the first core edge after n.
  // The first stages of the pointer bit that moved and of the link reset's
  // crossing are forced to resolve at that edge or one edge later, and only
  // at a packet end whose core edge lies less than 1 ns after n, where the
  // synchronizer model could resolve either way. The last case places the
  // reset just before edge n+1 and lets it resolve late, so the core judges
  // the tail as late as it can against the pointer that the link side holds.
  // LOST_FRAMES must rise by the frame numbers that the host missed.
  localparam int     TAIL_PERIOD    = 100;
  localparam int     TAIL_SHOTS     = 3;
  localparam int     TAIL_CASES     = 5;
  localparam int     TAIL_SEARCH    = 24;
  localparam longint TAIL_AFTER_PS  = 3;
  localparam longint TAIL_BEFORE_PS = 5;
  localparam longint FORCE_GAP_PS   = 10;
  localparam longint RESOLUTION_PS  = 1000;
  localparam int     POINTER_BITS   = 5;

  typedef struct {
    bit pointer_forced;
    bit pointer_late;
    bit reset_late;
    bit before_next_edge;
  } tail_case_t;

  // First stages of the read-pointer bits and of the link reset in the
  // core. The time of the last input change is the model's own, taken at
  // each clock edge, which is the time against which it resolves late.
  logic [POINTER_BITS-1:0] read_pointer;
  logic [POINTER_BITS-1:0] pointer_first;
  logic                    reset_first;
  logic [1:0]              header_hold;
  logic                    header_next;
  longint                  pointer_changed [POINTER_BITS];
  longint                  pointer_sampled [POINTER_BITS];
  longint                  reset_changed;
  longint                  reset_sampled;
  int                      pointer_bit;
  logic                    pointer_value;
  logic                    reset_value;
  event                    pointer_force;
  event                    pointer_release;
  event                    reset_force;
  event                    reset_release;

`ifdef LRC_GATE_PROBE
  for (genvar k = 0; k < POINTER_BITS; k++) begin : g_pointer_first
    assign pointer_first[k] = dut.u_core.u_async_fifo.g_read_sync[k].u_sync.u_first.Q;

    always @(posedge dut.u_core.u_async_fifo.g_read_sync[k].u_sync.u_first.CLK) begin
      pointer_sampled[k] = now_ps();
      pointer_changed[k] = $rtoi(dut.u_core.u_async_fifo.g_read_sync[k].u_sync.u_first.d_changed * 1000.0 + 0.5);
    end

    always @(pointer_force) begin
      if (pointer_bit == k && pointer_value) force dut.u_core.u_async_fifo.g_read_sync[k].u_sync.u_first.Q = 1'b1;
      if (pointer_bit == k && !pointer_value) force dut.u_core.u_async_fifo.g_read_sync[k].u_sync.u_first.Q = 1'b0;
    end

    always @(pointer_release) begin
      if (pointer_bit == k) release dut.u_core.u_async_fifo.g_read_sync[k].u_sync.u_first.Q;
    end
  end

  assign read_pointer      = dut.u_core.u_async_fifo.read_gray;
  assign reset_first       = dut.u_core.u_clock_reset.u_link_in_core_sync.u_first.Q;
  assign header_hold       = dut.u_core.u_readout_link.header_hold;
  assign header_next       = dut.u_core.u_readout_link.fifo_read & dut.u_core.u_readout_link.fifo_data[16]
                           & (dut.u_core.u_readout_link.fifo_data[15:14] == PACKET_FRAME);

  always @(posedge dut.u_core.u_clock_reset.u_link_in_core_sync.u_first.CLK) begin
    reset_sampled = now_ps();
    reset_changed = $rtoi(dut.u_core.u_clock_reset.u_link_in_core_sync.u_first.d_changed * 1000.0 + 0.5);
  end

  always @(reset_force) begin
    if (reset_value) force dut.u_core.u_clock_reset.u_link_in_core_sync.u_first.Q = 1'b1;
    else force dut.u_core.u_clock_reset.u_link_in_core_sync.u_first.Q = 1'b0;
  end

  always @(reset_release) release dut.u_core.u_clock_reset.u_link_in_core_sync.u_first.Q;
`endif

  // the rising link edge after now, at which the host captures the word
  // that the monitor has just decoded
  function automatic longint next_link_edge();
    return LINK_ORIGIN_PS + ((now_ps() - LINK_ORIGIN_PS) / LINK_PERIOD_PS + 1) * LINK_PERIOD_PS;
  endfunction

  task automatic tail_reset(string name, tail_case_t c, inout int lost, inout int done);
    longint      capture;
    longint      assertion;
    longint      first_edge;
    longint      gap;
    int          searched;
    bit          found;
    int          number;
    int          received;
    int          skipped;
    logic [4:0]  pointer_before;
    logic        pointer_new;
    logic        pointer_old;
    logic        pointer_forced_first;
    logic [15:0] value;
    bit          ok;

    // packet end with the next core edge inside the model's window
    found    = 0;
    searched = 0;
    while (!found && searched < TAIL_SEARCH) begin
      @(frame_received);
      searched++;
      capture    = next_link_edge();
      assertion  = capture + (c.before_next_edge ? LINK_PERIOD_PS - TAIL_BEFORE_PS : TAIL_AFTER_PS);
      first_edge = edge_after(assertion);
      gap        = edge_time(first_edge) - (c.before_next_edge ? assertion : capture);
      found      = frames[$].header[5:0] == 6'h01 && header_next === 1'b1 && gap >= FORCE_GAP_PS && gap < RESOLUTION_PS;
    end
    if (!found) begin
      fail($sformatf("%s: no packet end in the window within %0d packets", name, TAIL_SEARCH));
      return;
    end
    number         = frames[$].header[13:6];
    received       = frames.size();
    pointer_before = read_pointer;

    // capture edge n: the next header is held and one pointer bit moves
    wait_ps(capture + 1 - now_ps());
    expect_equal({name, ": host capture edge of the last word"}, readout_rise_ps, capture);
    expect_equal({name, ": header hold after the capture edge"}, header_hold, 3);
    expect_equal({name, ": read-pointer bits moved at the capture edge"}, $countones(read_pointer ^ pointer_before), 1);
    pointer_bit = 0;
    for (int k = 0; k < POINTER_BITS; k++) begin
      if (read_pointer[k] != pointer_before[k]) pointer_bit = k;
    end
    pointer_new          = read_pointer[pointer_bit];
    pointer_old          = ~pointer_new;
    pointer_forced_first = c.pointer_late ? pointer_old : pointer_new;
    if (c.pointer_forced && c.pointer_late) begin
      pointer_value = pointer_old;
      ->pointer_force;
    end

    // the reset, and the late resolution of its crossing
    wait_ps(assertion - now_ps());
    link_rst_n = 1'b0;
    fork
      begin
        wait_ps(LINK_RESET_PS);
        release_link();
      end
    join_none
    wait_ps(1);
    expect_equal({name, ": frame packets kept by the host at the reset"}, frames.size(), received);
    expect_equal({name, ": link reset's first stage before the core edge"}, reset_first, 1);
    if (c.reset_late) begin
      reset_value = 1'b1;
      ->reset_force;
    end

    // in-time resolutions just after the first core edge
    wait_ps(edge_time(first_edge) + 1 - now_ps());
    if (c.pointer_forced && !c.pointer_late) begin
      pointer_value = pointer_new;
      ->pointer_force;
    end
    if (!c.reset_late) begin
      reset_value = 1'b0;
      ->reset_force;
    end
    wait_ps(1);
    expect_equal({name, ": first core edge at the link reset's first stage"}, reset_sampled, edge_time(first_edge));
    expect_equal({name, ": time of the link reset's change in the core"}, reset_changed, assertion);
    expect_equal({name, ": time of the pointer bit's change"}, pointer_changed[pointer_bit], capture);
    expect_true($sformatf("%s: link reset changed %0d ps before the core edge, less than %0d ps", name,
                          edge_time(first_edge) - reset_changed, RESOLUTION_PS),
                edge_time(first_edge) - reset_changed > 0 && edge_time(first_edge) - reset_changed < RESOLUTION_PS);
    expect_equal({name, ": link reset's first stage after the core edge"}, reset_first, c.reset_late);
    if (c.pointer_forced) begin
      expect_equal({name, ": first core edge at the pointer bit's first stage"}, pointer_sampled[pointer_bit], edge_time(first_edge));
      expect_true($sformatf("%s: pointer bit changed %0d ps before the core edge, less than %0d ps", name,
                            edge_time(first_edge) - pointer_changed[pointer_bit], RESOLUTION_PS),
                  edge_time(first_edge) - pointer_changed[pointer_bit] > 0
                  && edge_time(first_edge) - pointer_changed[pointer_bit] < RESOLUTION_PS);
      expect_equal({name, ": pointer bit's first stage after the core edge"}, pointer_first[pointer_bit], pointer_forced_first);
    end else begin
      expect_true($sformatf("%s: pointer bit changed %0d ps before its first core edge, so it resolves in time", name,
                            edge_time(edge_after(capture)) - capture),
                  edge_time(edge_after(capture)) - capture >= RESOLUTION_PS);
      expect_equal({name, ": pointer bit's first stage at the reset's core edge"}, pointer_first[pointer_bit], pointer_new);
    end

    // released before the next core edge, which takes the new values
    wait_ps(edge_time(first_edge) + period_ps / 2 - now_ps());
    if (c.pointer_forced) ->pointer_release;
    ->reset_release;
    wait_ps(edge_time(first_edge + 1) + 1 - now_ps());
    expect_equal({name, ": link reset's first stage after the second core edge"}, reset_first, 0);
    expect_equal({name, ": pointer bit's first stage after the second core edge"}, pointer_first[pointer_bit], pointer_new);

    // the next frame packet, and LOST_FRAMES against the frames skipped
    wait_frames(received + 1, 200_000);
    if (frames.size() <= received) return;
    check_frame(received - 1, number, 6'h01, 6'h00, 0);
    skipped = (int'(frames[received].header[13:6]) - number - 1 + 256) % 256;
    expect_true($sformatf("%s: frame %0d, held at the reset, not received", name, (number + 1) % 256), skipped >= 1);
    read_register(REG_LOST_FRAMES, value, ok);
    expect_true({name, ": LOST_FRAMES answered"}, ok);
    if (!ok) return;
    expect_equal({name, ": LOST_FRAMES rise against the frame numbers skipped"}, int'(value) - lost, skipped);
    $display("tail_cut %s: frame %0d captured whole at %0.3f ns, reset %0d ps later, core edge %0d ps after the reset, pointer bit %0d, %0d frame numbers skipped, LOST_FRAMES %0d to %0d, %0d packet ends searched",
             name, number, real'(capture) / 1000.0, assertion - capture, edge_time(first_edge) - assertion, pointer_bit, skipped,
             lost, value, searched);
    lost = value;
    done++;
  endtask

  task automatic run_tail_cut();
    string       names [TAIL_CASES] = '{"pointer late, reset in time", "pointer in time, reset late", "both in time",
                                        "both late", "reset late before the next link edge"};
    tail_case_t  cases [TAIL_CASES];
    logic [15:0] value;
    bit          ok;
    int          lost;
    int          done;
`ifndef LRC_GATE_PROBE
    fail("run tail_cut needs a build with LRC_GATE_PROBE");
    return;
`endif
    cases = '{'{1, 1, 0, 0}, '{1, 0, 1, 0}, '{1, 0, 0, 0}, '{1, 1, 1, 0}, '{0, 0, 1, 1}};
    write_register(REG_GROUP_ENABLE, 16'h0001);
    write_register(REG_SHOT_PERIOD, 16'(TAIL_PERIOD));
    write_register(REG_FRAME_SHOTS, 16'(TAIL_SHOTS));
    write_register(REG_CONTROL, 16'h0001);
    read_register(REG_LOST_FRAMES, value, ok);
    expect_true("LOST_FRAMES answered before the tail resets", ok);
    expect_equal("LOST_FRAMES before the tail resets", value, 0);
    lost = value;
    done = 0;
    for (int i = 0; i < TAIL_CASES; i++) tail_reset(names[i], cases[i], lost, done);
    expect_equal("tail cases run", done, TAIL_CASES);
    write_register(REG_CONTROL, 16'h0000);
    check_register(REG_BAD_COMMANDS, 16'd0, "after the tail resets");
  endtask

  // --------------------------------------------------------------------------
  // laser block against the strobe register
  // --------------------------------------------------------------------------
  // The path from laser_blocked to the pin shares the strobe's two-cycle
  // exception, which holds because the block changes on core_clk only while
  // the strobe register is low. Both are read through the hierarchy, which
  // the sign-off mutant build flattens, so this check is built with
  // LRC_GATE_PROBE alone.
  int block_changes        = 0;
  int block_changes_strobe = 0;

`ifdef LRC_GATE_PROBE
  logic block_before;
  logic strobe_before;
  bit   block_set_by_test_mode;

  always @(posedge test_mode) block_set_by_test_mode = 1;

  always @(posedge core_clk) begin
    block_before           = dut.u_core.u_frame_controller.laser_blocked;
    strobe_before          = dut.u_core.u_frame_controller.strobe;
    block_set_by_test_mode = test_mode;
  end

  always @(negedge core_clk) begin
    if (monitors_on && !block_set_by_test_mode && dut.u_core.u_frame_controller.laser_blocked !== block_before) begin
      block_changes++;
      checks++;
      if (strobe_before !== 1'b0) begin
        block_changes_strobe++;
        fail($sformatf("laser_blocked changed at edge %0d with the strobe register high", core_edge));
      end
    end
  end
`endif

  // --------------------------------------------------------------------------
  // laser block released while shots run
  // --------------------------------------------------------------------------
  localparam int RELEASE_PERIOD = 17;
  localparam int RELEASE_SHOTS  = 8;

  // how the block is released after test mode
  localparam int RELEASE_BY_LINK = 0;
  localparam int RELEASE_BY_CORE = 1;
  localparam int RELEASE_BY_BOTH = 2;

  typedef struct {
    int          order;
    logic [15:0] laser;
    int          phase;
    longint      offset;
  } release_case_t;

  // Test mode is left with either reset or both. It rises away from the
  // falling edge at which the strobe monitor looks, since a pulse may be on.
  task automatic scan_exit(bit core, bit link);
    @(negedge core_clk);
    wait_ps(period_ps / 4);
    readout_ignored = 1;
    test_mode       = 1'b1;
    core_cycles(4);
    if (core) core_rst_n = 1'b0;
    if (link) link_rst_n = 1'b0;
    wait_ps(20_000);
    test_mode = 1'b0;
    wait_ps(CORE_RESET_PS + 5000);
    @(negedge core_clk);
    if (core) release_core();
    @(negedge link_clk);
    if (link) release_link();
    link_cycles(2);
    readout_ignored = 0;
    wait_first_command();
    if (core) wait_clear();
  endtask

  // a frame of many shots from idle, first shot at edge `first`
  task automatic start_shots(logic [15:0] laser, output longint first);
    logic [3:0] nibbles[$];
    longint     complete;
    write_register(REG_GROUP_ENABLE, 16'h0000);
    write_register(REG_SHOT_PERIOD, 16'(RELEASE_PERIOD));
    write_register(REG_FRAME_SHOTS, 16'd60000);
    write_register(REG_LASER, laser);
    complete = plan_complete(0, 8);
    nibbles.delete();
    encode_write(REG_CONTROL, 16'h0001, nibbles);
    send_nibbles_at(nibbles, complete);
    first = command_cycle(complete) + 2;
  endtask

  // `phase` cycles and `offset` ps into the third shot from now
  function automatic longint shot_phase_ps(longint first, int phase, longint offset);
    return edge_time(first + ((core_edge - first) / RELEASE_PERIOD + 3) * RELEASE_PERIOD + phase) + offset;
  endfunction

  // Every pulse from rise `rises` on starts at a shot start and runs its full
  // width, and the first comes within two shots of edge `release_edge`.
  task automatic expect_full_pulses(string when, longint first, int rises, longint release_edge, int width);
    longint shot;
    longint last;
    longint shots[$];
    last = first + ((release_edge - first) / RELEASE_PERIOD + 3 + RELEASE_SHOTS) * RELEASE_PERIOD - 1;
    wait_edge(last);
    if (strobe_rises.size() == rises) begin
      fail({"no strobe pulse ", when});
      return;
    end
    if (rises < strobe_falls.size()) begin
      $display("first pulse %s: %0d cycles into a shot, %0d cycles long", when, (strobe_rises[rises] - first) % RELEASE_PERIOD,
               strobe_falls[rises] - strobe_rises[rises]);
    end
    expect_true($sformatf("first pulse %s at edge %0d, within two shots of edge %0d", when, strobe_rises[rises], release_edge),
                strobe_rises[rises] <= release_edge + 2 * RELEASE_PERIOD);
    shot = first + (strobe_rises[rises] - first + RELEASE_PERIOD - 1) / RELEASE_PERIOD * RELEASE_PERIOD;
    for (longint s = shot; s < last; s += RELEASE_PERIOD) shots.push_back(s);
    check_shots(when, rises, shots, width);
  endtask

  // Test mode is left with one reset alone, so the block holds while shots
  // run, and the other reset alone then falls at a phase of a shot. A link
  // reset leaves the shots running. A core reset stops them, so it needs the
  // shots of the case before, and the next frame is started after its clear.
  task automatic release_laser(release_case_t c);
    string  names [3] = '{"link reset", "core reset", "scan exit with both resets"};
    string  when;
    longint first;
    longint release_edge;
    int     rises;
    when = $sformatf("after a %s %0d cycles and %0d ps into a shot, width %0d", names[c.order], c.phase, c.offset, c.laser[7:4]);
    if (c.order == RELEASE_BY_CORE) wait_strobe(strobe_rises.size(), 2 * RELEASE_PERIOD, first);
    scan_exit(c.order != RELEASE_BY_CORE, c.order != RELEASE_BY_LINK);
    if (c.order == RELEASE_BY_CORE) begin
      rises = strobe_rises.size();
      wait_ps(shot_phase_ps(first, c.phase, c.offset) - now_ps());
      expect_equal({"strobe pulses blocked before the ", when}, strobe_rises.size(), rises);
      core_rst_n = 1'b0;
      wait_ps(CORE_RESET_PS);
      release_core();
      wait_first_command();
      wait_clear();
    end
    start_shots(c.laser, first);
    rises        = strobe_rises.size();
    release_edge = first;
    if (c.order == RELEASE_BY_LINK) begin
      wait_ps(shot_phase_ps(first, c.phase, c.offset) - now_ps());
      expect_equal({"strobe pulses blocked before the ", when}, strobe_rises.size(), rises);
      link_rst_n = 1'b0;
      wait_ps(LINK_RESET_PS);
      release_link();
      release_edge = core_edge;
    end
    expect_full_pulses(when, first, rises, release_edge, effective_strobe_width(c.laser[7:4], RELEASE_PERIOD));
  endtask

  // The short list runs in the extra bench. The sweep, with the block
  // checked against the strobe register, needs the probe build.
  task automatic run_laser_release(bit sweep);
    release_case_t cases[$];
    int            changes;
    if (sweep) begin
`ifndef LRC_GATE_PROBE
      fail("run laser_block needs a build with LRC_GATE_PROBE");
      return;
`endif
      for (int phase = 0; phase < RELEASE_PERIOD; phase++) cases.push_back('{RELEASE_BY_LINK, 16'h00F1, phase, 1500 + 400 * phase});
      for (int phase = 6; phase < 12; phase++) cases.push_back('{RELEASE_BY_LINK, 16'h0031, phase, 1500 + 400 * phase});
      for (int phase = 0; phase < RELEASE_PERIOD; phase += 8) cases.push_back('{RELEASE_BY_CORE, 16'h00F1, phase, 2000});
      cases.push_back('{RELEASE_BY_BOTH, 16'h00F1, 0, 0});
    end else begin
      cases = '{'{RELEASE_BY_LINK, 16'h00F1, 0, 1500},
                '{RELEASE_BY_LINK, 16'h00F1, 4, 3100},
                '{RELEASE_BY_LINK, 16'h00F1, 12, 6300},
                '{RELEASE_BY_LINK, 16'h0031, 8, 4700},
                '{RELEASE_BY_LINK, 16'h0031, 9, 5100},
                '{RELEASE_BY_LINK, 16'h0031, 10, 5500}};
    end
    foreach (cases[i]) begin
      changes = block_changes;
      release_laser(cases[i]);
`ifdef LRC_GATE_PROBE
      expect_equal($sformatf("laser block changes in release case %0d", i), block_changes - changes, 1);
`endif
    end
`ifdef LRC_GATE_PROBE
    $display("laser block: %0d releases, %0d changes of the block, %0d of them with the strobe register high", cases.size(),
             block_changes, block_changes_strobe);
`endif
    check_register(REG_BAD_COMMANDS, 16'd0, "after the laser releases");
  endtask

  // --------------------------------------------------------------------------
  // main
  // --------------------------------------------------------------------------
  initial begin : main
    core_rst_n  = 1'b1;
    link_rst_n  = 1'b1;
    trst_n      = 1'b1;
    test_mode   = 1'b0;
    scan_enable = 1'b0;
    #1ps;

    // Resets start deasserted so that their falling edges act
    wait_ps(4 * TCK_PERIOD_PS);
    core_rst_n = 1'b0;
    link_rst_n = 1'b0;
    fork
      tap_reset_pulse();
      begin
        wait_ps(4 * TCK_PERIOD_PS);
        @(negedge core_clk);
        release_core();
        @(negedge link_clk);
        release_link();
      end
    join
    monitors_on = 1;
    if (laser_strobe !== 1'b0 || readout_valid !== 1'b0) fail("outputs not low after the resets");
    for (int m = 0; m < NUM_MACROS; m++) expect_equal($sformatf("models at macro %0d", m), sram_models[m], 1);
    for (int k = 0; k < NUM_CONVERTERS; k++) expect_equal($sformatf("models at converter %0d", k), converter_models[k], 1);
    wait_first_command();
    wait_clear();
    $display("run %s seed %0d core period %0d ps", test_name, seed, period_ps);

    case (test_name)
      "ambient":         run_ambient();
      "first_cycle":     run_first_cycle();
      "frame_flags":     run_frame_flags();
      "frame_timer":     run_frame_timer();
      "gate_idle":       run_gate_idle();
      "header_cut":      run_header_cut();
      "idle":            run_idle();
      "meet":            run_meet();
      "resets":          run_resets();
      "shots":           run_shots();
      "strobe_reenable": run_strobe_reenable();
      "tail_cut":        run_tail_cut();
      "mbist":           run_mbist();
      "test_mode":       run_test_mode();
      "laser_block", "laser_release": run_laser_release(test_name == "laser_block");
      default:           fail({"unknown run ", test_name});
    endcase

    $display("checks %0d errors %0d", checks, errors);
    if (errors == 0 && checks > 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
      $error("run %s: %0d mismatches", test_name, errors);
    end
    $finish;
  end

endmodule
