{
  "top": "erding_lrc",
  "files": [
    "rtl/lrc_pkg.sv",
    "rtl/sync_cell.sv",
    "rtl/clock_gate.sv",
    "rtl/clock_reset.sv",
    "rtl/pixel_capture.sv",
    "rtl/coincidence_group.sv",
    "rtl/converter_allocator.sv",
    "rtl/erding_tdc.sv",
    "rtl/event_binner.sv",
    "rtl/sram_512x16_2p.sv",
    "rtl/histogram_engine.sv",
    "rtl/mbist_compare.sv",
    "rtl/mbist_controller.sv",
    "rtl/frame_controller.sv",
    "rtl/readout_drain.sv",
    "rtl/async_fifo.sv",
    "rtl/readout_link.sv",
    "rtl/command_link.sv",
    "rtl/register_file.sv",
    "rtl/jtag_tap.sv",
    "rtl/lrc_core.sv",
    "rtl/erding_lrc.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 8.695,
      "target_ns": 8.695
    },
    {
      "port": "link_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "tck",
      "period_ns": 50.0,
      "target_ns": 50.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "link_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "trst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "erding_lrc_tb",
    "files": [
      "model/lrc_model_pkg.sv",
      "tb/erding_lrc_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=idle",
      "+test=partial",
      "+test=resets",
      "+test=reset_length",
      "+test=mbist",
      "+test=jtag",
      "+test=config",
      "+test=saturation",
      "+test=contention",
      "+test=review",
      "+test=random +seed=7"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/lrc_model_pkg.sv",
  "macros": [
    "RM_IHPSG13_2P_512x16_c2_bm_bist",
    "erding_tdc"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/settings.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_events_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}