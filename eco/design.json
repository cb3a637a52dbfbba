{
  "top": "ulva_tka",
  "files": [
    "build/eco2/src/rtl/tka_clock_gate.v",
    "build/eco2/src/rtl/tka_control.v",
    "build/eco2/src/rtl/tka_ctl_apb.v",
    "build/eco2/src/rtl/tka_ctl_enables.v",
    "build/eco2/src/rtl/tka_ctl_query_ingest.v",
    "build/eco2/src/rtl/tka_ctl_regs.v",
    "build/eco2/src/rtl/tka_ctl_sequencer.v",
    "build/eco2/src/rtl/tka_ctl_skid.v",
    "build/eco2/src/rtl/tka_ctl_window_ingest.v",
    "build/eco2/src/rtl/tka_div.v",
    "build/eco2/src/rtl/tka_est_dot.v",
    "build/eco2/src/rtl/tka_estimator.v",
    "build/eco2/src/rtl/tka_exp.v",
    "build/eco2/src/rtl/tka_fp8_mul.v",
    "build/eco2/src/rtl/tka_gather.v",
    "build/eco2/src/rtl/tka_gather_cand.v",
    "build/eco2/src/rtl/tka_gather_lists.v",
    "build/eco2/src/rtl/tka_gather_queue.v",
    "build/eco2/src/rtl/tka_kv_bank.v",
    "build/eco2/src/rtl/tka_pv.v",
    "build/eco2/src/rtl/tka_pv_lane.v",
    "build/eco2/src/rtl/tka_pv_round.v",
    "build/eco2/src/rtl/tka_qk.v",
    "build/eco2/src/rtl/tka_qk_csa.v",
    "build/eco2/src/rtl/tka_qk_dot.v",
    "build/eco2/src/rtl/tka_qk_round.v",
    "build/eco2/src/rtl/tka_qk_scale.v",
    "build/eco2/src/rtl/tka_qk_softmax.v",
    "build/eco2/src/rtl/tka_qk_tree.v",
    "build/eco2/src/rtl/tka_query_ram.v",
    "build/eco2/src/rtl/tka_reset_sync.v",
    "build/eco2/src/rtl/tka_sketch_ram.v",
    "build/eco2/src/rtl/tka_sort_bitonic.v",
    "build/eco2/src/rtl/tka_sort_level.v",
    "build/eco2/src/rtl/tka_sort_merge.v",
    "build/eco2/src/rtl/tka_sorter.v",
    "build/eco2/src/rtl/tka_sync.v",
    "build/eco2/src/rtl/ulva_tka.v"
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
      "build/eco2/src/tb/tb_ulva_tka.sv"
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
