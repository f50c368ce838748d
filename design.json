{
  "top": "yatton_idct",
  "files": [
    "rtl/yatton_idct_pkg.sv",
    "rtl/butterfly_constants_pkg.sv",
    "rtl/weight_map_pkg.sv",
    "rtl/engine_pkg.sv",
    "rtl/apb_registers.sv",
    "rtl/block_scheduler.sv",
    "rtl/butterfly_lane.sv",
    "rtl/butterfly_unit.sv",
    "rtl/carry_save_multiplier.sv",
    "rtl/chroma_from_luma.sv",
    "rtl/clock_gate.sv",
    "rtl/coef_input.sv",
    "rtl/dequantizer.sv",
    "rtl/input_writer.sv",
    "rtl/pixel_store.sv",
    "rtl/reset_copy.sv",
    "rtl/sram_2048x39.sv",
    "rtl/sram_256x128.sv",
    "rtl/synchronizer.sv",
    "rtl/transpose_store.sv",
    "rtl/xyb_converter.sv",
    "rtl/yatton_idct.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.943,
      "target_ns": 0.943
    },
    {
      "port": "apb_pclk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "apb_presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "yatton_idct_tb",
    "files": [
      "tb/yatton_idct_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 200,
    "plusargs": [
      "+test=registers",
      "+test=workload",
      "+test=shift_entry"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/yatton_model.py",
  "macros": [
    "fakeram7_2048x39",
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cycles_per_pixel",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
