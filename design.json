{
  "top": "burst_equalizer",
  "files": [
    "rtl/clock_gate.sv",
    "rtl/synchronizer.sv",
    "rtl/reset_synchronizer.sv",
    "rtl/sram_512x32.sv",
    "rtl/transmit_pipe.sv",
    "rtl/async_fifo.sv",
    "rtl/ring_bridge.sv",
    "rtl/ring_node.sv",
    "rtl/intake.sv",
    "rtl/channel_estimator.sv",
    "rtl/fraction_divider.sv",
    "rtl/prefilter_design.sv",
    "rtl/prefilter.sv",
    "rtl/branch_metric.sv",
    "rtl/add_compare_select.sv",
    "rtl/soft_decision.sv",
    "rtl/trellis_engine.sv",
    "rtl/soft_output.sv",
    "rtl/burst_equalizer.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_eq",
      "period_ns": 8.547,
      "target_ns": 8.547
    },
    {
      "port": "clk_tx",
      "period_ns": 9.615,
      "target_ns": 9.615
    },
    {
      "port": "clk_ring",
      "period_ns": 38.461,
      "target_ns": 38.461
    }
  ],
  "reset": {
    "port": "rst_eq_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_tx_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_ring_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "burst_equalizer_tb",
    "files": [
      "tb/ring_master.sv",
      "tb/burst_equalizer_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +seed=1",
      "+test=stalls +seed=2",
      "+test=malformed +seed=3",
      "+test=table +seed=4",
      "+test=reset_eq +seed=5",
      "+test=reset_ring +seed=6",
      "+test=reset_tx +seed=7",
      "+test=reset_min +seed=8",
      "+test=transmit +seed=9",
      "+test=late_taps +seed=10",
      "+test=max_metrics +seed=11",
      "+test=levels +seed=12"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/equalizer.py",
  "macros": [
    "RM_IHPSG13_1P_512x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cycles_per_burst",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
