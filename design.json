{
  "top": "rwf",
  "files": [
    "rtl/rwf_pkg.sv",
    "rtl/rwf_sync.sv",
    "rtl/rwf_reset_sync.sv",
    "rtl/rwf_clock_gate.sv",
    "rtl/rwf_sram_64x64.sv",
    "rtl/rwf_window_store.sv",
    "rtl/rwf_globals.sv",
    "rtl/rwf_rename.sv",
    "rtl/rwf_checkpoint.sv",
    "rtl/rwf_rename_buffer.sv",
    "rtl/rwf_drain.sv",
    "rtl/rwf_operand.sv",
    "rtl/rwf_spill_fill.sv",
    "rtl/rwf_apb.sv",
    "rtl/rwf.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.111,
      "target_ns": 1.111
    },
    {
      "port": "pclk",
      "period_ns": 5.0,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "preset_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "rwf_tb",
    "files": [
      "tb/rwf_model_pkg.sv",
      "tb/rwf_tb.sv"
    ],
    "inc": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=parked",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=checkpoints",
      "+test=bypass",
      "+test=drain",
      "+test=errors",
      "+test=spill_fill",
      "+test=reset_clk",
      "+test=reset_apb",
      "+test=stalls"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "tb/rwf_model_pkg.sv",
  "macros": [
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/rwf_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_ops_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Two-Stage, Pipelined Register Renaming",
      "Coverage of a Microarchitecture-level Fault Check Regimen in a Superscalar Processor",
      "Rethinking Dynamic Instruction Scheduling and Retirement for Efficient Microarchitectures"
    ]
  }
}
