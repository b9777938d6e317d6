{
  "top": "cbf_top",
  "files": [
    "rtl/cbf_pkg.sv",
    "rtl/cbf_schedule_pkg.sv",
    "rtl/cbf_ahb_regs.sv",
    "rtl/cbf_angle_unit.sv",
    "rtl/cbf_average_divider.sv",
    "rtl/cbf_clock_gate.sv",
    "rtl/cbf_config_crossing.sv",
    "rtl/cbf_cordic_direction_stage.sv",
    "rtl/cbf_cordic_pivot.sv",
    "rtl/cbf_cordic_rotate_stage.sv",
    "rtl/cbf_cordic_scale.sv",
    "rtl/cbf_event_crossing.sv",
    "rtl/cbf_feedback_cordic.sv",
    "rtl/cbf_feedback_cordic_stage.sv",
    "rtl/cbf_feedback_unit.sv",
    "rtl/cbf_gram_buffer.sv",
    "rtl/cbf_gram_lane.sv",
    "rtl/cbf_gram_rounder.sv",
    "rtl/cbf_gram_unit.sv",
    "rtl/cbf_jacobi_engine.sv",
    "rtl/cbf_register_file.sv",
    "rtl/cbf_report_stream.sv",
    "rtl/cbf_reset_sync.sv",
    "rtl/cbf_rotation_lane.sv",
    "rtl/cbf_snr_converter.sv",
    "rtl/cbf_sram_256x128.sv",
    "rtl/cbf_sram_64x256.sv",
    "rtl/cbf_sweep_sequencer.sv",
    "rtl/cbf_sync.sv",
    "rtl/cbf_tile_buffer.sv",
    "rtl/cbf_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.041,
      "target_ns": 1.041
    },
    {
      "port": "hclk",
      "period_ns": 2.5,
      "target_ns": 2.5
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "hresetn",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "cbf_tb",
    "files": [
      "tests/tb/*.sv",
      "tests/models/*.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=ahb",
      "+test=special",
      "+test=changes",
      "+test=codebooks",
      "+test=reset_both +seed=6",
      "+test=reset_fabric +seed=5",
      "+test=reset_compute +seed=4",
      "+test=traffic +seed=1 +rounds=3",
      "+test=workload",
      "+test=limits",
      "+test=full_tiles",
      "+test=tile_boundaries"
    ]
  },
  "spec": null,
  "model": "model/cbf_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram7_64x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/cbf_func.sdc"
    ]
  },
  "goal": {
    "figure": "cycles_per_group_times_k",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
