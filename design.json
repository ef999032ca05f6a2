{
  "top": "dcmp",
  "files": [
    "rtl/model/ICGx2_ASAP7_75t_L.v",
    "rtl/model/fakeram7_128x64.v",
    "rtl/model/fakeram7_2048x39.v",
    "rtl/model/fakeram7_64x256.v",
    "rtl/dcmp_mod3.v",
    "rtl/dcmp_clock_gate.v",
    "rtl/dcmp_ram_128x64.v",
    "rtl/dcmp_ram_2048x39.v",
    "rtl/dcmp_ram_64x256.v",
    "rtl/dcmp_check.v",
    "rtl/dcmp_literal_skid.v",
    "rtl/dcmp_literal_window.v",
    "rtl/dcmp_literal.v",
    "rtl/dcmp_parser_entry.v",
    "rtl/dcmp_parser_queue.v",
    "rtl/dcmp_parser.v",
    "rtl/dcmp_copier_buffer.v",
    "rtl/dcmp_copier_history.v",
    "rtl/dcmp_copier_plan.v",
    "rtl/dcmp_copier_read.v",
    "rtl/dcmp_copier_select.v",
    "rtl/dcmp_copier_window.v",
    "rtl/dcmp_copier.v",
    "rtl/dcmp_assembler_output.v",
    "rtl/dcmp_assembler_queue.v",
    "rtl/dcmp_assembler.v",
    "rtl/dcmp_jobctl_events.v",
    "rtl/dcmp_jobctl_extent.v",
    "rtl/dcmp_jobctl_gate.v",
    "rtl/dcmp_jobctl_queue.v",
    "rtl/dcmp_jobctl_registers.v",
    "rtl/dcmp_jobctl_slave.v",
    "rtl/dcmp_jobctl.v",
    "rtl/dcmp.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 1.25,
      "target_ns": 1.25
    },
    {
      "port": "clk_lite",
      "period_ns": 2.5,
      "target_ns": 2.5
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "rst_lite_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "dcmp_tb",
    "files": [
      "tb/dcmp_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=short",
      "+test=boundary",
      "+test=random +in_gap=10 +seed=4",
      "+test=backpressure +in_gap=40 +out_stall=50 +seed=5",
      "+test=literal +out_stall=30 +seed=6",
      "+test=wrap +in_gap=25 +seed=7",
      "+test=format +in_gap=10 +seed=8",
      "+test=inject +seed=9",
      "+test=reset_core +out_stall=50 +seed=10",
      "+test=reset_lite +out_stall=50 +seed=11",
      "+test=regs +seed=12"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/dcmp_model.py",
  "macros": [
    "fakeram7_2048x39",
    "fakeram7_64x256",
    "fakeram7_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/dcmp_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_out_bytes_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
