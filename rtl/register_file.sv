// ============================================================================
// register_file.sv : configuration and status registers
// ============================================================================
module register_file #(
  parameter int HISTORY_DEPTH = 16
) (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            test_enable,
  input  logic            command_valid,
  input  logic            command_write,
  input  logic [7:0]      command_addr,
  input  logic [15:0]     command_data,
  input  logic            link_reset_in_core,
  output logic            response_valid,
  output logic [15:0]     response_header,
  output logic [15:0]     response_data,
  input  logic            response_taken,
  output logic            run,
  output logic            ambient_clear,
  output logic            counters_clear,
  output logic [5:0]      group_enable_request,
  output logic [15:0]     shot_period,
  output logic [15:0]     frame_shots,
  output logic            strobe_enable,
  output logic [3:0]      strobe_width,
  output logic [5:0][4:0] window,
  output logic [5:0][2:0] threshold,
  input  logic [7:0]      frame_number,
  input  logic [5:0]      group_enable,
  input  logic            running,
  input  logic            clearing,
  input  logic            draining,
  input  logic            mbist_active,
  input  logic            mbist_done,
  input  logic [23:0]     mbist_fail,
  input  logic [15:0]     lost_frames,
  input  logic [15:0]     drop_age_count,
  input  logic [15:0]     drop_range_count,
  input  logic [15:0]     drop_busy_count,
  input  logic [15:0]     event_count,
  output logic [5:0]      ambient_select,
  output logic            ambient_load,
  input  logic [23:0]     ambient_count,
  output logic            busy
);

  import lrc_pkg::*;

  // reset values
  localparam logic [4:0]  WINDOW_RESET      = (HISTORY_DEPTH < 8) ? 5'(HISTORY_DEPTH) : 5'd8;
  localparam logic [2:0]  THRESHOLD_RESET   = 3'd2;
  localparam logic [5:0]  GROUP_MASK_RESET  = 6'h3F;
  localparam logic [15:0] SHOT_PERIOD_RESET = 16'd256;
  localparam logic [15:0] FRAME_SHOTS_RESET = 16'd16;
  localparam logic [3:0]  STROBE_RESET      = 4'd4;

  // --------------------------------------------------------------------------
  // address decode
  // --------------------------------------------------------------------------
  logic       write_command;
  logic       read_command;
  logic       address_config;
  logic       address_status;
  logic       address_group;
  logic       address_ambient;
  logic       address_known;
  logic [5:0] address_pixel;

  assign write_command   = command_valid & command_write;
  assign read_command    = command_valid & ~command_write;
  assign address_config  = (command_addr <= REG_LASER);
  assign address_group   = (command_addr[7:3] == 5'b00010) & (command_addr[2:0] < 3'd6);
  assign address_status  = ((command_addr >= REG_STATUS) & (command_addr <= REG_BAD_COMMANDS))
                         | ((command_addr >= REG_MBIST_STATUS) & (command_addr <= REG_MBIST_FAIL_HI));
  assign address_ambient = (command_addr >= REG_AMBIENT) & (command_addr < REG_AMBIENT + 8'(2 * NUM_PIXELS));
  assign address_known   = address_config | address_group | address_status | address_ambient;
  assign address_pixel   = 6'(command_addr[7:1] - REG_AMBIENT[7:1]);

  // --------------------------------------------------------------------------
  // configuration registers
  // --------------------------------------------------------------------------
  logic       write_control;
  logic       write_group_enable;
  logic       write_shot_period;
  logic       write_frame_shots;
  logic       write_laser;
  logic [5:0] write_group_config;

  assign write_control      = write_command & (command_addr == REG_CONTROL);
  assign write_group_enable = write_command & (command_addr == REG_GROUP_ENABLE);
  assign write_shot_period  = write_command & (command_addr == REG_SHOT_PERIOD);
  assign write_frame_shots  = write_command & (command_addr == REG_FRAME_SHOTS);
  assign write_laser        = write_command & (command_addr == REG_LASER);

  logic control_write_clk;
  logic group_enable_clk;
  logic shot_period_clk;
  logic frame_shots_clk;
  logic laser_clk;

  clock_gate u_control_write_gate (
    .clk         (clk),
    .enable      (write_control),
    .test_enable (test_enable),
    .gated_clk   (control_write_clk)
  );

  clock_gate u_group_enable_gate (
    .clk         (clk),
    .enable      (write_group_enable),
    .test_enable (test_enable),
    .gated_clk   (group_enable_clk)
  );

  clock_gate u_shot_period_gate (
    .clk         (clk),
    .enable      (write_shot_period),
    .test_enable (test_enable),
    .gated_clk   (shot_period_clk)
  );

  clock_gate u_frame_shots_gate (
    .clk         (clk),
    .enable      (write_frame_shots),
    .test_enable (test_enable),
    .gated_clk   (frame_shots_clk)
  );

  clock_gate u_laser_gate (
    .clk         (clk),
    .enable      (write_laser),
    .test_enable (test_enable),
    .gated_clk   (laser_clk)
  );

  always_ff @(posedge control_write_clk or negedge rst_n) begin
    if (!rst_n) begin
      run <= 1'b0;
    end else begin
      run <= command_data[0];
    end
  end

  always_ff @(posedge group_enable_clk or negedge rst_n) begin
    if (!rst_n) begin
      group_enable_request <= GROUP_MASK_RESET;
    end else begin
      group_enable_request <= command_data[5:0];
    end
  end

  always_ff @(posedge shot_period_clk or negedge rst_n) begin
    if (!rst_n) begin
      shot_period <= SHOT_PERIOD_RESET;
    end else begin
      shot_period <= command_data;
    end
  end

  always_ff @(posedge frame_shots_clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_shots <= FRAME_SHOTS_RESET;
    end else begin
      frame_shots <= command_data;
    end
  end

  always_ff @(posedge laser_clk or negedge rst_n) begin
    if (!rst_n) begin
      strobe_enable <= 1'b0;
      strobe_width  <= STROBE_RESET;
    end else begin
      strobe_enable <= command_data[0];
      strobe_width  <= command_data[7:4];
    end
  end

  // self-clearing controls
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ambient_clear  <= 1'b0;
      counters_clear <= 1'b0;
    end else begin
      ambient_clear  <= write_control & command_data[1];
      counters_clear <= write_control & command_data[2];
    end
  end

  // group configuration
  for (genvar g = 0; g < 6; g++) begin : g_group_config
    logic       config_clk;
    logic [4:0] window_value;
    logic [2:0] threshold_value;

    assign write_group_config[g] = write_command & (command_addr == REG_GROUP_CONFIG + 8'(g));

    clock_gate u_config_gate (
      .clk         (clk),
      .enable      (write_group_config[g]),
      .test_enable (test_enable),
      .gated_clk   (config_clk)
    );

    always_ff @(posedge config_clk or negedge rst_n) begin
      if (!rst_n) begin
        window_value    <= WINDOW_RESET;
        threshold_value <= THRESHOLD_RESET;
      end else begin
        window_value    <= command_data[4:0];
        threshold_value <= command_data[10:8];
      end
    end

    assign window[g]    = window_value;
    assign threshold[g] = threshold_value;
  end

  // --------------------------------------------------------------------------
  // read requests
  // --------------------------------------------------------------------------
  // A read is accepted in cycle C when none is outstanding. The ambient
  // counter is selected from cycle C+1 and pixel_capture registers its
  // multiplexer in two stages, at edges C+2 and C+3, so the value and
  // header are sampled at edge C+4. A reset of the link side cancels the
  // read at any stage.
  logic       read_busy;
  logic       read_accept;
  logic       read_drop;
  logic [2:0] read_stage;
  logic       read_clk;
  logic [7:0] read_addr;

  assign read_busy   = (read_stage != 3'b000) | response_valid;
  assign read_accept = read_command & ~read_busy;
  assign read_drop   = read_command & read_busy;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_stage <= 3'b000;
    end else if (link_reset_in_core) begin
      read_stage <= 3'b000;
    end else begin
      read_stage <= {read_stage[1:0], read_accept};
    end
  end

  clock_gate u_read_gate (
    .clk         (clk),
    .enable      (read_accept),
    .test_enable (test_enable),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_addr <= 8'h00;
    end else begin
      read_addr <= command_addr;
    end
  end

  // ambient counter select
  logic select_clk;

  clock_gate u_select_gate (
    .clk         (clk),
    .enable      (read_accept & address_ambient),
    .test_enable (test_enable),
    .gated_clk   (select_clk)
  );

  always_ff @(posedge select_clk or negedge rst_n) begin
    if (!rst_n) begin
      ambient_select <= 6'd0;
    end else begin
      ambient_select <= address_pixel;
    end
  end

  // The read address and the ambient select hold from edge C+1 until the
  // response is sampled at C+4, so the constraints give their paths to the
  // response two cycles (paths_core.tcl). This assertion checks the hold in
  // every bench run.
  read_hold: assert property (@(posedge clk) disable iff (!rst_n)
    (read_stage[1] | read_stage[2]) |-> ($stable(read_addr) && $stable(ambient_select)));

  // --------------------------------------------------------------------------
  // ambient snapshots
  // --------------------------------------------------------------------------
  // Each pixel keeps its own snapshot of counter bits [23:16], taken when its
  // AMBIENT_LO is read.
  logic                       read_sample;
  logic                       read_ambient;
  logic                       read_group;
  logic [NUM_PIXELS-1:0][7:0] snapshot;
  logic [7:0]                 snapshot_selected;

  assign read_sample  = read_stage[2] & ~link_reset_in_core;
  assign read_ambient = (read_addr >= REG_AMBIENT) & (read_addr < REG_AMBIENT + 8'(2 * NUM_PIXELS));
  assign read_group   = (read_addr[7:3] == 5'b00010) & (read_addr[2:0] < 3'd6);
  assign ambient_load = read_ambient & (read_stage[0] | read_stage[1]);

  for (genvar p = 0; p < NUM_PIXELS; p++) begin : g_snapshot
    logic       snapshot_clk;
    logic [7:0] snapshot_value;

    clock_gate u_snapshot_gate (
      .clk         (clk),
      .enable      (read_sample & read_ambient & ~read_addr[0] & (ambient_select == 6'(p))),
      .test_enable (test_enable),
      .gated_clk   (snapshot_clk)
    );

    always_ff @(posedge snapshot_clk or negedge rst_n) begin
      if (!rst_n) begin
        snapshot_value <= 8'h00;
      end else begin
        snapshot_value <= ambient_count[23:16];
      end
    end

    assign snapshot[p] = snapshot_value;
  end

  always_comb begin
    snapshot_selected = 8'h00;
    for (int p = 0; p < NUM_PIXELS; p++) begin
      if (ambient_select == 6'(p)) begin
        snapshot_selected = snapshot[p];
      end
    end
  end

  // --------------------------------------------------------------------------
  // bad commands
  // --------------------------------------------------------------------------
  // Reads dropped because one is outstanding and writes to unknown
  // addresses, saturating, cleared only by the core reset.
  logic        bad_command;
  logic        bad_clk;
  logic [15:0] bad_commands;

  assign bad_command = read_drop | (write_command & ~address_known);

  clock_gate u_bad_gate (
    .clk         (clk),
    .enable      (bad_command),
    .test_enable (test_enable),
    .gated_clk   (bad_clk)
  );

  always_ff @(posedge bad_clk or negedge rst_n) begin
    if (!rst_n) begin
      bad_commands <= 16'h0000;
    end else if (bad_commands != 16'hFFFF) begin
      bad_commands <= bad_commands + 16'h0001;
    end
  end

  // --------------------------------------------------------------------------
  // read multiplexer
  // --------------------------------------------------------------------------
  logic [15:0] register_value;
  logic [15:0] group_value;

  always_comb begin
    group_value = 16'h0000;
    for (int g = 0; g < 6; g++) begin
      if (read_addr[2:0] == 3'(g)) begin
        group_value = {5'b00000, threshold[g], 3'b000, window[g]};
      end
    end
  end

  always_comb begin
    case (read_addr)
      REG_ID:            register_value = CHIP_ID;
      REG_CONTROL:       register_value = {15'h0000, run};
      REG_GROUP_ENABLE:  register_value = {10'h000, group_enable_request};
      REG_SHOT_PERIOD:   register_value = shot_period;
      REG_FRAME_SHOTS:   register_value = frame_shots;
      REG_LASER:         register_value = {8'h00, strobe_width, 3'b000, strobe_enable};
      REG_STATUS:        register_value = {frame_number, 4'h0, mbist_active, draining, clearing, running};
      REG_LOST_FRAMES:   register_value = lost_frames;
      REG_DROP_AGE:      register_value = drop_age_count;
      REG_DROP_RANGE:    register_value = drop_range_count;
      REG_DROP_BUSY:     register_value = drop_busy_count;
      REG_EVENTS:        register_value = event_count;
      REG_BAD_COMMANDS:  register_value = bad_commands;
      REG_MBIST_STATUS:  register_value = {13'h0000, mbist_active, |mbist_fail, mbist_done};
      REG_MBIST_FAIL_LO: register_value = mbist_fail[15:0];
      REG_MBIST_FAIL_HI: register_value = {8'h00, mbist_fail[23:16]};
      default:           register_value = 16'h0000;
    endcase
    if (read_group) begin
      register_value = group_value;
    end
    if (read_ambient) begin
      register_value = read_addr[0] ? {8'h00, snapshot_selected} : ambient_count[15:0];
    end
  end

  // --------------------------------------------------------------------------
  // response
  // --------------------------------------------------------------------------
  logic response_clk;

  clock_gate u_response_gate (
    .clk         (clk),
    .enable      (read_sample),
    .test_enable (test_enable),
    .gated_clk   (response_clk)
  );

  always_ff @(posedge response_clk or negedge rst_n) begin
    if (!rst_n) begin
      response_header <= 16'h0000;
      response_data   <= 16'h0000;
    end else begin
      response_header <= {PACKET_REGISTER, frame_number, group_enable};
      response_data   <= register_value;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      response_valid <= 1'b0;
    end else if (link_reset_in_core) begin
      response_valid <= 1'b0;
    end else if (read_stage[2]) begin
      response_valid <= 1'b1;
    end else if (response_taken) begin
      response_valid <= 1'b0;
    end
  end

  // --------------------------------------------------------------------------
  // work in progress, for the register clock gate
  // --------------------------------------------------------------------------
  assign busy = ambient_clear
              | counters_clear
              | (|read_stage)
              | response_valid;

endmodule
