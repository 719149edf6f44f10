{
  "top": "gyor_ipu",
  "files": [
    "rtl/ipu_pkg.sv",
    "rtl/gyor_ipu.sv",
    "rtl/ipu_ahb_slave.sv",
    "rtl/ipu_array.sv",
    "rtl/ipu_box_distance.sv",
    "rtl/ipu_cell.sv",
    "rtl/ipu_clock_gate.sv",
    "rtl/ipu_compact.sv",
    "rtl/ipu_hit_fifo.sv",
    "rtl/ipu_home_store.sv",
    "rtl/ipu_ingest.sv",
    "rtl/ipu_memory_clock_gate.sv",
    "rtl/ipu_pair_out.sv",
    "rtl/ipu_reg_bridge.sv",
    "rtl/ipu_regs.sv",
    "rtl/ipu_reset_sync.sv",
    "rtl/ipu_rf_128x64.sv",
    "rtl/ipu_row.sv",
    "rtl/ipu_shell_store.sv",
    "rtl/ipu_sram_256x64.sv",
    "rtl/ipu_sweep.sv",
    "rtl/ipu_sync.sv",
    "rtl/ipu_visit_planner.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.909,
      "target_ns": 0.909
    },
    {
      "port": "hclk",
      "period_ns": 2.5,
      "target_ns": 2.5
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "hresetn",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "gyor_ipu_tb",
    "files": [
      "tb/gyor_ipu_tb_pkg.sv",
      "tb/gyor_ipu_ahb_monitor.sv",
      "tb/gyor_ipu_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=spatial",
      "+test=directed",
      "+test=full_shell",
      "+test=errors",
      "+test=errors_clear",
      "+test=limits",
      "+test=credits +then=pair_waited",
      "+test=reset_compute",
      "+test=reset_fabric +then=reset_both",
      "+test=ahb",
      "+test=two_steps +then=home_done_held"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/ipu_model.py",
  "macros": [
    "fakeram_256x64",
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
    "figure": "bench_tests_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Architectures to Ensure the Functional Safety of Neural Network based Systems, section 3.1.1"
    ]
  }
}
