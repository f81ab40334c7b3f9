{
  "top": "brb_top",
  "files": [
    "rtl/brb_pkg.sv",
    "rtl/brb_lane_pkg.sv",
    "rtl/brb_lane_layout_pkg.sv",
    "rtl/brb_clock_gate.sv",
    "rtl/brb_sync.sv",
    "rtl/brb_reset_sync.sv",
    "rtl/brb_sram_256x128.sv",
    "rtl/brb_regfile_128x64.sv",
    "rtl/brb_frontend.sv",
    "rtl/brb_frontend_beat_buffer.sv",
    "rtl/brb_frontend_dilate.sv",
    "rtl/brb_frontend_dispatch.sv",
    "rtl/brb_frontend_framing.sv",
    "rtl/brb_frontend_receive.sv",
    "rtl/brb_frontend_sequence.sv",
    "rtl/brb_frontend_stream.sv",
    "rtl/brb_frontend_weight.sv",
    "rtl/brb_lane.sv",
    "rtl/brb_lane_blend.sv",
    "rtl/brb_lane_blend_ctrl.sv",
    "rtl/brb_lane_div_step.sv",
    "rtl/brb_lane_divider.sv",
    "rtl/brb_lane_fill.sv",
    "rtl/brb_lane_fill_ctrl.sv",
    "rtl/brb_lane_input.sv",
    "rtl/brb_lane_land.sv",
    "rtl/brb_lane_mean.sv",
    "rtl/brb_lane_memory.sv",
    "rtl/brb_lane_output.sv",
    "rtl/brb_lane_phase.sv",
    "rtl/brb_lane_pull_sum.sv",
    "rtl/brb_lane_pull_upper.sv",
    "rtl/brb_top.sv",
    "rtl/brb_top_gather.sv",
    "rtl/brb_top_gather_lane.sv",
    "rtl/brb_top_output_slice.sv",
    "rtl/brb_top_reg_bridge.sv",
    "rtl/brb_top_reg_file.sv",
    "rtl/brb_top_reset.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "reg_clk",
      "period_ns": 5.0,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "brb_tb",
    "files": [
      "tb/brb_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 20,
    "plusargs": [
      "+case=workload +figures",
      "+case=workload +ready=random +gaps=random +poll_status +seed=3",
      "+case=order +ready=random +seed=5",
      "+case=content +gaps=random +seed=11",
      "+case=error_mask +poll_status +regmap +frame_errors +error_mask +seed=2",
      "+case=config +ready=random +seed=7",
      "+case=core_reset +first_access=1 +seed=4",
      "+case=workload +core_resets=6 +seed=6",
      "+case=reg_reset +reg_resets=4 +ready=random +seed=8",
      "+case=workload +core_resets=6 +both +seed=9 +reg_period_ns=4.97",
      "+case=rounding +ready=random +seed=12",
      "+case=lane_phases +ready=stalls +offer_in_reset +first_access=3 +seed=13"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "model/brb_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeregfile_128x64",
    "brb_frontend",
    "brb_lane"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/brb_top/config.mk",
    "sdc": [
      "constraints/brb_top.sdc"
    ]
  },
  "goal": {
    "figure": "bench_pixels_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  },
  "more_resets": [
    {
      "port": "reg_rst_n",
      "active": "low",
      "sync": false
    }
  ]
}
