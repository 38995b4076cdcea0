{
  "top": "row_decoder",
  "files": [
    "rtl/juneberry_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/sram_64x256.sv",
    "rtl/rf_64x64.sv",
    "rtl/row_decoder_pe.sv",
    "rtl/row_decoder_sorter.sv",
    "rtl/row_decoder.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 0.952, "target_ns": 0.952}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "more_resets": null,
  "bench": {"top": "tb_row_decoder", "files": ["tests/tb_row_decoder.sv"], "inc": [], "data": ["tests/cases/rows"], "seconds": 30,
            "timescale": "1ns/1ps", "plusargs": ["+cases=tests/cases/rows/rows.hex"]},
  "spec": "doc/specification.rst",
  "model": "model/polar.py",
  "macros": ["fakeram7_64x256", "fakeregfile_64x64"],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": ["constraints/row_decoder_func.sdc"]
  },
  "goal": null,
  "lineage": {"kind": "own", "documents": ["Rate-Adaptive Concatenated Polar-Staircase Codes for Data Center Interconnects"]}
}
