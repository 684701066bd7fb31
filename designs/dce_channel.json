{
  "top": "dce_channel",
  "files": [
    "rtl/dce_pkg.sv",
    "rtl/dce_sync.sv",
    "rtl/dce_sram_256x64.sv",
    "rtl/dce_crc32c.sv",
    "rtl/dce_channel_input.sv",
    "rtl/dce_parser_header.sv",
    "rtl/dce_parser_extension.sv",
    "rtl/dce_command_queue.sv",
    "rtl/dce_literal_queue.sv",
    "rtl/dce_parser.sv",
    "rtl/dce_history.sv",
    "rtl/dce_copy_plan.sv",
    "rtl/dce_copy_select.sv",
    "rtl/dce_copy_check.sv",
    "rtl/dce_copy_data.sv",
    "rtl/dce_copy_engine.sv",
    "rtl/dce_egress_fifo.sv",
    "rtl/dce_channel.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "clk_pcie",
      "period_ns": 2.0,
      "target_ns": 2.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "rst_core_hs_n",
      "active": "low",
      "sync": true
    },
    {
      "port": "rst_pcie_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "dce_tb",
    "files": [
      "rtl/dce_reset_sync.sv",
      "rtl/dce_icg.sv",
      "rtl/dce_clock_mux.sv",
      "rtl/dce_clock_ctrl.sv",
      "rtl/dce_rf_128x64.sv",
      "rtl/dce_rob.sv",
      "rtl/dce_ingress.sv",
      "rtl/dce_dispatch.sv",
      "rtl/dce_egress.sv",
      "rtl/dce_regs.sv",
      "rtl/dce_top.sv",
      "tb/dce_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "instance": "dut.u_channel0",
    "plusargs": [
      "+test=workload",
      "+test=idle",
      "+test=errors",
      "+test=window",
      "+test=reset_core",
      "+test=reset_pcie",
      "+test=reset_fab",
      "+test=reset_all",
      "+test=gates",
      "+test=regs",
      "+test=linked",
      "+test=limits"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/dce_model.py",
  "macros": [
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/Makefile.inc",
    "sdc": [
      "constraints/dce_channel_func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
