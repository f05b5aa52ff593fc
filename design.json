{
  "top": "eq_top",
  "files": [
    "rtl/eq_top.sv",
    "rtl/eq_sample_distributor.sv",
    "rtl/eq_path_broadcast.sv",
    "rtl/eq_reorder_buffer.sv",
    "rtl/eq_sram_256x64.sv",
    "rtl/eq_ring_node.sv",
    "rtl/eq_ring_registers.sv",
    "rtl/eq_core_control.sv",
    "rtl/eq_status.sv",
    "rtl/eq_mbist_controller.sv",
    "rtl/eq_tap.sv",
    "rtl/eq_sync.sv",
    "rtl/eq_partition.sv",
    "rtl/eq_partition_control.sv",
    "rtl/eq_frame_scales.sv",
    "rtl/eq_tap_generator.sv",
    "rtl/eq_phasor_table.sv",
    "rtl/eq_gram.sv",
    "rtl/eq_lane_bank.sv",
    "rtl/eq_lane.sv",
    "rtl/eq_output_stage.sv",
    "rtl/eq_sram_256x32.sv",
    "rtl/eq_sram_256x128.sv",
    "rtl/eq_cholesky.sv",
    "rtl/eq_rsqrt.sv",
    "rtl/eq_rsqrt_table.sv",
    "rtl/eq_substitution.sv",
    "rtl/eq_scale.sv",
    "rtl/eq_round_sat.sv",
    "rtl/eq_saturate.sv",
    "rtl/eq_reset_sync.sv",
    "rtl/eq_clock_gate.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "ring_clk",
      "period_ns": 10,
      "target_ns": 10
    },
    {
      "port": "jtag_tck",
      "period_ns": 40,
      "target_ns": 40
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "jtag_trst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "eq_top_tb",
    "files": [
      "tb/eq_top_tb.sv",
      "tb/eq_stream_checker.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=stalls +seed=1",
      "+test=lists",
      "+test=channels",
      "+test=resets",
      "+test=ring",
      "+test=tap",
      "+test=random +seed=2",
      "+test=random +seed=3",
      "+test=framing",
      "+test=realign",
      "+test=headroom"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/eq_model.py",
  "macros": [
    "fakeram7_256x32",
    "fakeram_256x128",
    "fakeram_256x64",
    "eq_partition"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/eq_top/config.mk",
    "sdc": [
      "constraints/eq_top/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_frame_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
