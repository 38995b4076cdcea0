# CELLS
set sram_masters {fakeram_256x64}
set block_master row_decoder
set input_buffer_pattern *input_buffer*
set output_buffer_pattern *output_buffer*

# FLOORPLAN
# The outline stands since the RTL freeze, where 62% in a 4:1 strip gave it.
set core_size {562.572 139.050}
set core_utilization 0.62
set die_aspect 4.0                      ;# width over height
set core_margin 1.08
set channel_height 10.0                 ;# north strip for the load, result and BIST buses
set macro_halo 1.5
set pin_channel 6.0                     ;# between the pin edges of two facing SRAMs
set tile_gap 3.5
set tap_distance 25

# LAYERS
set signal_layers M2-M7
set clock_layers M4-M7

# PINS
set pin_sides {
  bottom {clk rst_n in_valid in_ready in_data* in_last}
  top {out_valid out_ready out_data* out_last sts_valid sts_ready sts_data*}
  left {tck tms tdi tdo tdo_en trst_n scan_en test_mode scan_in* scan_out*}
}
set pin_layer_vertical M5
set pin_layer_horizontal M4
set stream_pin_span 0.4                 ;# share of the edge, centred, for the streams

# GRID
set grid_top_layer M9
set bump_pitch 50.0
set bump_size 16.0

# SCAN
# The core reset synchronizer is not scanned. The TAP's flops are left out by their clock.
set scan_exclude {*u_reset_sync.*}
set scan_gated_ports 1                  ;# the tiles at the die's ends lie a clk period away from the scan pins

# PLACEMENT
set place_density 0.66

# ECO
set eco_setup_margin 5                 ;# ps kept on the extracted routed database
set eco_hold_margin 8
set eco_shift_hold 1                    ;# the paths from the scan ports into the tiles
