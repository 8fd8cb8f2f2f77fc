{
  "top": "yaupon_cpa",
  "files": [
    "build/yaupon_cpa_clrerr_select/src/rtl/clock_gate.v",
    "build/yaupon_cpa_clrerr_select/src/rtl/msg_node.v",
    "build/yaupon_cpa_clrerr_select/src/rtl/pe.v",
    "build/yaupon_cpa_clrerr_select/src/rtl/pe_cluster.v",
    "build/yaupon_cpa_clrerr_select/src/rtl/crc16_ccitt.v",
    "build/yaupon_cpa_clrerr_select/src/rtl/cfg_decoder.v",
    "build/yaupon_cpa_clrerr_select/src/rtl/op_issue.v",
    "build/yaupon_cpa_clrerr_select/src/rtl/sync_hub.v",
    "build/yaupon_cpa_clrerr_select/src/rtl/sram_512x32.v",
    "build/yaupon_cpa_clrerr_select/src/rtl/mem_lane.v",
    "build/yaupon_cpa_clrerr_select/src/rtl/pix_loader.v",
    "build/yaupon_cpa_clrerr_select/src/rtl/res_reader.v",
    "build/yaupon_cpa_clrerr_select/src/rtl/bist_ctrl.v",
    "build/yaupon_cpa_clrerr_select/src/rtl/yaupon_cpa.v"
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
      "build/yaupon_cpa_clrerr_select/src/tb/yaupon_cpa_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/yaupon_cpa_clrerr_select/src/tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload +cases=build/yaupon_cpa_clrerr_select/src/tests/cases",
      "+test=loaduse +cases=build/yaupon_cpa_clrerr_select/src/tests/cases",
      "+test=messages +cases=build/yaupon_cpa_clrerr_select/src/tests/cases",
      "+test=config +cases=build/yaupon_cpa_clrerr_select/src/tests/cases",
      "+test=portsched +cases=build/yaupon_cpa_clrerr_select/src/tests/cases",
      "+test=backpressure +seed=1 +cases=build/yaupon_cpa_clrerr_select/src/tests/cases",
      "+test=backpressure +seed=2 +cases=build/yaupon_cpa_clrerr_select/src/tests/cases",
      "+test=reset",
      "+test=bist",
      "+test=bist +bist_fault=5 +bist_mask_fault=2",
      "+test=isa +cases=build/yaupon_cpa_clrerr_select/src/tests/cases",
      "+test=traffic +cases=build/yaupon_cpa_clrerr_select/src/tests/cases"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "build/yaupon_cpa_clrerr_select/src/model/yaupon_model.py",
  "macros": [
    "sky130_sram_2kbyte_1rw1r_32x512_8",
    "pe_cluster"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "flow/yaupon_cpa/config.mk",
    "sdc": [
      "constraints/yaupon_cpa_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_line_cycles",
    "claimed": 160
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}