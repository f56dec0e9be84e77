{
  "top": "tct",
  "files": [
    "rtl/tct_crc16.sv",
    "rtl/tct_crc32.sv",
    "rtl/tct_csum.sv",
    "rtl/tct_hash.sv",
    "rtl/tct_clock_gate.sv",
    "rtl/tct_reset_sync.sv",
    "rtl/tct_sram_256x64.sv",
    "rtl/tct_sram_256x128.sv",
    "rtl/tct_ctl.sv",
    "rtl/tct_sched.sv",
    "rtl/tct_gen.sv",
    "rtl/tct_expect.sv",
    "rtl/tct_table.sv",
    "rtl/tct_rx.sv",
    "rtl/tct_stats.sv",
    "rtl/tct.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.941,
      "target_ns": 0.941
    },
    {
      "port": "ctl_clk",
      "period_ns": 1.882,
      "target_ns": 1.882
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ctl_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "tct_tb",
    "files": [
      "tb/models/fakeram_256x64.v",
      "tb/models/fakeram_256x128.v",
      "model/tct_model_pkg.sv",
      "tb/tct_tb_pkg.sv",
      "tb/tct_tb_mac_tx.sv",
      "tb/tct_tb_mac_rx.sv",
      "tb/tct_tb_translator.sv",
      "tb/tct_tb_scoreboard.sv",
      "tb/tct_tb_axil.sv",
      "tb/tct_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 10,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +seed=1",
      "+test=latency +seed=2",
      "+test=lengths +seed=3",
      "+test=errors +seed=4",
      "+test=faults +seed=5",
      "+test=aging +seed=6",
      "+test=sequence,repeated_key +seed=7",
      "+test=pressure +seed=8",
      "+test=jumbo +seed=9",
      "+test=axil,core_reset_command +seed=10",
      "+test=core_reset,ctl_reset,ctl_reset_read,ctl_reset_overlap +seed=11",
      "+test=rxstate_starve,ctl_reset_write +seed=12"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/tct_model_pkg.sv",
  "macros": [
    "fakeram_256x64",
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/tct_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_insert_cycles",
    "claimed": 3.0
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "RFC 7915",
      "RFC 6052"
    ]
  }
}