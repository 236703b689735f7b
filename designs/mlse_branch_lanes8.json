{
  "top": "mlse_branch",
  "files": [
    "rtl/common/mlse_pkg.sv",
    "rtl/common/mlse_sync.sv",
    "rtl/ihp/mlse_clock_gate.sv",
    "rtl/ihp/mlse_sram_2p256x32.sv",
    "rtl/common/mlse_tap_store.sv",
    "rtl/common/mlse_predictor.sv",
    "rtl/common/mlse_tap_hold.sv",
    "rtl/common/mlse_lms.sv",
    "rtl/common/mlse_branch.sv"
  ],
  "inc": [],
  "defines": [
    "MLSE_LANES=8"
  ],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 7.3,
      "target_ns": 7.3
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "mlse_tb",
    "files": [
      "rtl/common/mlse_reset_sync.sv",
      "rtl/ihp/mlse_sram_1p256x64.sv",
      "rtl/common/mlse_sample_buffer.sv",
      "rtl/common/mlse_ahb_regs.sv",
      "rtl/common/mlse_config_cdc.sv",
      "rtl/common/mlse_sequencer.sv",
      "rtl/common/mlse_combiner.sv",
      "rtl/common/mlse_acs.sv",
      "rtl/common/mlse_survivor.sv",
      "rtl/common/mlse_decision_queue.sv",
      "rtl/common/mlse_top.sv",
      "tb/mlse_tb_pkg.sv",
      "tb/mlse_tb_clocks.sv",
      "tb/mlse_tb_fabric.sv",
      "tb/mlse_tb.sv"
    ],
    "inc": [],
    "defines": [
      "MLSE_LANES=8"
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 20,
    "instance": "dut.u_branch0",
    "plusargs": [
      "+test=workload",
      "+test=training",
      "+test=overflow",
      "+test=backpressure",
      "+test=registers",
      "+test=reset_core",
      "+test=reset_fe",
      "+test=reset_fabric",
      "+test=reset_min",
      "+test=reset_sweep",
      "+test=midrun",
      "+test=frames"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/mlse_model.py",
  "macros": [
    "RM_IHPSG13_2P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/mlse_branch.cfg.tcl",
    "sdc": [
      "constraints/mlse_branch.func.sdc"
    ]
  },
  "goal": {
    "figure": "cells",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
