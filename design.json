{
  "top": "hollyhock_kf",
  "files": [
    "rtl/kf_sync.sv",
    "rtl/kf_clock_gate.sv",
    "rtl/kf_window_ram.sv",
    "rtl/kf_coeff.sv",
    "rtl/kf_output_queue.sv",
    "rtl/kf_predict.sv",
    "rtl/kf_read_select.sv",
    "rtl/kf_recip.sv",
    "rtl/kf_reset_tree.sv",
    "rtl/kf_ring_node.sv",
    "rtl/kf_sched.sv",
    "rtl/kf_skid_buffer.sv",
    "rtl/kf_splat.sv",
    "rtl/kf_update.sv",
    "rtl/kf_window_bank.sv",
    "rtl/hollyhock_kf.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.889,
      "target_ns": 0.889
    },
    {
      "port": "ring_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "hollyhock_kf_tb",
    "files": [
      "tb/hollyhock_kf_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +case=workload",
      "+test=gaps +case=workload +seed=1 +pressure=0",
      "+test=stream +case=collisions",
      "+test=gaps +case=collisions +seed=2",
      "+test=stream +case=drops",
      "+test=stream +case=update",
      "+test=frames +case=frames",
      "+test=reset_core +case=random +seed=5",
      "+test=reset_ring +case=frames +seed=6",
      "+test=reset_both +case=random +seed=7 +verilator+rand+reset+2 +verilator+seed+7",
      "+test=drain +case=frames",
      "+test=gaps +case=random +seed=8"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/hollyhock_kf.py",
  "macros": [
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cells_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}