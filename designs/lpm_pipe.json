{
  "top": "lpm_pipe",
  "files": [
    "rtl/lpm_pkg.sv",
    "rtl/lpm_pipe.sv",
    "rtl/pipe_ingress.sv",
    "rtl/pipe_l1_table.sv",
    "rtl/pipe_dispatch.sv",
    "rtl/pipe_rob.sv",
    "rtl/lpm_bist.sv",
    "rtl/lpm_clock_gate.sv",
    "rtl/lpm_sram_l1.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.833,
      "target_ns": 0.833
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "celaeno_lpm_tb",
    "files": [
      "rtl/celaeno_lpm.sv",
      "rtl/ctl_*.sv",
      "rtl/lpm_control.sv",
      "rtl/lpm_reset_sync.sv",
      "rtl/lpm_ring.sv",
      "rtl/lpm_spine.sv",
      "rtl/lpm_sram_bank.sv",
      "rtl/lpm_sync.sv",
      "rtl/ring_*.sv",
      "rtl/spine_*.sv",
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
    "instance": "dut.u_pipe0",
    "plusargs": [
      "+test=smoke",
      "+test=latency",
      "+test=throughput",
      "+test=virus",
      "+test=ordering",
      "+test=conflicts",
      "+test=core_reset",
      "+test=ring_reset",
      "+test=bist",
      "+test=bist_fault",
      "+test=commands",
      "+test=drain"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/lpm_model.py",
  "macros": [
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/lpm_pipe.mk",
    "sdc": [
      "constraints/lpm_pipe_func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
