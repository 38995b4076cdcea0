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
set macro_halo 1.5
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
# The rows end 1.08 um from the die's west edge and, beside the east SRAMs, at 139.968 um. With the straps 1.62 um east
# of the default offset, every rail end lies within 2.1 um of an M5 strap of its supply; at the default, the rows beside
# the east SRAMs ended 3.5 um from one, and their clock buffers dropped 4.4 mV (R14 sign-off).
set core_strap_offset 1.920
# The core straps reach the SRAMs' edges, so the rows in the placement halo above the tree memory are fed from M5
# along their length, not only from their east ends (4.85 mV at R14 sign-off).
set pdn_macro_halo 0

# SCAN
set scan_exclude {}

# PLACEMENT
set place_density 0.68

# ECO
set eco_setup_margin 5                 ;# ps kept on the extracted routed database
set eco_hold_margin 8
