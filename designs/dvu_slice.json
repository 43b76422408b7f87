{
  "top": "dvu_slice",
  "files": [
    "rtl/common/dvu_bist_march.v",
    "rtl/common/dvu_clock_gate.v",
    "rtl/common/dvu_reset_sync.v",
    "rtl/common/dvu_sram_128x64.v",
    "rtl/common/dvu_sram_256x128.v",
    "rtl/common/dvu_sram_256x32.v",
    "rtl/common/dvu_sram_256x64.v",
    "rtl/common/dvu_sync.v",
    "rtl/slice/dvu_bank.v",
    "rtl/slice/dvu_cursor.v",
    "rtl/slice/dvu_fifo.v",
    "rtl/slice/dvu_find_first.v",
    "rtl/slice/dvu_scan_engine.v",
    "rtl/slice/dvu_slice.v",
    "rtl/slice/dvu_slice_cfg.v",
    "rtl/slice/dvu_slice_ingress.v",
    "rtl/slice/dvu_summary.v"
  ],
  "inc": [
    "rtl"
  ],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.952,
      "target_ns": 0.952
    }
  ],
  "reset": {
    "port": "reset_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "dvu_tb",
    "files": [
      "rtl/top/dvu.v",
      "rtl/top/dvu_apb.v",
      "rtl/top/dvu_drr.v",
      "rtl/top/dvu_egress.v",
      "rtl/top/dvu_ingress.v",
      "rtl/top/dvu_out_stage.v",
      "rtl/top/dvu_queue.v",
      "rtl/top/dvu_regs.v",
      "tb/macros/fakeram7_128x64.v",
      "tb/macros/fakeram7_256x32.v",
      "tb/macros/fakeram_256x128.v",
      "tb/macros/fakeram_256x64.v",
      "tb/dvu_ref.sv",
      "tb/dvu_tb.sv"
    ],
    "inc": [
      "rtl"
    ],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "instance": "dut.u_slice0",
    "plusargs": [
      "+test=tenants",
      "+test=alone",
      "+test=workload",
      "+test=reset_core",
      "+test=reset_apb",
      "+test=resync",
      "+test=bist",
      "+test=bist +sram_fault=fakeram7_128x64",
      "+test=apb",
      "+test=ring",
      "+test=random",
      "+test=cases"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "tb/dvu_ref.sv",
  "macros": [
    "fakeram7_128x64",
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/slice/config.mk",
    "sdc": [
      "constraints/dvu_slice_func.sdc"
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