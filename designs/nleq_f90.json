{
  "top": "nleq",
  "files": [
    "rtl/nleq_clock_gate.sv",
    "rtl/nleq_reset_sync.sv",
    "rtl/nleq_sram_512x32.sv",
    "rtl/nleq_sram_256x32.sv",
    "rtl/nleq_burst_buffer.sv",
    "rtl/nleq_sequencer.sv",
    "rtl/nleq_regressor.sv",
    "rtl/nleq_kernel_array.sv",
    "rtl/nleq_slicer.sv",
    "rtl/nleq_lms.sv",
    "rtl/nleq_kernel_controller.sv",
    "rtl/nleq_output.sv",
    "rtl/nleq_csr.sv",
    "rtl/nleq.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 11.1111,
      "target_ns": 11.1111
    },
    {
      "port": "axi_clk",
      "period_ns": 22.2222,
      "target_ns": 22.2222
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "axi_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "nleq_tb",
    "files": [
      "model/nleq_model_pkg.sv",
      "tb/nleq_scoreboard_pkg.sv",
      "tb/nleq_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=backpressure +seed=1",
      "+test=backpressure +seed=2",
      "+test=short",
      "+test=window",
      "+test=resets",
      "+test=limits",
      "+test=modes",
      "+test=random +seed=11",
      "+test=random +seed=12"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "model/nleq_model_pkg.sv",
  "macros": [
    "sky130_sram_2kbyte_1rw1r_32x512_8",
    "sky130_sram_1kbyte_1rw1r_32x256_8"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/nleq_f90_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cycles_per_symbol_x100",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
