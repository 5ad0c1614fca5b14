// ============================================================================
// four_state_tb.sv : no unknown control output after reset
// ============================================================================
`timescale 1ns/1ps

module four_state_tb;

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
  // clocks
  // --------------------------------------------------------------------------
  localparam real CORE_HALF_NS = 4.3475;
  localparam real LINK_HALF_NS = 5.0;
  localparam real TCK_HALF_NS  = 25.0;

  initial begin
    core_clk = 1'b0;
    #2.0;
    forever begin
      core_clk = 1'b1;
      #CORE_HALF_NS;
      core_clk = 1'b0;
      #CORE_HALF_NS;
    end
  end

  initial begin
    link_clk = 1'b0;
    #3.217;
    forever begin
      link_clk = 1'b1;
      #LINK_HALF_NS;
      link_clk = 1'b0;
      #LINK_HALF_NS;
    end
  end

  initial begin
    tck = 1'b0;
    #7.31;
    forever begin
      tck = 1'b1;
      #TCK_HALF_NS;
      tck = 1'b0;
      #TCK_HALF_NS;
    end
  end

  // --------------------------------------------------------------------------
  // unknown control outputs
  // --------------------------------------------------------------------------
  // Control outputs are sampled every nanosecond and at each of their
  // changes while checking is on. The readout data are only counted, since
  // the specification leaves their value free while readout_valid is low.
  bit     checking = 0;
  int     samples  = 0;
  int     unknown_readout_clk;
  int     unknown_readout_valid;
  int     unknown_laser_strobe;
  int     unknown_tdo;
  int     unknown_readout_data;
  int     unknown_valid_data;
  real    first_unknown_ns;
  string  first_unknown_name;

  initial begin
    unknown_readout_clk   = 0;
    unknown_readout_valid = 0;
    unknown_laser_strobe  = 0;
    unknown_tdo           = 0;
    unknown_readout_data  = 0;
    unknown_valid_data    = 0;
    first_unknown_ns      = -1.0;
    first_unknown_name    = "";
  end

  function automatic void note_unknown(string name);
    if (first_unknown_ns < 0.0) begin
      first_unknown_ns   = $realtime;
      first_unknown_name = name;
    end
  endfunction

  task automatic sample_outputs();
    samples++;
    if ($isunknown(readout_clk)) begin
      unknown_readout_clk++;
      note_unknown("readout_clk");
    end
    if ($isunknown(readout_valid)) begin
      unknown_readout_valid++;
      note_unknown("readout_valid");
    end
    if ($isunknown(laser_strobe)) begin
      unknown_laser_strobe++;
      note_unknown("laser_strobe");
    end
    if ($isunknown(tdo)) begin
      unknown_tdo++;
      note_unknown("tdo");
    end
    if ($isunknown(readout_data)) begin
      unknown_readout_data++;
      if (readout_valid === 1'b1) unknown_valid_data++;
    end
  endtask

  always #1.0 begin
    if (checking) sample_outputs();
  end

  always @(readout_clk or readout_valid or laser_strobe or tdo) begin
    if (checking) sample_outputs();
  end

  // --------------------------------------------------------------------------
  // activity seen on the outputs
  // --------------------------------------------------------------------------
  int readout_clk_edges = 0;
  int strobe_pulses     = 0;
  int valid_words       = 0;

  always @(posedge readout_clk) begin
    if (checking) readout_clk_edges++;
  end

  always @(posedge laser_strobe) begin
    if (checking && laser_strobe === 1'b1) strobe_pulses++;
  end

  // Words are taken on the falling edge of readout_clk, half a cycle after
  // they change, so that the zero-delay netlist cannot race the bench.
  logic [15:0] words [$];

  always @(negedge readout_clk) begin
    if (checking && readout_valid === 1'b1) begin
      valid_words++;
      words.push_back(readout_data);
    end
  end

  // --------------------------------------------------------------------------
  // command link
  // --------------------------------------------------------------------------
  // Nibbles change on the falling edge of link_clk and are sampled on the
  // rising edge.
  task automatic send_nibble(logic [3:0] nibble);
    @(negedge link_clk);
    cmd_data = nibble;
  endtask

  task automatic write_register(logic [7:0] address, logic [15:0] value);
    send_nibble(4'h5);
    send_nibble(address[7:4]);
    send_nibble(address[3:0]);
    send_nibble(value[15:12]);
    send_nibble(value[11:8]);
    send_nibble(value[7:4]);
    send_nibble(value[3:0]);
    send_nibble(4'h0);
  endtask

  task automatic read_register(logic [7:0] address);
    send_nibble(4'hA);
    send_nibble(address[7:4]);
    send_nibble(address[3:0]);
    send_nibble(4'h0);
  endtask

  // --------------------------------------------------------------------------
  // JTAG
  // --------------------------------------------------------------------------
  task automatic jtag_clock(input logic tms_value, output logic tdo_value);
    @(negedge tck);
    tms = tms_value;
    tdi = 1'b0;
    @(posedge tck);
    tdo_value = tdo;
  endtask

  // IDCODE is selected after the TAP reset, so one DR scan reads it.
  task automatic read_idcode(output logic [31:0] value);
    logic unused;
    logic bit_value;
    jtag_clock(1'b0, unused);
    jtag_clock(1'b1, unused);
    jtag_clock(1'b0, unused);
    jtag_clock(1'b0, unused);
    for (int i = 0; i < 32; i++) begin
      jtag_clock(i == 31, bit_value);
      value[i] = bit_value;
    end
    jtag_clock(1'b1, unused);
    jtag_clock(1'b0, unused);
  endtask

  // --------------------------------------------------------------------------
  // sequence
  // --------------------------------------------------------------------------
  localparam real    RESET_NS       = 500.0;
  localparam int     SETTLE_CYCLES  = 8;
  localparam int     IDLE_CYCLES    = 200;
  localparam int     FRAME_TIMEOUT  = 2000;

  logic [31:0] idcode;
  logic [15:0] header;
  logic [15:0] bin_word;
  int          nonzero_bins = 0;
  int          errors = 0;

  task automatic fail(string message);
    errors++;
    $display("ERROR at %0.3f ns: %s", $realtime, message);
  endtask

  initial begin
    pixel       = '0;
    cmd_data    = 4'h0;
    tms         = 1'b1;
    tdi         = 1'b0;
    test_mode   = 1'b0;
    scan_enable = 1'b0;
    core_rst_n  = 1'b0;
    link_rst_n  = 1'b0;
    trst_n      = 1'b0;

    // resets held with every clock running, released away from clock edges
    #RESET_NS;
    #3.3 core_rst_n = 1'b1;
    #3.8 link_rst_n = 1'b1;
    #4.1 trst_n     = 1'b1;

    // past each domain's reset synchronizer
    repeat (SETTLE_CYCLES) @(posedge tck);
    repeat (SETTLE_CYCLES) @(posedge core_clk);
    repeat (SETTLE_CYCLES) @(posedge link_clk);
    checking = 1;
    $display("checking from %0.3f ns", $realtime);

    // idle
    repeat (IDLE_CYCLES) @(posedge link_clk);

    // register read of ID and one IDCODE scan
    fork
      read_register(8'h00);
      read_idcode(idcode);
    join
    repeat (40) @(posedge link_clk);
    if (words.size() < 2) begin
      fail($sformatf("no register packet for the read of ID (%0d words)", words.size()));
    end else begin
      header = words[0];
      if (header !== 16'h8000) fail($sformatf("register header 0x%04h, expected 0x8000", header));
      if (words[1] !== 16'hE1D0) fail($sformatf("ID read 0x%04h, expected 0xE1D0", words[1]));
    end
    if (idcode !== 32'h0E1D_0001) fail($sformatf("IDCODE 0x%08h, expected 0x0E1D0001", idcode));
    words.delete();

    // one frame of one shot with the strobe on, group 0 only
    write_register(8'h03, 16'd16);
    write_register(8'h04, 16'd1);
    write_register(8'h05, 16'h0041);
    write_register(8'h02, 16'h0001);
    write_register(8'h01, 16'h0001);
    for (int i = 0; i < FRAME_TIMEOUT && words.size() < 513; i++) @(posedge link_clk);
    // The banks are cleared after the reset and no pixel fires, so every
    // bin of frame 0 must read 0.
    header = (words.size() > 0) ? words[0] : 16'hxxxx;
    if (words.size() < 513) begin
      fail($sformatf("frame packet of %0d words, expected 513", words.size()));
    end else begin
      if (header !== 16'h4001) fail($sformatf("frame header 0x%04h, expected 0x4001", header));
      for (int i = 1; i < 513; i++) begin
        bin_word = words[i];
        if (bin_word !== 16'h0000) nonzero_bins++;
      end
      if (nonzero_bins > 0) fail($sformatf("%0d bins of frame 0 not 0", nonzero_bins));
    end
    checking = 0;

    // verdict
    $display("samples %0d from %0.3f ns, readout_clk edges %0d, strobe pulses %0d, valid words %0d",
             samples, $realtime, readout_clk_edges, strobe_pulses, valid_words);
    $display("unknown samples: readout_clk %0d, readout_valid %0d, laser_strobe %0d, tdo %0d",
             unknown_readout_clk, unknown_readout_valid, unknown_laser_strobe, unknown_tdo);
    $display("readout_data unknown in %0d samples, %0d of them with readout_valid high",
             unknown_readout_data, unknown_valid_data);
    if (readout_clk_edges == 0) fail("readout_clk never rose");
    if (strobe_pulses == 0) fail("laser_strobe never pulsed");
    if (unknown_valid_data > 0) fail("readout_data unknown with readout_valid high");
    if (first_unknown_ns >= 0.0) begin
      fail($sformatf("first unknown control output %s at %0.3f ns", first_unknown_name, first_unknown_ns));
      if (unknown_readout_clk > 0) $display("UNKNOWN readout_clk");
      if (unknown_readout_valid > 0) $display("UNKNOWN readout_valid");
      if (unknown_laser_strobe > 0) $display("UNKNOWN laser_strobe");
      if (unknown_tdo > 0) $display("UNKNOWN tdo");
    end
    if (errors == 0) $display("FOUR-STATE PASS");
    else $display("FOUR-STATE FAIL (%0d errors)", errors);
    $finish;
  end

endmodule
