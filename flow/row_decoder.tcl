# CELLS
set sram_masters {fakeram7_64x256 fakeregfile_64x64}
set tree_memory fakeram7_64x256
set list_memory fakeregfile_64x64

# FLOORPLAN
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

# SCAN
set scan_exclude {}

# PLACEMENT
set place_density 0.68

# ECO
set eco_setup_margin 5                 ;# ps kept on the extracted routed database
set eco_hold_margin 8
