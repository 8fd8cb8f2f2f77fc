{
  "top": "pe_cluster",
  "files": [
    "rtl/clock_gate.v",
    "rtl/msg_node.v",
    "rtl/pe.v",
    "rtl/pe_cluster.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 12.5,
      "target_ns": 12.5
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "yaupon_cpa_tb",
    "files": [
      "rtl/crc16_ccitt.v",
      "rtl/cfg_decoder.v",
      "rtl/op_issue.v",
      "rtl/sync_hub.v",
      "rtl/sram_512x32.v",
      "rtl/mem_lane.v",
      "rtl/pix_loader.v",
      "rtl/res_reader.v",
      "rtl/bist_ctrl.v",
      "rtl/yaupon_cpa.v",
      "tb/yaupon_cpa_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=loaduse",
      "+test=messages",
      "+test=config",
      "+test=portsched",
      "+test=backpressure +seed=1",
      "+test=backpressure +seed=2",
      "+test=reset",
      "+test=bist",
      "+test=bist +bist_fault=5 +bist_mask_fault=2",
      "+test=isa",
      "+test=traffic"
    ],
    "instance": "dut.u_cluster_0"
  },
  "spec": "doc/spec.rst",
  "model": "model/yaupon_model.py",
  "macros": [],
  "platform": "sky130hd",
  "flow": {
    "config": "flow/pe_cluster/config.mk",
    "sdc": [
      "constraints/pe_cluster_func.sdc"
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