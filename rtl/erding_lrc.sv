// ============================================================================
// erding_lrc.sv : chip top, pad ring around the readout core
// ============================================================================
module erding_lrc (
  input  wire [35:0] pixel,
  input  wire        core_clk,
  input  wire        core_rst_n,
  input  wire        link_clk,
  input  wire        link_rst_n,
  input  wire [3:0]  cmd_data,
  input  wire        tck,
  input  wire        tms,
  input  wire        tdi,
  output wire        tdo,
  input  wire        trst_n,
  input  wire        test_mode,
  input  wire        scan_enable,
  output wire        laser_strobe,
  output wire [15:0] readout_data,
  output wire        readout_valid,
  output wire        readout_clk
);

  // core side of the pads
  wire [35:0] pixel_core;
  wire        core_clk_core;
  wire        core_rst_n_core;
  wire        link_clk_core;
  wire        link_rst_n_core;
  wire [3:0]  cmd_data_core;
  wire        tck_core;
  wire        tms_core;
  wire        tdi_core;
  wire        tdo_core;
  wire        trst_n_core;
  wire        test_mode_core;
  wire        scan_enable_core;
  wire        laser_strobe_core;
  wire [15:0] readout_data_core;
  wire        readout_valid_core;
  wire        readout_clk_core;

  // --------------------------------------------------------------------------
  // input pads
  // --------------------------------------------------------------------------
  for (genvar i = 0; i < 36; i++) begin : g_pixel
    sg13g2_IOPadIn u_pad (.pad(pixel[i]), .p2c(pixel_core[i]));
  end

  for (genvar i = 0; i < 4; i++) begin : g_cmd_data
    sg13g2_IOPadIn u_pad (.pad(cmd_data[i]), .p2c(cmd_data_core[i]));
  end

  sg13g2_IOPadIn u_pad_core_clk (.pad(core_clk), .p2c(core_clk_core));
  sg13g2_IOPadIn u_pad_core_rst_n (.pad(core_rst_n), .p2c(core_rst_n_core));
  sg13g2_IOPadIn u_pad_link_clk (.pad(link_clk), .p2c(link_clk_core));
  sg13g2_IOPadIn u_pad_link_rst_n (.pad(link_rst_n), .p2c(link_rst_n_core));
  sg13g2_IOPadIn u_pad_tck (.pad(tck), .p2c(tck_core));
  sg13g2_IOPadIn u_pad_tms (.pad(tms), .p2c(tms_core));
  sg13g2_IOPadIn u_pad_tdi (.pad(tdi), .p2c(tdi_core));
  sg13g2_IOPadIn u_pad_trst_n (.pad(trst_n), .p2c(trst_n_core));
  sg13g2_IOPadIn u_pad_test_mode (.pad(test_mode), .p2c(test_mode_core));
  sg13g2_IOPadIn u_pad_scan_enable (.pad(scan_enable), .p2c(scan_enable_core));

  // --------------------------------------------------------------------------
  // output pads
  // --------------------------------------------------------------------------
  for (genvar i = 0; i < 16; i++) begin : g_readout_data
    sg13g2_IOPadOut16mA u_pad (.pad(readout_data[i]), .c2p(readout_data_core[i]));
  end

  sg13g2_IOPadOut16mA u_pad_readout_valid (.pad(readout_valid), .c2p(readout_valid_core));
  sg13g2_IOPadOut16mA u_pad_tdo (.pad(tdo), .c2p(tdo_core));

  // The forwarded clock and the 10 pF strobe load get the strongest driver.
  sg13g2_IOPadOut30mA u_pad_readout_clk (.pad(readout_clk), .c2p(readout_clk_core));
  sg13g2_IOPadOut30mA u_pad_laser_strobe (.pad(laser_strobe), .c2p(laser_strobe_core));

  // --------------------------------------------------------------------------
  // supply pads
  // --------------------------------------------------------------------------
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_north_0 ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_north_0 ();
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_north_1 ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_north_1 ();
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_south_0 ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_south_0 ();
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_south_1 ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_south_1 ();
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_east_0 ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_east_0 ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_north ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_north ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_south ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_south ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_east ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_east ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_west ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_west ();

  // --------------------------------------------------------------------------
  // core
  // --------------------------------------------------------------------------
  lrc_core u_core (
    .core_clk      (core_clk_core),
    .core_rst_n    (core_rst_n_core),
    .link_clk      (link_clk_core),
    .link_rst_n    (link_rst_n_core),
    .tck           (tck_core),
    .trst_n        (trst_n_core),
    .tms           (tms_core),
    .tdi           (tdi_core),
    .tdo           (tdo_core),
    .test_mode     (test_mode_core),
    .scan_enable   (scan_enable_core),
    .pixel         (pixel_core),
    .cmd_data      (cmd_data_core),
    .laser_strobe  (laser_strobe_core),
    .readout_data  (readout_data_core),
    .readout_valid (readout_valid_core),
    .readout_clk   (readout_clk_core)
  );

endmodule
