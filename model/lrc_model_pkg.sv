// ============================================================================
// lrc_model_pkg.sv : reference model and host drivers of the readout chip
// ============================================================================
// The converter model counts its clock edges only where this package is
// compiled ahead of it, which the Icarus benches do not do.
`define LRC_MODEL_PKG

package lrc_model_pkg;

  // --------------------------------------------------------------------------
  // sizes and encodings
  // --------------------------------------------------------------------------
  localparam int NUM_PIXELS    = 36;
  localparam int NUM_GROUPS    = 6;
  localparam int NUM_BINS      = 512;
  localparam int HISTORY_DEPTH = 16;
  localparam int COARSE_RANGE  = 128;
  localparam int SHOT_FLOOR    = 16;
  localparam int FRAME_GUARD   = 144;

  localparam logic [1:0] PACKET_FRAME    = 2'b01;
  localparam logic [1:0] PACKET_REGISTER = 2'b10;

  localparam logic [3:0] OPCODE_WRITE = 4'h5;
  localparam logic [3:0] OPCODE_READ  = 4'hA;

  localparam logic [7:0] REG_ID            = 8'h00;
  localparam logic [7:0] REG_CONTROL       = 8'h01;
  localparam logic [7:0] REG_GROUP_ENABLE  = 8'h02;
  localparam logic [7:0] REG_SHOT_PERIOD   = 8'h03;
  localparam logic [7:0] REG_FRAME_SHOTS   = 8'h04;
  localparam logic [7:0] REG_LASER         = 8'h05;
  localparam logic [7:0] REG_GROUP_CONFIG  = 8'h10;
  localparam logic [7:0] REG_STATUS        = 8'h20;
  localparam logic [7:0] REG_LOST_FRAMES   = 8'h21;
  localparam logic [7:0] REG_DROP_AGE      = 8'h22;
  localparam logic [7:0] REG_DROP_RANGE    = 8'h23;
  localparam logic [7:0] REG_DROP_BUSY     = 8'h24;
  localparam logic [7:0] REG_EVENTS        = 8'h25;
  localparam logic [7:0] REG_BAD_COMMANDS  = 8'h26;
  localparam logic [7:0] REG_MBIST_STATUS  = 8'h28;
  localparam logic [7:0] REG_MBIST_FAIL_LO = 8'h29;
  localparam logic [7:0] REG_MBIST_FAIL_HI = 8'h2A;
  localparam logic [7:0] REG_AMBIENT       = 8'h40;

  localparam logic [15:0] CHIP_ID = 16'hE1D0;

  // JTAG
  localparam logic [31:0] IDCODE_VALUE     = 32'h0E1D_0001;
  localparam logic [3:0]  IR_IDCODE        = 4'b0001;
  localparam logic [3:0]  IR_MBIST_CTRL    = 4'b1000;
  localparam logic [3:0]  IR_MBIST_STATUS  = 4'b1001;
  localparam logic [3:0]  IR_BYPASS        = 4'b1111;
  localparam int          MBIST_STATUS_BITS = 26;

  // Edges this close to a clock edge or a quarter-cycle boundary are never
  // generated, so that every expected bin is exact. Edges in the last
  // LATE_WINDOW_PS before a clock edge may resolve one cycle late in the
  // synchronizer model.
  localparam longint EDGE_MARGIN_PS = 300;
  localparam longint LATE_WINDOW_PS = 1000;

  // --------------------------------------------------------------------------
  // faults of the SRAM macro model
  // --------------------------------------------------------------------------
  // The bench sets these and the macro model reads them. A fault sits in
  // macro group * 2 + macro. With port -1 it is a cell at address and bit
  // that every read through either port returns as value. With port 0 (A)
  // or 1 (B) it is a read data bit of that port, stuck at value for every
  // address.
  typedef struct {
    int   macro;
    int   port;
    int   address;
    int   bit_index;
    logic value;
  } sram_fault_t;

  sram_fault_t sram_faults[$];

  // --------------------------------------------------------------------------
  // clock pins seen by the SRAM macro model
  // --------------------------------------------------------------------------
  // The macro model counts the rising edges at its four clock pins (A_CLK,
  // B_CLK, A_BIST_CLK, B_BIST_CLK) and both edges of A_BIST_EN, by macro
  // group * 2 + macro, and the bench reads them. sram_models counts the
  // instances that found their place.
  localparam int NUM_MACROS = 2 * NUM_GROUPS;

  int     sram_models[NUM_MACROS] = '{default: 0};
  longint sram_clock_rises[NUM_MACROS][4] = '{default: '{default: 0}};
  longint sram_bist_enable_rises[NUM_MACROS] = '{default: 0};
  longint sram_bist_enable_falls[NUM_MACROS] = '{default: 0};

  // --------------------------------------------------------------------------
  // clock pins seen by the converter model
  // --------------------------------------------------------------------------
  // Rising edges at the clk pin of each converter, by converter number, and
  // the instances that found their place.
  localparam int NUM_CONVERTERS = NUM_GROUPS;

  int     converter_models[NUM_CONVERTERS] = '{default: 0};
  longint converter_clock_rises[NUM_CONVERTERS] = '{default: 0};

  // The number after key in a model's instance path, or -1, by which each
  // macro and converter model finds its place.
  function automatic int index_after(string path, string key);
    int value;
    for (int i = 0; i + key.len() < path.len(); i++) begin
      if (path.substr(i, i + key.len() - 1) == key) begin
        value = 0;
        for (int k = i + key.len(); k < path.len() && path[k] >= "0" && path[k] <= "9"; k++) begin
          value = value * 10 + (path[k] - "0");
        end
        return value;
      end
    end
    return -1;
  endfunction

  // --------------------------------------------------------------------------
  // command link nibbles
  // --------------------------------------------------------------------------
  function automatic void encode_write(input logic [7:0] addr, input logic [15:0] data, ref logic [3:0] nibbles[$]);
    nibbles.push_back(OPCODE_WRITE);
    nibbles.push_back(addr[7:4]);
    nibbles.push_back(addr[3:0]);
    nibbles.push_back(data[15:12]);
    nibbles.push_back(data[11:8]);
    nibbles.push_back(data[7:4]);
    nibbles.push_back(data[3:0]);
  endfunction

  function automatic void encode_read(input logic [7:0] addr, ref logic [3:0] nibbles[$]);
    nibbles.push_back(OPCODE_READ);
    nibbles.push_back(addr[7:4]);
    nibbles.push_back(addr[3:0]);
  endfunction

  // --------------------------------------------------------------------------
  // register values
  // --------------------------------------------------------------------------
  function automatic int effective_window(int window);
    if (window < 1) return 1;
    if (window > HISTORY_DEPTH) return HISTORY_DEPTH;
    return window;
  endfunction

  function automatic int effective_threshold(int threshold);
    if (threshold < 2) return 2;
    if (threshold > 6) return 6;
    return threshold;
  endfunction

  function automatic int effective_shot_period(int period);
    return (period < SHOT_FLOOR) ? SHOT_FLOOR : period;
  endfunction

  function automatic int effective_strobe_width(int width, int period);
    int result;
    result = (width < 2) ? 2 : width;
    if (result > effective_shot_period(period) - 2) result = effective_shot_period(period) - 2;
    return result;
  endfunction

  function automatic logic [15:0] group_config_value(int window, int threshold);
    logic [15:0] value;
    value        = '0;
    value[4:0]   = window[4:0];
    value[10:8]  = threshold[2:0];
    return value;
  endfunction

  function automatic logic [15:0] frame_header(int frame, logic [5:0] mask);
    logic [7:0] number;
    number = frame[7:0];
    return {PACKET_FRAME, number, mask};
  endfunction

  function automatic int popcount6(logic [5:0] value);
    int count;
    count = 0;
    for (int i = 0; i < 6; i++) count += value[i];
    return count;
  endfunction

  // --------------------------------------------------------------------------
  // one frame of expected histograms
  // --------------------------------------------------------------------------
  class frame_record;
    int          number;
    logic [5:0]  mask;
    int          window[NUM_GROUPS];
    int          threshold[NUM_GROUPS];
    int          period;
    int          frame_shots;
    int          shots;
    int unsigned low[NUM_GROUPS][NUM_BINS];
    int unsigned extra[NUM_GROUPS][NUM_BINS];
    int          events;

    function new(int number, logic [5:0] mask);
      this.number = number;
      this.mask   = mask;
      shots       = 0;
      events      = 0;
      foreach (low[g, b]) begin
        low[g][b]   = 0;
        extra[g][b] = 0;
      end
    endfunction

    function int unsigned bin_sum(int group);
      int unsigned sum;
      sum = 0;
      for (int b = 0; b < NUM_BINS; b++) sum += low[group][b];
      return sum;
    endfunction
  endclass

  typedef struct {
    logic valid;
    int   pixel;
    longint stamp;
  } request_t;

  typedef struct {
    longint start_edge;
    int     converter;
    int     group;
    int     pixel;
    longint stamp;
  } conversion_t;

  // --------------------------------------------------------------------------
  // chip model: capture, coincidence, ring, converters, binner, histograms
  // --------------------------------------------------------------------------
  class lrc_model;

    // clock
    longint period_ps;
    longint origin_ps;

    // stimulus
    longint rises[NUM_PIXELS][$];
    longint drive[NUM_PIXELS][$];
    bit [NUM_PIXELS-1:0] detect[longint];
    longint pulse_high_ps;

    // shots and frames
    longint      shot_edge[$];
    int          shot_frame[$];
    frame_record frames[int];
    int          frame_index;
    int          shots_in_frame;
    int          frame_shots_now;

    // registers as written
    logic [5:0]  reg_enable;
    int          reg_window[NUM_GROUPS];
    int          reg_threshold[NUM_GROUPS];
    int          reg_shot_period;
    int          reg_frame_shots;
    logic        reg_strobe_enable;
    int          reg_strobe_width;
    logic        reg_run;

    // group and ring state
    int          history[NUM_GROUPS][32];
    request_t    fresh[NUM_GROUPS];
    request_t    fresh_next[NUM_GROUPS];
    request_t    waiting[NUM_GROUPS];
    longint      last_grant[NUM_GROUPS];
    int          pointer;
    conversion_t pending[$];
    logic        in_reset;

    // counters
    int          drop_busy;
    int          drop_age;
    int          drop_range;
    int          events;
    int          lost_frames;
    int          bad_commands;
    int          ambient[NUM_PIXELS];
    int          grants_uncontended;
    int          grants_waited;

    function new(longint period_ps, longint origin_ps);
      this.period_ps     = period_ps;
      this.origin_ps     = origin_ps;
      this.pulse_high_ps = (period_ps * 3) / 2;
      for (int p = 0; p < NUM_PIXELS; p++) ambient[p] = 0;
      core_reset();
    endfunction

    // ------------------------------------------------------------------------
    // time
    // ------------------------------------------------------------------------
    function longint edge_time(longint cycle);
      return origin_ps + cycle * period_ps;
    endfunction

    // first core clock edge at or after t
    function longint edge_after(longint t);
      longint offset;
      offset = t - origin_ps;
      if (offset <= 0) return 0;
      return (offset + period_ps - 1) / period_ps;
    endfunction

    // position of t inside its cycle, 0 < position <= period
    function longint position(longint t);
      return t - edge_time(edge_after(t) - 1);
    endfunction

    function bit is_safe(longint t);
      longint where;
      where = position(t);
      if (where < EDGE_MARGIN_PS) return 0;
      if (where > period_ps - LATE_WINDOW_PS) return 0;
      for (int q = 1; q < 4; q++) begin
        longint boundary;
        boundary = (period_ps * q) / 4;
        if (where > boundary - EDGE_MARGIN_PS && where < boundary + EDGE_MARGIN_PS) return 0;
      end
      return 1;
    endfunction

    function bit is_late_window(longint t);
      longint where;
      where = position(t);
      return (where >= period_ps - LATE_WINDOW_PS + 50) && (where <= period_ps - EDGE_MARGIN_PS);
    endfunction

    // ------------------------------------------------------------------------
    // reset and registers
    // ------------------------------------------------------------------------
    function void core_reset();
      reg_enable        = 6'h3F;
      reg_shot_period   = 256;
      reg_frame_shots   = 16;
      reg_strobe_enable = 0;
      reg_strobe_width  = 4;
      reg_run           = 0;
      for (int g = 0; g < NUM_GROUPS; g++) begin
        reg_window[g]    = (HISTORY_DEPTH < 8) ? HISTORY_DEPTH : 8;
        reg_threshold[g] = 2;
      end
      clear_pipeline();
      shot_edge.delete();
      shot_frame.delete();
      frames.delete();
      frame_index     = -1;
      shots_in_frame  = 0;
      frame_shots_now = 1;
      drop_busy       = 0;
      drop_age        = 0;
      drop_range      = 0;
      events          = 0;
      lost_frames     = 0;
      bad_commands    = 0;
      grants_uncontended = 0;
      grants_waited      = 0;
      for (int p = 0; p < NUM_PIXELS; p++) ambient[p] = 0;
      in_reset = 1;
    endfunction

    function void clear_pipeline();
      for (int g = 0; g < NUM_GROUPS; g++) begin
        for (int i = 0; i < 32; i++) history[g][i] = 0;
        fresh[g]      = '{valid: 0, pixel: 0, stamp: 0};
        fresh_next[g] = '{valid: 0, pixel: 0, stamp: 0};
        waiting[g]    = '{valid: 0, pixel: 0, stamp: 0};
        last_grant[g] = -100;
      end
      pointer = 0;
      pending.delete();
    endfunction

    function void release_reset();
      in_reset = 0;
    endfunction

    function void write_register(logic [7:0] addr, logic [15:0] data);
      case (addr)
        REG_CONTROL: begin
          reg_run = data[0];
          if (data[1]) for (int p = 0; p < NUM_PIXELS; p++) ambient[p] = 0;
          if (data[2]) begin
            drop_busy  = 0;
            drop_age   = 0;
            drop_range = 0;
            events     = 0;
          end
        end
        REG_GROUP_ENABLE: reg_enable = data[5:0];
        REG_SHOT_PERIOD:  reg_shot_period = data;
        REG_FRAME_SHOTS:  reg_frame_shots = data;
        REG_LASER: begin
          reg_strobe_enable = data[0];
          reg_strobe_width  = data[7:4];
        end
        default: begin
          if (addr >= REG_GROUP_CONFIG && addr < REG_GROUP_CONFIG + NUM_GROUPS) begin
            reg_window[addr - REG_GROUP_CONFIG]    = data[4:0];
            reg_threshold[addr - REG_GROUP_CONFIG] = data[10:8];
          end else if (!is_known_address(addr)) begin
            bad_commands = saturate16(bad_commands + 1);
          end
        end
      endcase
    endfunction

    function bit is_known_address(logic [7:0] addr);
      if (addr <= REG_LASER) return 1;
      if (addr >= REG_GROUP_CONFIG && addr < REG_GROUP_CONFIG + NUM_GROUPS) return 1;
      if (addr >= REG_STATUS && addr <= REG_BAD_COMMANDS) return 1;
      if (addr >= REG_MBIST_STATUS && addr <= REG_MBIST_FAIL_HI) return 1;
      if (addr >= REG_AMBIENT && addr < REG_AMBIENT + 2 * NUM_PIXELS) return 1;
      return 0;
    endfunction

    // value of a register while the chip is quiet; returns 0 when unknown
    function bit expected_register(logic [7:0] addr, output logic [15:0] value);
      value = '0;
      case (addr)
        REG_ID:           value = CHIP_ID;
        REG_CONTROL:      value = {15'd0, reg_run};
        REG_GROUP_ENABLE: value = {10'd0, reg_enable};
        REG_SHOT_PERIOD:  value = reg_shot_period[15:0];
        REG_FRAME_SHOTS:  value = reg_frame_shots[15:0];
        REG_LASER:        value = {8'd0, reg_strobe_width[3:0], 3'd0, reg_strobe_enable};
        REG_LOST_FRAMES:  value = lost_frames[15:0];
        REG_DROP_AGE:     value = drop_age[15:0];
        REG_DROP_RANGE:   value = drop_range[15:0];
        REG_DROP_BUSY:    value = drop_busy[15:0];
        REG_EVENTS:       value = events[15:0];
        REG_BAD_COMMANDS: value = bad_commands[15:0];
        default: begin
          if (addr >= REG_GROUP_CONFIG && addr < REG_GROUP_CONFIG + NUM_GROUPS) begin
            value = group_config_value(reg_window[addr - REG_GROUP_CONFIG], reg_threshold[addr - REG_GROUP_CONFIG]);
          end else if (addr >= REG_AMBIENT && addr < REG_AMBIENT + 2 * NUM_PIXELS) begin
            int p;
            p = (addr - REG_AMBIENT) / 2;
            if (addr[0] == 1'b0) value = ambient[p][15:0];
            else value = {8'd0, ambient[p][23:16]};
          end else if (!is_known_address(addr)) begin
            value = '0;
          end else begin
            return 0;
          end
        end
      endcase
      return 1;
    endfunction

    static function int saturate16(int value);
      return (value > 16'hFFFF) ? 16'hFFFF : value;
    endfunction

    // ------------------------------------------------------------------------
    // stimulus: one rising pixel edge, refused if it would overlap a pulse
    // ------------------------------------------------------------------------
    function bit add_rise(int pixel, longint t);
      longint                last;
      longint                detection;
      bit [NUM_PIXELS-1:0]   seen;
      longint                history_copy[$];
      if (rises[pixel].size() > 0) begin
        last = rises[pixel][$];
        if (t < last + 2 * pulse_high_ps) return 0;
      end
      // copies around push_back: Verilator loses the old entries of an
      // indexed queue in a class otherwise
      history_copy = rises[pixel];
      history_copy.push_back(t);
      rises[pixel] = history_copy;
      history_copy = drive[pixel];
      history_copy.push_back(t);
      drive[pixel] = history_copy;
      detection = edge_after(t) + 1;
      seen      = detect.exists(detection) ? detect[detection] : '0;
      seen[pixel] = 1'b1;
      detect[detection] = seen;
      return 1;
    endfunction

    // rises still to be driven onto the pads
    function int drive_count(int pixel);
      return drive[pixel].size();
    endfunction

    function longint drive_head(int pixel);
      return drive[pixel][0];
    endfunction

    function void drive_pop(int pixel);
      longint remaining[$];
      remaining = drive[pixel];
      void'(remaining.pop_front());
      drive[pixel] = remaining;
    endfunction

    function void drive_flush();
      longint none[$];
      for (int p = 0; p < NUM_PIXELS; p++) drive[p] = none;
    endfunction

    // ------------------------------------------------------------------------
    // shots and frames
    // ------------------------------------------------------------------------
    function void shot(longint cycle);
      if (frame_index < 0 || shots_in_frame >= frame_shots_now) begin
        frame_record record;
        frame_index     = frame_index + 1;
        shots_in_frame  = 0;
        frame_shots_now = (reg_frame_shots == 0) ? 1 : reg_frame_shots;
        record          = new(frame_index, reg_enable);
        record.period      = effective_shot_period(reg_shot_period);
        record.frame_shots = frame_shots_now;
        for (int g = 0; g < NUM_GROUPS; g++) begin
          record.window[g]    = effective_window(reg_window[g]);
          record.threshold[g] = effective_threshold(reg_threshold[g]);
        end
        frames[frame_index] = record;
      end
      shots_in_frame++;
      frames[frame_index].shots++;
      shot_edge.push_back(cycle);
      shot_frame.push_back(frame_index);
    endfunction

    function bit frame_known(int number);
      return frames.exists(number);
    endfunction

    // coarse shot start for an edge cycle: the latest shot with L < edge
    function int containing_shot(longint cycle);
      for (int i = shot_edge.size() - 1; i >= 0; i--) begin
        if (shot_edge[i] < cycle) return i;
      end
      return -1;
    endfunction

    function logic [5:0] current_mask();
      if (frame_index < 0) return 6'h00;
      return frames[frame_index].mask;
    endfunction

    // ------------------------------------------------------------------------
    // one core cycle: conversions returning, ring, coincidence
    // ------------------------------------------------------------------------
    function void step(longint cycle);
      bit [NUM_PIXELS-1:0]   seen;
      logic [5:0]            mask;

      if (in_reset) begin
        if (detect.exists(cycle)) detect.delete(cycle);
        return;
      end

      // converters sampled at this edge
      while (pending.size() > 0 && pending[0].start_edge <= cycle) begin
        convert(pending.pop_front());
      end

      allocate(cycle);

      // capture and coincidence
      seen = '0;
      if (detect.exists(cycle)) begin
        seen = detect[cycle];
        detect.delete(cycle);
      end
      for (int p = 0; p < NUM_PIXELS; p++) begin
        if (seen[p] && ambient[p] < 24'hFFFFFF) ambient[p]++;
      end
      mask = current_mask();
      for (int g = 0; g < NUM_GROUPS; g++) begin
        logic [5:0] fresh_edges;
        int         count;
        int         sum;
        int         window;
        int         threshold;
        fresh_edges          = seen[g*6 +: 6];
        fresh_next[g].valid  = 0;
        if (!mask[g]) begin
          history[g][cycle % 32] = 0;
          continue;
        end
        window    = frames[frame_index].window[g];
        threshold = frames[frame_index].threshold[g];
        count     = popcount6(fresh_edges);
        history[g][cycle % 32] = count;
        sum = 0;
        for (int i = 0; i < window; i++) sum += history[g][(cycle - i + 64) % 32];
        if (fresh_edges != 0 && sum >= threshold) begin
          int lowest;
          lowest = 0;
          for (int i = 5; i >= 0; i--) if (fresh_edges[i]) lowest = i;
          fresh_next[g] = '{valid: 1, pixel: lowest, stamp: cycle};
        end
      end
      fresh = fresh_next;
    endfunction

    function bit converter_free(int converter, longint cycle, logic [5:0] taken);
      return !taken[converter] && (cycle - last_grant[converter] >= 4);
    endfunction

    function void allocate(longint cycle);
      request_t   candidate[NUM_GROUPS];
      logic [5:0] granted;
      logic [5:0] taken;
      int         last;
      request_t   waiting_next[NUM_GROUPS];

      granted = '0;
      taken   = '0;
      last    = -1;
      for (int g = 0; g < NUM_GROUPS; g++) begin
        candidate[g] = waiting[g].valid ? waiting[g] : fresh[g];
      end

      for (int i = 0; i < NUM_GROUPS; i++) begin
        int g;
        int own;
        int other;
        int converter;
        g     = (pointer + i) % NUM_GROUPS;
        own   = g;
        other = (g + NUM_GROUPS - 1) % NUM_GROUPS;
        if (!candidate[g].valid) continue;
        converter = -1;
        if (converter_free(own, cycle, taken)) converter = own;
        else if (converter_free(other, cycle, taken)) converter = other;
        if (converter < 0) continue;
        taken[converter]      = 1;
        granted[g]            = 1;
        last_grant[converter] = cycle;
        last                  = g;
        pending.push_back('{start_edge: cycle + 2, converter: converter, group: g, pixel: candidate[g].pixel, stamp: candidate[g].stamp});
        if (waiting[g].valid) grants_waited++;
        else grants_uncontended++;
      end
      if (last >= 0) pointer = (last + 1) % NUM_GROUPS;

      for (int g = 0; g < NUM_GROUPS; g++) begin
        waiting_next[g] = '{valid: 0, pixel: 0, stamp: 0};
        if (waiting[g].valid) begin
          if (!granted[g]) drop_busy = saturate16(drop_busy + 1);
          if (fresh[g].valid) waiting_next[g] = fresh[g];
        end else if (fresh[g].valid && !granted[g]) begin
          waiting_next[g] = fresh[g];
        end
      end
      waiting = waiting_next;
    endfunction

    // the newest rise of a pixel whose first clock edge is at or before a given edge
    function longint last_rise(int pixel, longint limit_edge);
      longint found;
      longint candidate;
      int     index;
      found = -1;
      index = rises[pixel].size();
      while (index > 0 && found < 0) begin
        index     = index - 1;
        candidate = rises[pixel][index];
        if (edge_after(candidate) <= limit_edge) found = candidate;
      end
      return found;
    endfunction

    // converter result and binner decision
    function void convert(conversion_t conversion);
      int     pixel;
      longint held;
      longint held_edge;
      int     age;
      int     code;
      int     shot_index;
      int     coarse;
      int     bin;
      int     frame;
      frame_record record;

      pixel     = conversion.group * 6 + conversion.pixel;
      held      = -1;
      held_edge = 0;
      held = last_rise(pixel, conversion.start_edge);
      age  = 7;
      code = 0;
      if (held >= 0) begin
        held_edge = edge_after(held);
        if (conversion.start_edge - held_edge <= 6) begin
          age  = conversion.start_edge - held_edge;
          code = ((held - edge_time(held_edge - 1)) * 64) / period_ps;
        end
      end

      // age check against the detection stamp
      if (age == 7 || !(age == conversion.start_edge - conversion.stamp + 1 || age == conversion.start_edge - conversion.stamp + 2)) begin
        drop_age = saturate16(drop_age + 1);
        return;
      end

      // shot-relative coarse time
      shot_index = containing_shot(held_edge);
      if (shot_index < 0) begin
        drop_range = saturate16(drop_range + 1);
        return;
      end
      coarse = held_edge - shot_edge[shot_index] - 1;
      if (coarse >= COARSE_RANGE) begin
        drop_range = saturate16(drop_range + 1);
        return;
      end

      bin    = coarse * 4 + code / 16;
      frame  = shot_frame[shot_index];
      record = frames[frame];
      record.low[conversion.group][bin]++;
      record.events++;
      events = saturate16(events + 1);
    endfunction

    // possible extra increments from bursts whose count the bench leaves open
    function void allow_extra(int frame, int group, int bin, int count);
      frames[frame].extra[group][bin] += count;
    endfunction

    // expected words of a frame packet
    function void frame_words(int frame, ref logic [15:0] low_words[$], ref logic [15:0] high_words[$]);
      frame_record record;
      record = frames[frame];
      low_words.delete();
      high_words.delete();
      low_words.push_back(frame_header(frame, record.mask));
      high_words.push_back(frame_header(frame, record.mask));
      for (int g = 0; g < NUM_GROUPS; g++) begin
        if (!record.mask[g]) continue;
        for (int b = 0; b < NUM_BINS; b++) begin
          int unsigned low;
          int unsigned high;
          low  = record.low[g][b];
          high = record.low[g][b] + record.extra[g][b];
          if (low > 16'hFFFF) low = 16'hFFFF;
          if (high > 16'hFFFF) high = 16'hFFFF;
          low_words.push_back(low[15:0]);
          high_words.push_back(high[15:0]);
        end
      end
    endfunction

  endclass

  // --------------------------------------------------------------------------
  // readout link packet decoder
  // --------------------------------------------------------------------------
  class readout_decoder;
    int          state;
    int          remaining;
    int          index;
    logic [15:0] header;
    logic [15:0] words[$];
    int          errors;

    function new();
      state  = 0;
      errors = 0;
    endfunction

    // drop a packet cut by a reset
    function void abandon();
      state = 0;
      words.delete();
    endfunction

    function bit in_packet();
      return state != 0;
    endfunction

    // returns 1 at the last word of a packet, -1 on a framing error
    function int push(logic [15:0] word);
      if (state == 0) begin
        header = word;
        words.delete();
        words.push_back(word);
        index = 0;
        if (word[15:14] == PACKET_FRAME) begin
          state     = 1;
          remaining = NUM_BINS * popcount6(word[5:0]);
          if (remaining == 0) begin
            state = 0;
            return 1;
          end
          return 0;
        end
        if (word[15:14] == PACKET_REGISTER) begin
          state     = 2;
          remaining = 1;
          return 0;
        end
        return -1;
      end
      words.push_back(word);
      index++;
      remaining--;
      if (remaining == 0) begin
        state = 0;
        return 1;
      end
      return 0;
    endfunction
  endclass

endpackage
