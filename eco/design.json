{
  "top": "sylph_ce",
  "files": [
    "build/eco/src/rtl/sync_2ff.sv",
    "build/eco/src/rtl/clk_gate.sv",
    "build/eco/src/rtl/sram_256x128.sv",
    "build/eco/src/rtl/sram_256x64.sv",
    "build/eco/src/rtl/booth_fw.sv",
    "build/eco/src/rtl/mac_lane.sv",
    "build/eco/src/rtl/pil_ingest.sv",
    "build/eco/src/rtl/pil_store.sv",
    "build/eco/src/rtl/win_fetch.sv",
    "build/eco/src/rtl/sched.sv",
    "build/eco/src/rtl/coef_store.sv",
    "build/eco/src/rtl/err_select.sv",
    "build/eco/src/rtl/est_out.sv",
    "build/eco/src/rtl/reg_if.sv",
    "build/eco/src/rtl/reg_file.sv",
    "build/eco/src/rtl/sylph_ce.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.941,
      "target_ns": 0.941
    },
    {
      "port": "cfg_clk",
      "period_ns": 10,
      "target_ns": 10
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "cfg_rst_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "sylph_ce_tb",
    "files": [
      "build/eco/src/tests/bench/sylph_ce_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/eco/src/tests/cases"
    ],
    "seconds": 60,
    "plusargs": [
      "+test=full_load +cases=build/eco/src/tests/cases",
      "+test=fifth_load +cases=build/eco/src/tests/cases",
      "+test=idle +cases=build/eco/src/tests/cases",
      "+test=regs +cases=build/eco/src/tests/cases",
      "+test=reset_core +cases=build/eco/src/tests/cases",
      "+test=reset_cfg +cases=build/eco/src/tests/cases",
      "+test=reset_both +cases=build/eco/src/tests/cases",
      "+test=edges +cases=build/eco/src/tests/cases",
      "+test=ports +cases=build/eco/src/tests/cases",
      "+test=ties +cases=build/eco/src/tests/cases",
      "+test=proto +cases=build/eco/src/tests/cases",
      "+test=fixed +cases=build/eco/src/tests/cases"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "build/eco/src/model/sylph.py",
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/flow.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": [
      "Improved Quantization Error Compensation Method for Fixed-Width Booth Multipliers"
    ]
  }
}
