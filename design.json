{
  "top": "binned_demosaic",
  "files": [
    "rtl/reset_synchronizer.v",
    "rtl/clock_gate.v",
    "rtl/line_memory.v",
    "rtl/line_buffer_controller.v",
    "rtl/vertical_resampler.v",
    "rtl/horizontal_resampler.v",
    "rtl/edge_demosaic.v",
    "rtl/configuration_shadow.v",
    "rtl/pixel_domain.v",
    "rtl/register_bank.v",
    "rtl/output_stage.v",
    "rtl/binned_demosaic.v"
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
      "model/binned_demosaic_model.sv",
      "tb/binned_demosaic_tb.sv"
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
      "+test=disable"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/binned_demosaic_model.sv",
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
