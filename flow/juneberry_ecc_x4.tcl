# CELLS
set sram_masters {fakeram_256x64}
set block_master row_decoder
set input_buffer_pattern *input_buffer*
set output_buffer_pattern *output_buffer*

# FLOORPLAN
# Four tiles stand in one row along the bus channel in a 4:1 strip, which 62% utilization gave in the first full
# pass. The outline stands since then.
set core_size {746.280 184.950}
set core_utilization 0.62
set die_aspect 4.0                      ;# width over height
set core_margin 1.08
set channel_height 10.0                 ;# least height of the bus channel north of the tiles
set tile_edge south                     ;# the channel takes the rest of the height
set macro_halo 1.5
set pin_channel 6.0                     ;# between the pin edges of two facing SRAMs
set tile_gap 3.5
set tap_distance 25
set input_buffer_edge south             ;# under the stream input pins, the output buffer under the north pins

# BUS REGISTERS
# Each tile's stage of the load, result and BIST pipelines is held in the channel over that tile. The tile
# blocks M1 to M6, so a register anywhere else adds a long unbuffered wire to every tile net.
set bus_register_regions 1
set bus_register_margin 5.0             ;# past the tile pins of the bus, in um
set bus_register_depth 12.0             ;# above the tile's halo, in um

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
set stream_pin_span 0.14                ;# share of the edge, centred, over the buffers between the tiles

# GRID
set grid_top_layer M9
set bump_pitch 50.0
set bump_size 16.0

# SCAN
set scan_exclude {*u_reset_sync.*}
set scan_gated_ports 1

# PLACEMENT
set place_density 0.66

# ECO
set eco_setup_margin 5                 ;# ps kept on the extracted routed database
set eco_hold_margin 8
set eco_shift_hold 1                    ;# the paths from the scan ports into the tiles
set eco_scan_in_buffers 1
