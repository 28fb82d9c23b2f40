{
  "top": "pce",
  "files": [
    "rtl/pce_sync.sv",
    "rtl/pce_sync_clear.sv",
    "rtl/pce_reset_sync.sv",
    "rtl/pce_clock_gate.sv",
    "rtl/pce_sram_256x32.sv",
    "rtl/pce_sram_512x64.sv",
    "rtl/pce_booth_multiplier.sv",
    "rtl/pce_round.sv",
    "rtl/pce_csr_front.sv",
    "rtl/pce_register_file.sv",
    "rtl/pce_csr.sv",
    "rtl/pce_lane_scheduler.sv",
    "rtl/pce_nco.sv",
    "rtl/pce_mixer.sv",
    "rtl/pce_integrator.sv",
    "rtl/pce_tracker.sv",
    "rtl/pce_point_control.sv",
    "rtl/pce_result.sv",
    "rtl/pce.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 8.695,
      "target_ns": 8.695
    },
    {
      "port": "clk_csr",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_csr_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "pce_tb",
    "files": [
      "tb/pce_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=idle_start",
      "+test=sweep",
      "+test=partial",
      "+test=sparse",
      "+test=stall",
      "+test=gain",
      "+test=crest",
      "+test=registers",
      "+test=core_reset",
      "+test=csr_reset",
      "+test=point_queue"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/pce_model.py",
  "macros": [
    "RM_IHPSG13_1P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_512x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/pce_func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": [
      "Projeto de um multiplicador em ponto flutuante (Nishida, 2013)"
    ]
  }
}
