{
  "top": "milksnake",
  "files": [
    "rtl/milksnake_sync.sv",
    "rtl/milksnake_reset_sync.sv",
    "rtl/milksnake_clock_gate.sv",
    "rtl/milksnake_sram_512x64.sv",
    "rtl/milksnake_sram_512x32.sv",
    "rtl/milksnake_sram_512x16.sv",
    "rtl/milksnake_sram_64x64.sv",
    "rtl/milksnake_stream_control.sv",
    "rtl/milksnake_line_buffer.sv",
    "rtl/milksnake_window.sv",
    "rtl/milksnake_template_match.sv",
    "rtl/milksnake_interpolator.sv",
    "rtl/milksnake_lane.sv",
    "rtl/milksnake_modulator.sv",
    "rtl/milksnake_core.sv",
    "rtl/milksnake_phase.sv",
    "rtl/milksnake_counters.sv",
    "rtl/milksnake_table_port.sv",
    "rtl/milksnake_registers.sv",
    "rtl/milksnake_axi_slave.sv",
    "rtl/milksnake.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "core_clk", "period_ns": 8.474, "target_ns": 8.474},
    {"port": "s_axi_aclk", "period_ns": 16.948, "target_ns": 16.948}
  ],
  "reset": {"port": "core_rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "s_axi_aresetn", "active": "low", "sync": false}],
  "bench": {
    "top": "milksnake_tb",
    "files": [
      "model/milksnake_model.sv",
      "tb/milksnake_tb_pkg.sv",
      "tb/milksnake_images_pkg.sv",
      "tb/milksnake_axi_master.sv",
      "tb/milksnake_pixel_source.sv",
      "tb/milksnake_pulse_monitor.sv",
      "tb/milksnake_tb.sv"
    ],
    "inc": ["tb"],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload +seed=1",
      "+test=stalls +seed=2",
      "+test=templates +seed=3",
      "+test=curve_edges +seed=4",
      "+test=saturation +seed=5",
      "+test=random +seed=6",
      "+test=tables +seed=7",
      "+test=counters +seed=8",
      "+test=axi +seed=9",
      "+test=core_reset +seed=10 +then=reset_events",
      "+test=axi_reset +seed=11",
      "+test=reset_length +seed=12"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/milksnake_model.sv",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_1P_512x32_c2_bm_bist",
    "RM_IHPSG13_1P_512x16_c2_bm_bist",
    "RM_IHPSG13_1P_64x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {"config": "flow/settings.tcl", "sdc": ["constraints/func.sdc"]},
  "goal": {"figure": "cells", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
