rtl/juneberry_pkg.sv
rtl/clock_gate.sv
rtl/sync_2ff.sv
rtl/reset_sync.sv
rtl/sram_256x64.sv
rtl/sram_64x256.sv
rtl/rf_64x64.sv
rtl/jtag_tap.sv
rtl/mbist_controller.sv
macros/fakeram_256x64.v
macros/fakeram7_64x256.v
macros/fakeregfile_64x64.v
tests/unit/icg_cell.sv
tests/unit/inv_cell.sv
tests/unit/ao22_cell.sv
tests/unit/tb_tap_mbist.sv
