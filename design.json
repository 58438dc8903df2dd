{
  "top": "sylph_ce",
  "files": [
    "rtl/sync_2ff.sv",
    "rtl/clk_gate.sv",
    "rtl/sram_256x128.sv",
    "rtl/sram_256x64.sv",
    "rtl/booth_fw.sv",
    "rtl/mac_lane.sv",
    "rtl/pil_ingest.sv",
    "rtl/pil_store.sv",
    "rtl/win_fetch.sv",
    "rtl/sched.sv",
    "rtl/coef_store.sv",
    "rtl/err_select.sv",
    "rtl/est_out.sv",
    "rtl/reg_if.sv",
    "rtl/reg_file.sv",
    "rtl/sylph_ce.sv"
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
      "tests/bench/sylph_ce_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 60,
    "plusargs": [
      "+test=full_load",
      "+test=fifth_load",
      "+test=idle",
      "+test=regs",
      "+test=reset_core",
      "+test=reset_cfg",
      "+test=reset_both",
      "+test=edges",
      "+test=ports",
      "+test=ties",
      "+test=proto",
      "+test=repairs"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/sylph.py",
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
