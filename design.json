{
  "top": "spc",
  "files": [
    "rtl/spc_pkg.sv",
    "rtl/spc_clock_gate.sv",
    "rtl/spc_clock_mux.sv",
    "rtl/spc_reset_sync.sv",
    "rtl/spc_sram.sv",
    "rtl/spc_reorder.sv",
    "rtl/spc_phase.sv",
    "rtl/spc_rotator.sv",
    "rtl/spc_merge.sv",
    "rtl/spc_regs.sv",
    "rtl/spc.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 12.0,
      "target_ns": 12.0
    },
    {
      "port": "s_axi_aclk",
      "period_ns": 24.0,
      "target_ns": 24.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "s_axi_aresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "spc_tb",
    "files": [
      "tb/sram_model.v",
      "tb/spc_tb_axi.sv",
      "tb/spc_tb_monitor.sv",
      "tb/spc_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=ramp",
      "+test=fullscale",
      "+test=rotator",
      "+test=errors",
      "+test=enable",
      "+test=core_reset",
      "+test=axi_reset",
      "+test=registers",
      "+test=table_reset",
      "+test=requests",
      "+test=responses"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/spc_model.py",
  "macros": [
    "sky130_sram_2kbyte_1rw1r_32x512_8"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/spc_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_line_cycles",
    "claimed": 257
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
