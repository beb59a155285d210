{
  "top": "sydney_sre",
  "files": [
    "rtl/sre_solver_pkg.sv",
    "rtl/sre_ahb_regs.sv",
    "rtl/sre_clock_gate.sv",
    "rtl/sre_gated_register.sv",
    "rtl/sre_gated_reset_register.sv",
    "rtl/sre_sync.sv",
    "rtl/sre_config_cdc.sv",
    "rtl/sre_status_cdc.sv",
    "rtl/sre_ahb.sv",
    "rtl/sre_focal_reciprocal.sv",
    "rtl/sre_fp32_add.sv",
    "rtl/sre_fp32_div.sv",
    "rtl/sre_fp32_from_int.sv",
    "rtl/sre_fp32_less.sv",
    "rtl/sre_multiplier.sv",
    "rtl/sre_fp32_mul.sv",
    "rtl/sre_fp32_to_fixed.sv",
    "rtl/sre_normeq.sv",
    "rtl/sre_rect_out.sv",
    "rtl/sre_remap.sv",
    "rtl/sre_reset_sync.sv",
    "rtl/sre_residual_argmin_stage.sv",
    "rtl/sre_residual_argmin.sv",
    "rtl/sre_residual_fit.sv",
    "rtl/sre_residual_lane_group.sv",
    "rtl/sre_residual_lanes.sv",
    "rtl/sre_residual_merge.sv",
    "rtl/sre_residual_sequencer.sv",
    "rtl/sre_sram_512x32.sv",
    "rtl/sre_residual_store.sv",
    "rtl/sre_residual_texture.sv",
    "rtl/sre_residual.sv",
    "rtl/sre_rowcoef.sv",
    "rtl/sre_sequencer.sv",
    "rtl/sre_solver_program.sv",
    "rtl/sre_solver.sv",
    "rtl/sre_window.sv",
    "rtl/sydney_sre.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 9.615,
      "target_ns": 9.615
    },
    {
      "port": "HCLK",
      "period_ns": 16.666,
      "target_ns": 16.666
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "HRESETn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "sydney_sre_tb",
    "files": [
      "model/sre_model_pkg.sv",
      "tb/models/sky130_fd_sc_hd__sdlclkp_4.sv",
      "tb/models/sky130_fd_sc_hd__mux2_1.sv",
      "tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.sv",
      "tb/sydney_sre_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=identity",
      "+test=rotated",
      "+test=guards",
      "+test=envelope",
      "+test=core_reset",
      "+test=hreset",
      "+test=both_resets",
      "+test=blanking",
      "+test=ahb",
      "+test=restart",
      "+test=frame_end"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/sre_model_pkg.sv",
  "macros": [
    "sky130_sram_2kbyte_1rw1r_32x512_8"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/func.sdc",
      "constraints/shift.sdc"
    ]
  },
  "goal": {
    "figure": "bench_strips_measured_pct",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
