{
  "top": "wpm_top",
  "files": [
    "rtl/wpm_sync.v",
    "rtl/wpm_reset_sync.v",
    "rtl/wpm_clock_gate.v",
    "rtl/wpm_sram_256x128.v",
    "rtl/wpm_sram_256x64.v",
    "rtl/wpm_write_port.v",
    "rtl/wpm_rsp_decode.v",
    "rtl/wpm_tracker.v",
    "rtl/wpm_line_buffer.v",
    "rtl/wpm_pull_sched.v",
    "rtl/wpm_completion.v",
    "rtl/wpm_revision_bit.v",
    "rtl/wpm_regs.v",
    "rtl/wpm_top.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "reg_clk",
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
      "port": "reg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "wpm_tb",
    "files": [
      "tb/wpm_ref.sv",
      "tb/wpm_stim.sv",
      "tb/wpm_port_check.sv",
      "tb/wpm_gate_check.sv",
      "tb/wpm_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tb/cases.list",
      "tests/cases"
    ],
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=opcodes",
      "+test=errors",
      "+test=timeouts",
      "+test=stalls",
      "+test=resets",
      "+test=cases +cases=tests/cases/cases.list",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=random +seed=3",
      "+test=entries"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/spec.rst",
  "model": "tb/wpm_ref.sv",
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "flow/constraints/wpm.sdc"
    ]
  },
  "goal": {
    "figure": "bench_line_rate",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
