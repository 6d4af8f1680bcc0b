{
  "top": "spc",
  "files": [
    "build/release_1_0/rtl/spc_pkg.sv",
    "build/release_1_0/rtl/spc_clock_gate.sv",
    "build/release_1_0/rtl/spc_clock_mux.sv",
    "build/release_1_0/rtl/spc_reset_sync.sv",
    "build/release_1_0/rtl/spc_sram.sv",
    "build/release_1_0/rtl/spc_reorder.sv",
    "build/release_1_0/rtl/spc_phase.sv",
    "build/release_1_0/rtl/spc_rotator.sv",
    "build/release_1_0/rtl/spc_merge.sv",
    "build/release_1_0/rtl/spc_regs.sv",
    "build/release_1_0/rtl/spc.sv"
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
      "build/release_1_0/tb/sram_model.v",
      "build/release_1_0/tb/spc_tb_axi.sv",
      "build/release_1_0/tb/spc_tb_monitor.sv",
      "build/release_1_0/tb/spc_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/release_1_0/tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload +case_dir=build/release_1_0/tests/cases/workload",
      "+test=ramp +case_dir=build/release_1_0/tests/cases/ramp",
      "+test=fullscale +case_dir=build/release_1_0/tests/cases/fullscale",
      "+test=rotator +case_dir=build/release_1_0/tests/cases/rotator",
      "+test=errors +case_dir=build/release_1_0/tests/cases/errors",
      "+test=enable +case_dir=build/release_1_0/tests/cases/enable",
      "+test=core_reset +case_dir=build/release_1_0/tests/cases/core_reset",
      "+test=axi_reset +case_dir=build/release_1_0/tests/cases/axi_reset",
      "+test=registers",
      "+test=table_reset",
      "+test=requests"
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
