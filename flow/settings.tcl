# Layout settings

# Design
set design finfoot_ssc
set lanes 4

# Floorplan: die and core in um, sized from the first synthesis for about 55%
# utilization at placement (run record "Die size from the first synthesis")
set die_width 277.0
set die_height 173.0
set core_margin 1.08
set site asap7sc7p5t

# PLL keep-out at the northeast corner
set keepout_size 30.0

# Macro arrangement: channels face the SRAM pins, gaps lie between their backs
set macro_band_height 84.0
set lane_channel 12.0
set lane_gap 4.0
set table_channel 6.0
set table_gap 4.0
set macro_halo 1.0

# Pins
set pin_layer_vertical M5
set pin_layer_horizontal M4
set pin_length 0.5
set clock_pin_gap 2.0

# Taps
set tap_cell TAPCELL_ASAP7_75t_L
set tap_distance 25

# Routing layers
set min_routing_layer M1
set max_routing_layer M7
set min_signal_layer M2

# Power grid
set strap_pitch_m5 5.4
set strap_pitch_m6 5.4
set strap_pitch_m7 10.8

# Scan
set max_chain_length 1000

# Placement
set place_density 0.62
set place_seed 1
