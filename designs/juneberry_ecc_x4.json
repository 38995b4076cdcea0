{
  "top": "juneberry_ecc_x4",
  "files": [
    "rtl/juneberry_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/sync_2ff.sv",
    "rtl/reset_sync.sv",
    "rtl/sram_256x64.sv",
    "rtl/sram_64x256.sv",
    "rtl/rf_64x64.sv",
    "rtl/row_decoder_pe.sv",
    "rtl/row_decoder_sorter.sv",
    "rtl/row_decoder.sv",
    "rtl/rs_decoder.sv",
    "rtl/input_buffer.sv",
    "rtl/output_buffer.sv",
    "rtl/stage_sequencer.sv",
    "rtl/jtag_tap.sv",
    "rtl/mbist_controller.sv",
    "rtl/juneberry_ecc.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.952,
      "target_ns": 0.952
    },
    {
      "port": "tck",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": null,
  "bench": {
    "top": "tb_juneberry_ecc",
    "files": [
      "tests/tb_stream_rules.sv",
      "tests/tb_tap_driver.sv",
      "tests/tb_juneberry_ecc.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 100,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=quarter +seed=2",
      "+test=idle +seed=3",
      "+test=resets +seed=4",
      "+test=malformed +seed=7",
      "+test=backpressure +seed=9",
      "+test=mbist +seed=10",
      "+test=mbist_fault +seed=11 +sram_stuck=u_row_decoder.u_tree_memory.u_macro +sram_stuck_word=37 +sram_stuck_bit=141 +sram_stuck_value=1 +bist_flags=92400",
      "+test=paths +seed=12"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/juneberry_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeram7_64x256",
    "fakeregfile_64x64",
    "row_decoder"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/juneberry_ecc_func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": [
      "Rate-Adaptive Concatenated Polar-Staircase Codes for Data Center Interconnects"
    ]
  },
  "defines": {
    "JUNEBERRY_X4": "1",
    "JUNEBERRY_ROW_DECODERS": "4",
    "JUNEBERRY_SCAN_CHAINS": "28",
    "JUNEBERRY_TOP_FLOPS": "7122"
  }
}
