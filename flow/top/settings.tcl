# rate_est outline and margins, derived in "Top floorplan"

set spine_width 48.6
set channel_least 4.0
set channel_most 12.0
set slice_strap_pitch_nm 5400
set row_nm 270
set m4_pitch_nm 48
set macro_halo 2.16
set band_count 3
set pin_tracks 4
set pin_margin 0.3
set tap_distance 25
set clk_chains 3
set place_density 0.6

# Hold repair margins at the tree and at global routing
set hold_margin_cts 10
set hold_margin_route 8
