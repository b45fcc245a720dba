{
  "top": "kallavesi_isu",
  "files": [
    "rtl/isu_pkg.sv",
    "rtl/isu_reset_sync.sv",
    "rtl/isu_clock_gate.sv",
    "rtl/isu_sram_sp.sv",
    "rtl/isu_sram_2p.sv",
    "rtl/isu_bundle_buffer.sv",
    "rtl/isu_fill_pass.sv",
    "rtl/isu_feedback_in.sv",
    "rtl/isu_scoreboard.sv",
    "rtl/isu_tracker.sv",
    "rtl/isu_history.sv",
    "rtl/isu_first_set.sv",
    "rtl/isu_replay_queue.sv",
    "rtl/isu_decision.sv",
    "rtl/isu_issue_out.sv",
    "rtl/isu_config.sv",
    "rtl/kallavesi_isu.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.111,
      "target_ns": 1.111
    },
    {
      "port": "l2_clk",
      "period_ns": 2.222,
      "target_ns": 2.222
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "l2_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "kallavesi_isu_tb",
    "files": [
      "tb/isu_tb_pkg.sv",
      "tb/isu_tb_env_pkg.sv",
      "tb/isu_fill_bus.sv",
      "tb/kallavesi_isu_tb.sv"
    ],
    "inc": [],
    "data": [],
    "plusargs": [
      "+test=workload +seed=1",
      "+test=replay_latency +seed=2",
      "+test=hazards +seed=3",
      "+test=chained_misses +seed=4",
      "+test=tracker_full +seed=5",
      "+test=queue_full +seed=306",
      "+test=offsets +seed=7",
      "+test=memorder +seed=8",
      "+test=config_errors +seed=9",
      "+test=reset_core +seed=10",
      "+test=reset_l2 +seed=11",
      "+test=random +seed=12"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/interface.rst",
  "model": "tb/isu_tb_pkg.sv",
  "macros": [
    "fakeram_256x64",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_issue_rate_pct",
    "claimed": 100
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}