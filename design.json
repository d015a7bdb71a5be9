{
  "top": "pse_top",
  "files": [
    "rtl/pse_pkg.sv",
    "rtl/pse_node_pkg.sv",
    "rtl/pse_bank_set.sv",
    "rtl/pse_clock_gate.sv",
    "rtl/pse_config.sv",
    "rtl/pse_cu_fifo.sv",
    "rtl/pse_decision_writer.sv",
    "rtl/pse_ingest.sv",
    "rtl/pse_ingest_lane.sv",
    "rtl/pse_ingest_writer.sv",
    "rtl/pse_merge_cache.sv",
    "rtl/pse_reduce.sv",
    "rtl/pse_reduce_crossbar.sv",
    "rtl/pse_reduce_lane.sv",
    "rtl/pse_reduce_schedule.sv",
    "rtl/pse_reg_bridge.sv",
    "rtl/pse_reg_front.sv",
    "rtl/pse_reset_sync.sv",
    "rtl/pse_sequencer.sv",
    "rtl/pse_sram_256x34.sv",
    "rtl/pse_sram_256x64.sv",
    "rtl/pse_sync.sv",
    "rtl/pse_top.sv",
    "rtl/pse_traceback.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "cfg_clk",
      "period_ns": 4.0,
      "target_ns": 4.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "cfg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "pse_tb",
    "files": [
      "tb/pse_model_pkg.sv",
      "tb/pse_stim_pkg.sv",
      "tb/pse_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +seed=1",
      "+test=workload +seed=7",
      "+test=unordered +seed=2",
      "+test=unordered +seed=12",
      "+test=same_node +seed=3",
      "+test=extremes +seed=4",
      "+test=extremes +seed=10",
      "+test=sequencing +seed=5",
      "+test=backpressure +seed=6",
      "+test=registers +seed=8",
      "+test=resets +seed=9",
      "+test=resets +seed=11"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "tb/pse_model_pkg.sv",
  "macros": [
    "fakeram7_256x34",
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/pse.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cycles_per_pass",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}