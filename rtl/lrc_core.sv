// ============================================================================
// lrc_core.sv : readout core, every unit of the data path
// ============================================================================
module lrc_core #(
  parameter int HISTORY_DEPTH = 16
) (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        link_clk,
  input  logic        link_rst_n,
  input  logic        tck,
  input  logic        trst_n,
  input  logic        tms,
  input  logic        tdi,
  output logic        tdo,
  input  logic        test_mode,
  input  logic        scan_enable,
  input  logic [35:0] pixel,
  input  logic [3:0]  cmd_data,
  output logic        laser_strobe,
  output logic [15:0] readout_data,
  output logic        readout_valid,
  output logic        readout_clk
);

  // --------------------------------------------------------------------------
  // clocks and resets
  // --------------------------------------------------------------------------
  logic link_clk_muxed;
  logic core_rst_sync_n;
  logic link_rst_sync_n;
  logic tck_rst_n;
  logic link_reset_in_core;
  logic core_reset_in_link;

  clock_reset u_clock_reset (
    .core_clk           (core_clk),
    .link_clk           (link_clk),
    .tck                (tck),
    .core_rst_n         (core_rst_n),
    .link_rst_n         (link_rst_n),
    .trst_n             (trst_n),
    .test_mode          (test_mode),
    .link_clk_muxed     (link_clk_muxed),
    .core_rst_sync_n    (core_rst_sync_n),
    .link_rst_sync_n    (link_rst_sync_n),
    .tck_rst_n          (tck_rst_n),
    .link_reset_in_core (link_reset_in_core),
    .core_reset_in_link (core_reset_in_link)
  );

  // --------------------------------------------------------------------------
  // control and link clock gates
  // --------------------------------------------------------------------------
  // Each unit below these gates starts its work from a synchronizer output
  // or from the opcode flag of the command link, and that term opens the
  // gate for the edge that does the work, so no port sees a wake-up cycle.
  // The other terms are flop outputs that hold while the gate is closed.
  // The control units have a gate each, so that a frame in progress clocks
  // the frame controller alone, and the register path, the drain and the
  // MBIST sequencer only while they work.
  logic register_clk;
  logic frame_clk;
  logic drain_clk;
  logic mbist_clk;
  logic link_gated_clk;
  logic command_core_busy;
  logic command_link_busy;
  logic register_busy;
  logic frame_busy;
  logic mbist_busy;
  logic drain_pipeline_busy;
  logic fifo_read_busy;
  logic readout_busy;

  clock_gate u_link_gate (
    .clk         (link_clk_muxed),
    .enable      (command_link_busy | fifo_read_busy | readout_busy | test_mode),
    .test_enable (scan_enable),
    .gated_clk   (link_gated_clk)
  );

  // --------------------------------------------------------------------------
  // configuration and status
  // --------------------------------------------------------------------------
  logic            command_valid;
  logic            command_write;
  logic [7:0]      command_addr;
  logic [15:0]     command_data;
  logic            response_valid;
  logic [15:0]     response_header;
  logic [15:0]     response_data;
  logic            response_taken;
  logic            run;
  logic            ambient_clear;
  logic            counters_clear;
  logic [5:0]      group_enable_request;
  logic [15:0]     shot_period;
  logic [15:0]     frame_shots;
  logic            strobe_enable;
  logic [3:0]      strobe_width;
  logic [5:0][4:0] window;
  logic [5:0][2:0] threshold;
  logic [5:0]      ambient_select;
  logic            ambient_load;
  logic [23:0]     ambient_count;

  logic [15:0]     cycle_count;
  logic            shot_start;
  logic [5:0][4:0] frame_window;
  logic [5:0][2:0] frame_threshold;
  logic [5:0]      group_enable;
  logic [5:0]      group_active;
  logic [5:0]      accumulate_bank;
  logic            clear_start;
  logic            drain_start;
  logic [5:0]      drain_mask;
  logic [7:0]      frame_number;
  logic            running;
  logic            clearing;
  logic            drain_busy;
  logic [15:0]     lost_frames;

  logic            mbist_start_request;
  logic            mbist_active;
  logic            mbist_done;
  logic [23:0]     mbist_fail;

  logic [15:0]     drop_age_count;
  logic [15:0]     drop_range_count;
  logic [15:0]     drop_busy_count;
  logic [15:0]     event_count;

  clock_gate u_register_gate (
    .clk         (core_clk),
    .enable      (command_core_busy | register_busy | test_mode),
    .test_enable (scan_enable),
    .gated_clk   (register_clk)
  );

  clock_gate u_frame_gate (
    .clk         (core_clk),
    .enable      (frame_busy | run | mbist_active | test_mode),
    .test_enable (scan_enable),
    .gated_clk   (frame_clk)
  );

  clock_gate u_drain_gate (
    .clk         (core_clk),
    .enable      (drain_pipeline_busy | drain_start | response_valid | link_reset_in_core | test_mode),
    .test_enable (scan_enable),
    .gated_clk   (drain_clk)
  );

  clock_gate u_mbist_gate (
    .clk         (core_clk),
    .enable      (mbist_busy | test_mode),
    .test_enable (scan_enable),
    .gated_clk   (mbist_clk)
  );

  command_link u_command_link (
    .link_clk           (link_clk_muxed),
    .link_gated_clk     (link_gated_clk),
    .link_rst_n         (link_rst_sync_n),
    .link_test_enable   (scan_enable),
    .core_reset_in_link (core_reset_in_link),
    .cmd_data           (cmd_data),
    .core_clk           (core_clk),
    .core_gated_clk     (register_clk),
    .core_rst_n         (core_rst_sync_n),
    .core_test_enable   (scan_enable),
    .link_reset_in_core (link_reset_in_core),
    .command_valid      (command_valid),
    .command_write      (command_write),
    .command_addr       (command_addr),
    .command_data       (command_data),
    .link_busy          (command_link_busy),
    .core_busy          (command_core_busy)
  );

  register_file #(
    .HISTORY_DEPTH (HISTORY_DEPTH)
  ) u_register_file (
    .clk                  (register_clk),
    .rst_n                (core_rst_sync_n),
    .test_enable          (scan_enable),
    .command_valid        (command_valid),
    .command_write        (command_write),
    .command_addr         (command_addr),
    .command_data         (command_data),
    .link_reset_in_core   (link_reset_in_core),
    .response_valid       (response_valid),
    .response_header      (response_header),
    .response_data        (response_data),
    .response_taken       (response_taken),
    .run                  (run),
    .ambient_clear        (ambient_clear),
    .counters_clear       (counters_clear),
    .group_enable_request (group_enable_request),
    .shot_period          (shot_period),
    .frame_shots          (frame_shots),
    .strobe_enable        (strobe_enable),
    .strobe_width         (strobe_width),
    .window               (window),
    .threshold            (threshold),
    .frame_number         (frame_number),
    .group_enable         (group_enable),
    .running              (running),
    .clearing             (clearing),
    .draining             (drain_busy),
    .mbist_active         (mbist_active),
    .mbist_done           (mbist_done),
    .mbist_fail           (mbist_fail),
    .lost_frames          (lost_frames),
    .drop_age_count       (drop_age_count),
    .drop_range_count     (drop_range_count),
    .drop_busy_count      (drop_busy_count),
    .event_count          (event_count),
    .ambient_select       (ambient_select),
    .ambient_load         (ambient_load),
    .ambient_count        (ambient_count),
    .busy                 (register_busy)
  );

  // --------------------------------------------------------------------------
  // shots and frames
  // --------------------------------------------------------------------------
  logic acquisition_clk;

  frame_controller u_frame_controller (
    .clk                  (core_clk),
    .gated_clk            (frame_clk),
    .count_clk            (acquisition_clk),
    .rst_n                (core_rst_sync_n),
    .test_enable          (scan_enable),
    .test_mode            (test_mode),
    .link_rst_n           (link_rst_n),
    .link_reset_in_core   (link_reset_in_core),
    .run                  (run),
    .shot_period          (shot_period),
    .frame_shots          (frame_shots),
    .strobe_enable        (strobe_enable),
    .strobe_width         (strobe_width),
    .group_enable_request (group_enable_request),
    .window               (window),
    .threshold            (threshold),
    .mbist_active         (mbist_active),
    .mbist_done           (mbist_done),
    .drain_busy           (drain_busy),
    .cycle_count          (cycle_count),
    .shot_start           (shot_start),
    .frame_window         (frame_window),
    .frame_threshold      (frame_threshold),
    .laser_strobe         (laser_strobe),
    .group_enable         (group_enable),
    .group_active         (group_active),
    .accumulate_bank      (accumulate_bank),
    .clear_start          (clear_start),
    .drain_start          (drain_start),
    .drain_mask           (drain_mask),
    .frame_number         (frame_number),
    .running              (running),
    .clearing             (clearing),
    .busy                 (frame_busy)
  );

  // --------------------------------------------------------------------------
  // root clock gates
  // --------------------------------------------------------------------------
  logic [5:0] group_clk;
  logic [5:0] converter_clk;

  clock_gate u_acquisition_gate (
    .clk         (core_clk),
    .enable      ((|group_active) | running | (run & (|group_enable_request)) | mbist_active | counters_clear | test_mode),
    .test_enable (scan_enable),
    .gated_clk   (acquisition_clk)
  );

  // --------------------------------------------------------------------------
  // capture, coincidence and converters
  // --------------------------------------------------------------------------
  logic [35:0]     pixel_edge;
  logic [5:0]      request;
  logic [5:0][2:0] request_pixel;
  logic [5:0][3:0] request_stamp;
  logic [5:0]      tdc_start;
  logic [5:0][3:0] tdc_select;
  logic [5:0][3:0] grant_stamp;
  logic [5:0]      tdc_done;
  logic [5:0][5:0] tdc_code;
  logic [5:0][2:0] tdc_age;

  logic ambient_clk;

  clock_gate u_ambient_gate (
    .clk         (core_clk),
    .enable      ((|pixel_edge) | ambient_clear | test_mode),
    .test_enable (scan_enable),
    .gated_clk   (ambient_clk)
  );

  pixel_capture u_pixel_capture (
    .clk            (core_clk),
    .ambient_clk    (ambient_clk),
    .register_clk   (register_clk),
    .rst_n          (core_rst_sync_n),
    .test_enable    (scan_enable),
    .pixel          (pixel),
    .ambient_clear  (ambient_clear),
    .pixel_edge     (pixel_edge),
    .ambient_select (ambient_select),
    .ambient_load   (ambient_load),
    .ambient_count  (ambient_count)
  );

  // A group keeps its clock while it accumulates, drains or clears, and
  // during MBIST, which reaches every macro. Its window and threshold are
  // held by the frame controller from each frame start, so a parked group
  // needs no clock at the frame start.
  for (genvar g = 0; g < 6; g++) begin : g_group
    clock_gate u_group_gate (
      .clk         (core_clk),
      .enable      (group_active[g] | mbist_active | test_mode),
      .test_enable (scan_enable),
      .gated_clk   (group_clk[g])
    );

    coincidence_group #(
      .HISTORY_DEPTH (HISTORY_DEPTH)
    ) u_coincidence_group (
      .clk           (group_clk[g]),
      .rst_n         (core_rst_sync_n),
      .test_enable   (scan_enable),
      .enable        (group_enable[g]),
      .pixel_edge    (pixel_edge[6*g +: 6]),
      .window        (frame_window[g]),
      .threshold     (frame_threshold[g]),
      .stamp         (cycle_count[3:0]),
      .request       (request[g]),
      .request_pixel (request_pixel[g]),
      .request_stamp (request_stamp[g])
    );
  end

  converter_allocator u_converter_allocator (
    .clk             (acquisition_clk),
    .group_clk       (group_clk),
    .converter_clk   (converter_clk),
    .rst_n           (core_rst_sync_n),
    .test_enable     (scan_enable),
    .request         (request),
    .request_pixel   (request_pixel),
    .request_stamp   (request_stamp),
    .tdc_start       (tdc_start),
    .tdc_select      (tdc_select),
    .grant_stamp     (grant_stamp),
    .counters_clear  (counters_clear),
    .drop_busy_count (drop_busy_count)
  );

  // Converter k takes the raw pixel pads of groups k and k+1, so its hit
  // inputs bypass the synchronizers. Its clock stops only while both its
  // groups are parked, and the run term starts it one edge before the
  // groups' first edge of a frame.
  for (genvar k = 0; k < 6; k++) begin : g_tdc
    clock_gate u_converter_gate (
      .clk         (core_clk),
      .enable      (group_active[k] | group_active[(k+1)%6] | (run & (group_enable_request[k] | group_enable_request[(k+1)%6])) | mbist_active | test_mode),
      .test_enable (scan_enable),
      .gated_clk   (converter_clk[k])
    );

    erding_tdc u_tdc (
      .clk    (converter_clk[k]),
      .hit    ({pixel[6*((k+1)%6) +: 6], pixel[6*k +: 6]}),
      .start  (tdc_start[k]),
      .select (tdc_select[k]),
      .code   (tdc_code[k]),
      .age    (tdc_age[k]),
      .done   (tdc_done[k])
    );
  end

  logic [5:0]      event_valid;
  logic [5:0][8:0] event_bin;

  event_binner u_event_binner (
    .clk              (acquisition_clk),
    .converter_clk    (converter_clk),
    .lane_clk         (group_clk),
    .rst_n            (core_rst_sync_n),
    .test_enable      (scan_enable),
    .cycle_count      (cycle_count),
    .shot_start       (shot_start),
    .tdc_start        (tdc_start),
    .tdc_select       (tdc_select),
    .grant_stamp      (grant_stamp),
    .tdc_done         (tdc_done),
    .tdc_code         (tdc_code),
    .tdc_age          (tdc_age),
    .event_valid      (event_valid),
    .event_bin        (event_bin),
    .counters_clear   (counters_clear),
    .drop_age_count   (drop_age_count),
    .drop_range_count (drop_range_count),
    .event_count      (event_count)
  );

  // --------------------------------------------------------------------------
  // histogram array
  // --------------------------------------------------------------------------
  logic        bist_enable;
  logic        bist_a_enable;
  logic        bist_a_write;
  logic        bist_a_read;
  logic [8:0]  bist_a_addr;
  logic [15:0] bist_a_wdata;
  logic        bist_b_enable;
  logic        bist_b_write;
  logic        bist_b_read;
  logic [8:0]  bist_b_addr;
  logic [15:0] bist_b_wdata;
  logic        compare_clear;
  logic        compare_a;
  logic        compare_b;
  logic [15:0] expected_a;
  logic [15:0] expected_b;

  logic [5:0]       drain_read;
  logic [8:0]       drain_addr;
  logic [5:0]       drain_valid;
  logic [5:0][15:0] drain_data;

  for (genvar g = 0; g < 6; g++) begin : g_bank
    logic [1:0]       sram_a_enable;
    logic [1:0]       sram_a_write;
    logic [1:0][8:0]  sram_a_addr;
    logic [1:0][15:0] sram_a_wdata;
    logic [1:0][15:0] sram_a_rdata;
    logic [1:0]       sram_b_enable;
    logic [1:0][8:0]  sram_b_addr;
    logic [1:0][15:0] sram_b_rdata;

    histogram_engine u_histogram_engine (
      .clk             (group_clk[g]),
      .rst_n           (core_rst_sync_n),
      .test_enable     (scan_enable),
      .event_valid     (event_valid[g]),
      .event_bin       (event_bin[g]),
      .group_active    (group_active[g]),
      .accumulate_bank (accumulate_bank[g]),
      .clear_start     (clear_start),
      .drain_read      (drain_read[g]),
      .drain_addr      (drain_addr),
      .drain_valid     (drain_valid[g]),
      .drain_data      (drain_data[g]),
      .sram_a_enable   (sram_a_enable),
      .sram_a_write    (sram_a_write),
      .sram_a_addr     (sram_a_addr),
      .sram_a_wdata    (sram_a_wdata),
      .sram_b_enable   (sram_b_enable),
      .sram_b_addr     (sram_b_addr),
      .sram_b_rdata    (sram_b_rdata)
    );

    for (genvar m = 0; m < 2; m++) begin : g_macro
      sram_512x16_2p u_sram (
        .clk           (group_clk[g]),
        .a_enable      (sram_a_enable[m]),
        .a_write       (sram_a_write[m]),
        .a_addr        (sram_a_addr[m]),
        .a_wdata       (sram_a_wdata[m]),
        .a_rdata       (sram_a_rdata[m]),
        .b_enable      (sram_b_enable[m]),
        .b_addr        (sram_b_addr[m]),
        .b_rdata       (sram_b_rdata[m]),
        .bist_enable   (bist_enable),
        .bist_a_enable (bist_a_enable),
        .bist_a_write  (bist_a_write),
        .bist_a_read   (bist_a_read),
        .bist_a_addr   (bist_a_addr),
        .bist_a_wdata  (bist_a_wdata),
        .bist_b_enable (bist_b_enable),
        .bist_b_write  (bist_b_write),
        .bist_b_read   (bist_b_read),
        .bist_b_addr   (bist_b_addr),
        .bist_b_wdata  (bist_b_wdata)
      );
    end

    mbist_compare u_mbist_compare (
      .clk         (group_clk[g]),
      .rst_n       (core_rst_sync_n),
      .test_enable (scan_enable),
      .clear       (compare_clear),
      .a_rdata     (sram_a_rdata),
      .b_rdata     (sram_b_rdata),
      .compare_a   (compare_a),
      .compare_b   (compare_b),
      .expected_a  (expected_a),
      .expected_b  (expected_b),
      .fail        (mbist_fail[4*g +: 4])
    );
  end

  mbist_controller u_mbist_controller (
    .clk           (core_clk),
    .gated_clk     (mbist_clk),
    .rst_n         (core_rst_sync_n),
    .test_enable   (scan_enable),
    .start_request (mbist_start_request),
    .active        (mbist_active),
    .done          (mbist_done),
    .bist_enable   (bist_enable),
    .bist_a_enable (bist_a_enable),
    .bist_a_write  (bist_a_write),
    .bist_a_read   (bist_a_read),
    .bist_a_addr   (bist_a_addr),
    .bist_a_wdata  (bist_a_wdata),
    .bist_b_enable (bist_b_enable),
    .bist_b_write  (bist_b_write),
    .bist_b_read   (bist_b_read),
    .bist_b_addr   (bist_b_addr),
    .bist_b_wdata  (bist_b_wdata),
    .compare_clear (compare_clear),
    .compare_a     (compare_a),
    .compare_b     (compare_b),
    .expected_a    (expected_a),
    .expected_b    (expected_b),
    .busy          (mbist_busy)
  );

  jtag_tap u_jtag_tap (
    .tck                 (tck),
    .trst_n              (tck_rst_n),
    .tms                 (tms),
    .tdi                 (tdi),
    .tdo                 (tdo),
    .mbist_start_request (mbist_start_request),
    .mbist_active        (mbist_active),
    .mbist_done          (mbist_done),
    .mbist_fail          (mbist_fail)
  );

  // --------------------------------------------------------------------------
  // readout
  // --------------------------------------------------------------------------
  logic        fifo_write;
  logic [17:0] fifo_wdata;
  logic [4:0]  fifo_space;
  logic        fifo_read;
  logic        fifo_read_held;
  logic [17:0] fifo_rdata;
  logic        fifo_empty;

  readout_drain u_readout_drain (
    .clk                (drain_clk),
    .rst_n              (core_rst_sync_n),
    .test_enable        (scan_enable),
    .link_reset_in_core (link_reset_in_core),
    .drain_start        (drain_start),
    .drain_mask         (drain_mask),
    .frame_number       (frame_number),
    .drain_busy         (drain_busy),
    .drain_read         (drain_read),
    .drain_addr         (drain_addr),
    .drain_valid        (drain_valid),
    .drain_data         (drain_data),
    .response_valid     (response_valid),
    .response_header    (response_header),
    .response_data      (response_data),
    .response_taken     (response_taken),
    .fifo_write         (fifo_write),
    .fifo_wdata         (fifo_wdata),
    .fifo_space         (fifo_space),
    .lost_frames        (lost_frames),
    .busy               (drain_pipeline_busy)
  );

  async_fifo #(
    .WIDTH      (18),
    .DEPTH_BITS (4)
  ) u_async_fifo (
    .write_clk         (core_clk),
    .write_gated_clk   (drain_clk),
    .write_rst_n       (core_rst_sync_n),
    .write_clear       (link_reset_in_core),
    .write_test_enable (scan_enable),
    .write_enable      (fifo_write),
    .write_data        (fifo_wdata),
    .write_space       (fifo_space),
    .read_clk          (link_clk_muxed),
    .read_gated_clk    (link_gated_clk),
    .read_rst_n        (link_rst_sync_n),
    .read_clear        (core_reset_in_link),
    .read_enable       (fifo_read),
    .read_held         (fifo_read_held),
    .read_data         (fifo_rdata),
    .read_empty        (fifo_empty),
    .read_busy         (fifo_read_busy)
  );

  readout_link u_readout_link (
    .clk                (link_clk_muxed),
    .gated_clk          (link_gated_clk),
    .rst_n              (link_rst_sync_n),
    .test_enable        (scan_enable),
    .core_reset_in_link (core_reset_in_link),
    .fifo_empty         (fifo_empty),
    .fifo_data          (fifo_rdata),
    .fifo_read          (fifo_read),
    .readout_data       (readout_data),
    .readout_valid      (readout_valid),
    .readout_clk        (readout_clk),
    .word_held          (fifo_read_held),
    .busy               (readout_busy)
  );

endmodule
