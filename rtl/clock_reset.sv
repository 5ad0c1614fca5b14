// ============================================================================
// clock_reset.sv : reset synchronizers and link test clock mux
// ============================================================================
module clock_reset (
  input  logic core_clk,
  input  logic link_clk,
  input  logic tck,
  input  logic core_rst_n,
  input  logic link_rst_n,
  input  logic trst_n,
  input  logic test_mode,
  output logic link_clk_muxed,
  output logic core_rst_sync_n,
  output logic link_rst_sync_n,
  output logic tck_rst_n,
  output logic link_reset_in_core,
  output logic core_reset_in_link
);

  // --------------------------------------------------------------------------
  // link test clock mux
  // --------------------------------------------------------------------------
  // In scan the link domain shifts on the core clock pad. The mux is a kit
  // cell with a fixed instance name, so that the constraints can take the
  // forwarded readout clock from its output.
  sg13g2_mux2_2 u_link_clock_mux (
    .A0 (link_clk),
    .A1 (core_clk),
    .S  (test_mode),
    .X  (link_clk_muxed)
  );

  // --------------------------------------------------------------------------
  // reset synchronizers
  // --------------------------------------------------------------------------
  // Each reset is asserted at once and released on the second edge of its
  // own clock. In test mode the pins drive the resets directly, since the
  // synchronizer flops are not on a scan chain.
  logic core_release;
  logic link_release;
  logic tck_release;

  sync_cell u_core_sync (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .d     (1'b1),
    .q     (core_release)
  );

  sync_cell u_link_sync (
    .clk   (link_clk_muxed),
    .rst_n (link_rst_n),
    .d     (1'b1),
    .q     (link_release)
  );

  sync_cell u_tck_sync (
    .clk   (tck),
    .rst_n (trst_n),
    .d     (1'b1),
    .q     (tck_release)
  );

  assign core_rst_sync_n = test_mode ? core_rst_n : core_release;
  assign link_rst_sync_n = test_mode ? link_rst_n : link_release;
  assign tck_rst_n       = test_mode ? trst_n : tck_release;

  // --------------------------------------------------------------------------
  // resets seen across the crossing
  // --------------------------------------------------------------------------
  // Each domain sees the other domain's synchronized reset through two flops
  // of its own clock, assertion and release alike. The flops reset to the
  // asserted state, so a domain leaving reset treats the other side as in
  // reset until it has seen it running.
  logic link_running_in_core;
  logic core_running_in_link;

  sync_cell u_link_in_core_sync (
    .clk   (core_clk),
    .rst_n (core_rst_sync_n),
    .d     (link_release),
    .q     (link_running_in_core)
  );

  sync_cell u_core_in_link_sync (
    .clk   (link_clk_muxed),
    .rst_n (link_rst_sync_n),
    .d     (core_release),
    .q     (core_running_in_link)
  );

  assign link_reset_in_core = test_mode ? ~link_rst_n : ~link_running_in_core;
  assign core_reset_in_link = test_mode ? ~core_rst_n : ~core_running_in_link;

endmodule
