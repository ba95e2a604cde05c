{
  "top": "csa",
  "files": [
    "rtl/csa.sv",
    "rtl/csa_bank_slice.sv",
    "rtl/csa_clock_gate.sv",
    "rtl/csa_close_merge.sv",
    "rtl/csa_counters.sv",
    "rtl/csa_divide_steps.sv",
    "rtl/csa_ingress.sv",
    "rtl/csa_mem.sv",
    "rtl/csa_rate_engine.sv",
    "rtl/csa_regs.sv",
    "rtl/csa_regs_field.sv",
    "rtl/csa_replay.sv",
    "rtl/csa_weight_lanes.sv",
    "rtl/csa_writeback_queue.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 1.111,
      "target_ns": 1.111
    },
    {
      "port": "clk_fabric",
      "period_ns": 2.222,
      "target_ns": 2.222
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "rst_fabric_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "csa_tb",
    "files": [
      "model/csa_model_pkg.sv",
      "tb/csa_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload +seed=1 +verilator+rand+reset+2 +verilator+seed+1",
      "+test=hot_context +seed=2 +verilator+rand+reset+2 +verilator+seed+2",
      "+test=one_bank +seed=3 +verilator+rand+reset+2 +verilator+seed+3",
      "+test=queue +seed=4 +verilator+rand+reset+2 +verilator+seed+4",
      "+test=starve +seed=5 +verilator+rand+reset+2 +verilator+seed+5",
      "+test=resets +seed=6 +verilator+rand+reset+2 +verilator+seed+6",
      "+test=reset_handshake +seed=7 +verilator+rand+reset+2 +verilator+seed+7",
      "+test=ahb +seed=8 +verilator+rand+reset+2 +verilator+seed+8",
      "+test=indirect +seed=9 +verilator+rand+reset+2 +verilator+seed+9",
      "+test=filter +seed=10 +verilator+rand+reset+2 +verilator+seed+10",
      "+test=random +seed=11 +verilator+rand+reset+2 +verilator+seed+11",
      "+test=random +seed=12 +verilator+rand+reset+2 +verilator+seed+12"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "model/csa_model_pkg.sv",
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
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}