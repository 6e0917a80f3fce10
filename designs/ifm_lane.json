{
  "top": "ifm_lane",
  "files": [
    "rtl/ifm_sync.v",
    "rtl/ifm_clock_gate.v",
    "rtl/ifm_bank.v",
    "rtl/ifm_logmag.v",
    "rtl/ifm_median.v",
    "rtl/ifm_floor.v",
    "rtl/ifm_chain.v",
    "rtl/ifm_tile_write.v",
    "rtl/ifm_bank_array.v",
    "rtl/ifm_tile_read.v",
    "rtl/ifm_repair.v",
    "rtl/ifm_lane.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.8,
      "target_ns": 0.8
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "ifm_top_tb",
    "files": [
      "rtl/ifm_reset_sync.v",
      "rtl/ifm_flag_ram.v",
      "rtl/ifm_rfft_input.v",
      "rtl/ifm_tile_dealer.v",
      "rtl/ifm_tile_stage.v",
      "rtl/ifm_collector.v",
      "rtl/ifm_flag_combiner.v",
      "rtl/ifm_reg_port.v",
      "rtl/ifm_regs.v",
      "rtl/ifm_top.v",
      "tb/ifm_top_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=detect",
      "+test=repair",
      "+test=frames",
      "+test=regs",
      "+test=reset_core",
      "+test=reset_reg",
      "+test=reset_both",
      "+test=workload",
      "+test=repair +seed=2",
      "+test=reset_core +seed=3",
      "+test=reset_reg +seed=4",
      "+test=lanes"
    ],
    "timescale": "1ns/1ps",
    "instance": "dut.u_lane0"
  },
  "spec": "doc/spec.rst",
  "model": "model/ifm_model.py",
  "macros": [
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/ifm_lane.sdc"
    ]
  },
  "goal": {
    "figure": "cells",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}