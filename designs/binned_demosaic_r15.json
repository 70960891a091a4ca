{
  "top": "binned_demosaic",
  "files": [
    "build/grade_r15/eco/src/rtl/reset_synchronizer.v",
    "build/grade_r15/eco/src/rtl/clock_gate.v",
    "build/grade_r15/eco/src/rtl/line_memory.v",
    "build/grade_r15/eco/src/rtl/line_buffer_controller.v",
    "build/grade_r15/eco/src/rtl/vertical_resampler.v",
    "build/grade_r15/eco/src/rtl/horizontal_resampler.v",
    "build/grade_r15/eco/src/rtl/edge_demosaic.v",
    "build/grade_r15/eco/src/rtl/configuration_shadow.v",
    "build/grade_r15/eco/src/rtl/pixel_domain.v",
    "build/grade_r15/eco/src/rtl/register_bank.v",
    "build/grade_r15/eco/src/rtl/output_stage.v",
    "build/grade_r15/eco/src/rtl/binned_demosaic.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.889,
      "target_ns": 0.889
    },
    {
      "port": "axi_clk",
      "period_ns": 1.778,
      "target_ns": 1.778
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "axi_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "pwr_pix_rst_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "binned_demosaic_tb",
    "files": [
      "build/grade_r15/eco/src/model/binned_demosaic_model.sv",
      "build/grade_r15/eco/src/tb/binned_demosaic_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=patterns",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=resets",
      "+test=config",
      "+test=errors",
      "+test=axi",
      "+test=power",
      "+test=disable",
      "+test=frames",
      "+test=wide"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/grade_r15/eco/src/model/binned_demosaic_model.sv",
  "macros": [
    "fakeram7_2048x39"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_pixels_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
