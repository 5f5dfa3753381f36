{
  "top": "celaeno_lpm",
  "files": [
    "rtl/lpm_pkg.sv",
    "rtl/*.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.833,
      "target_ns": 0.833
    },
    {
      "port": "ring_clk",
      "period_ns": 4.0,
      "target_ns": 4.0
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
    "top": "celaeno_lpm_tb",
    "files": [
      "tb/tb_lpm_model.sv",
      "tb/tb_ring_master.sv",
      "tb/tb_pipe_agent.sv",
      "tb/celaeno_lpm_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/virus_table.txt",
      "tests/cases/virus_lookups.txt"
    ],
    "seconds": 8,
    "plusargs": [
      "+test=smoke",
      "+test=throughput",
      "+test=locality",
      "+test=virus",
      "+test=ordering",
      "+test=conflicts",
      "+test=core_reset",
      "+test=ring_reset",
      "+test=reset_pairs",
      "+test=bist_fault",
      "+test=commands",
      "+test=drain"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/lpm_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeram7_256x256",
    "lpm_pipe"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/celaeno_lpm.mk",
    "sdc": [
      "constraints/celaeno_lpm_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_lookup_rate",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
