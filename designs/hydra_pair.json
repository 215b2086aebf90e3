{
  "top": "hydra_pair",
  "files": [
    "rtl/hydra_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/macro_clock_gate.sv",
    "rtl/reset_sync.sv",
    "rtl/stream_port.sv",
    "rtl/lite_slave.sv",
    "rtl/csr.sv",
    "rtl/backend_ctrl.sv",
    "rtl/lb_ram.sv",
    "rtl/line_buffer.sv",
    "rtl/window.sv",
    "rtl/hessian_scale.sv",
    "rtl/hessian.sv",
    "rtl/centroid_divider.sv",
    "rtl/peak_list.sv",
    "rtl/length_angle.sv",
    "rtl/pairing.sv",
    "rtl/tracker_lane.sv",
    "rtl/tracker.sv",
    "rtl/fifo_ram.sv",
    "rtl/axis_divider.sv",
    "rtl/interpolator.sv",
    "rtl/warp.sv",
    "rtl/region_ram.sv",
    "rtl/region.sv",
    "rtl/axi_port.sv",
    "rtl/hydra_sme.sv",
    "rtl/hydra_pair.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.9375,
      "target_ns": 0.9375
    },
    {
      "port": "lite_clk",
      "period_ns": 1.875,
      "target_ns": 1.875
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "lite_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "hydra_pair_tb",
    "files": [
      "tb/frame_store.sv",
      "tb/hydra_pair_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 30,
    "plusargs": [
      "+test=pair",
      "+test=pair_upstream",
      "+test=pair_tracking",
      "+test=pair_sizes",
      "+test=pair_crowd"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/hydra_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram7_256x256",
    "fakeregfile_128x64",
    "hydra_sme"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/hydra_pair.sdc"
    ]
  },
  "goal": {
    "figure": "bench_pixel_rate_mpix_s",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}