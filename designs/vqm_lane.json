{
  "top": "vqm_lane",
  "files": [
    "rtl/vqm_pkg.sv",
    "rtl/vqm_clock_gate.sv",
    "rtl/vqm_sram_256x128.sv",
    "rtl/vqm_log2.sv",
    "rtl/vqm_divider.sv",
    "rtl/vqm_lane_hfilter.sv",
    "rtl/vqm_lane_linebuffer.sv",
    "rtl/vqm_lane_vfilter.sv",
    "rtl/vqm_lane_moments.sv",
    "rtl/vqm_lane_product.sv",
    "rtl/vqm_lane_terms.sv",
    "rtl/vqm_lane.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.833,
      "target_ns": 0.833
    }
  ],
  "reset": {
    "port": "rst",
    "active": "high",
    "sync": true
  },
  "more_resets": [],
  "bench": {
    "top": "murau_vqm_tb",
    "files": [
      "rtl/vqm_pkg.sv",
      "rtl/murau_vqm.sv",
      "rtl/vqm_ahb.sv",
      "rtl/vqm_clock_gate.sv",
      "rtl/vqm_dlm.sv",
      "rtl/vqm_dlm_band.sv",
      "rtl/vqm_dlm_haar.sv",
      "rtl/vqm_dlm_issue.sv",
      "rtl/vqm_dlm_mask.sv",
      "rtl/vqm_exp2.sv",
      "rtl/vqm_fifo.sv",
      "rtl/vqm_fusion.sv",
      "rtl/vqm_fusion_compress.sv",
      "rtl/vqm_fusion_form.sv",
      "rtl/vqm_fusion_loop.sv",
      "rtl/vqm_log2.sv",
      "rtl/vqm_pix_in.sv",
      "rtl/vqm_pyramid.sv",
      "rtl/vqm_regbus.sv",
      "rtl/vqm_reset_sync.sv",
      "rtl/vqm_sram_256x128.sv",
      "rtl/vqm_sram_256x64.sv",
      "rtl/vqm_sync.sv",
      "rtl/vqm_temporal.sv",
      "rtl/vqm_totals.sv",
      "tb/murau_vqm_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "instance": "dut.u_lane",
    "plusargs": [
      "+test=workload", "+test=gain"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/vqm_model.py",
  "macros": [
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/vqm_lane/config.mk",
    "sdc": [
      "constraints/vqm_lane.sdc"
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