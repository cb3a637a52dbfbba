{
  "top": "ulva_tka",
  "files": [
    "rtl/tka_clock_gate.v",
    "rtl/tka_control.v",
    "rtl/tka_ctl_apb.v",
    "rtl/tka_ctl_enables.v",
    "rtl/tka_ctl_query_ingest.v",
    "rtl/tka_ctl_regs.v",
    "rtl/tka_ctl_sequencer.v",
    "rtl/tka_ctl_skid.v",
    "rtl/tka_ctl_window_ingest.v",
    "rtl/tka_div.v",
    "rtl/tka_est_dot.v",
    "rtl/tka_estimator.v",
    "rtl/tka_exp.v",
    "rtl/tka_fp8_mul.v",
    "rtl/tka_gather.v",
    "rtl/tka_gather_cand.v",
    "rtl/tka_gather_lists.v",
    "rtl/tka_gather_queue.v",
    "rtl/tka_kv_bank.v",
    "rtl/tka_pv.v",
    "rtl/tka_pv_lane.v",
    "rtl/tka_pv_round.v",
    "rtl/tka_qk.v",
    "rtl/tka_qk_csa.v",
    "rtl/tka_qk_dot.v",
    "rtl/tka_qk_round.v",
    "rtl/tka_qk_scale.v",
    "rtl/tka_qk_softmax.v",
    "rtl/tka_qk_tree.v",
    "rtl/tka_query_ram.v",
    "rtl/tka_reset_sync.v",
    "rtl/tka_sketch_ram.v",
    "rtl/tka_sort_bitonic.v",
    "rtl/tka_sort_level.v",
    "rtl/tka_sort_merge.v",
    "rtl/tka_sorter.v",
    "rtl/tka_sync.v",
    "rtl/ulva_tka.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.9375,
      "target_ns": 0.9375
    },
    {
      "port": "pclk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "tb_ulva_tka",
    "files": [
      "tb/tb_ulva_tka.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=conflict_free",
      "+test=one_bank",
      "+test=ties",
      "+test=fp8_extremes",
      "+test=backpressure",
      "+test=windows",
      "+test=apb",
      "+test=reset_core",
      "+test=reset_access",
      "+test=ctrl",
      "+test=in_order_workload"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/tka_model.py",
  "macros": [
    "fakeram7_256x256",
    "fakeram7_64x256",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/ulva_tka_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_group_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
