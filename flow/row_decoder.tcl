# CELLS
set sram_masters {fakeram7_64x256 fakeregfile_64x64}
set tree_memory fakeram7_64x256
set list_memory fakeregfile_64x64

# FLOORPLAN
# The tile's outline stands since the RTL freeze, where 65% of the medium-effort netlist's area gave it; the top's
# floorplan and its declared die rest on it.
set core_size {148.878 119.070}
set core_utilization 0.65
set core_aspect 0.8                     ;# height over width, so the tile fits under the top channel
set core_margin 1.08
set macro_halo 1.4                     ;# the first row above the tree memory then takes the M5 straps' vias
set tap_distance 25

# LAYERS
set signal_layers M2-M6
set clock_layers M4-M6

# PINS
# Every signal pin sits on the north edge, which faces the bus channel of the top.
set pin_sides {top *}
set pin_layer_vertical M5
set pin_layer_horizontal M4

# GRID
set grid_top_layer M6
# An M5 strap pair every 4.94 um from 0.25 um stands within 0.55 um of both ends of every row: the core's west edge,
# the SRAM halos at 35.7 and 140.1 um and the core's east edge. At 5.4 um, rows ended 3.5 um from a strap beside the
# east SRAMs and 5 um beside the tree memory, and their clock buffers dropped up to 4.4 mV (R14 sign-off).
set core_strap_pitch 4.94
set core_strap_offset 0.25
set rail_end_reach 1.0                  ;# checked by the floorplan check
# Each register file draws 5.6 mW (8 mA) through its 19 M4 bars. With an SRAM strap pair every 1.08 um it stood
# 2.13 mV down (0.305%, sign-off of R16); at 0.54 um the bars take twice the vias up to M5 and M6.
set sram_strap_pitch 0.54

# SCAN
set scan_exclude {}

# PLACEMENT
set place_density 0.68

# ECO
set eco_setup_margin 5                 ;# ps kept on the extracted routed database
set eco_hold_margin 8
