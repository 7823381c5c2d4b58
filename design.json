{
  "top": "sueca_dsr",
  "files": [
    "rtl/dsr_pkg.sv",
    "rtl/dsr_beat_pipe.sv",
    "rtl/dsr_clock_gate.sv",
    "rtl/dsr_clock_mux.sv",
    "rtl/dsr_collector.sv",
    "rtl/dsr_crossbar.sv",
    "rtl/dsr_header_path.sv",
    "rtl/dsr_intake.sv",
    "rtl/dsr_lane_decode.sv",
    "rtl/dsr_merge.sv",
    "rtl/dsr_mode_table.sv",
    "rtl/dsr_plane_eval.sv",
    "rtl/dsr_reset_sync.sv",
    "rtl/dsr_return.sv",
    "rtl/dsr_ring.sv",
    "rtl/dsr_sram_256x128.sv",
    "rtl/dsr_sram_64x256.sv",
    "rtl/dsr_sync.sv",
    "rtl/dsr_write_port.sv",
    "rtl/sueca_dsr.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "ring_clk",
      "period_ns": 5.0,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "tb_sueca_dsr",
    "files": [
      "sim/fakeram_256x128.sv",
      "sim/fakeram7_64x256.sv",
      "model/dsr_model_pkg.sv",
      "tb/dsr_stim_pkg.sv",
      "tb/tb_sueca_dsr.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/100fs",
    "plusargs": [
      "+test=workload",
      "+test=conflict",
      "+test=writes",
      "+test=credits",
      "+test=modes",
      "+test=ring",
      "+test=core_reset",
      "+test=ring_reset",
      "+test=reset_sweep",
      "+test=random +seed=1",
      "+test=random +seed=2"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/dsr_model_pkg.sv",
  "macros": [
    "fakeram_256x128",
    "fakeram7_64x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/sueca_dsr_func.sdc",
      "constraints/sueca_dsr_shift.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
