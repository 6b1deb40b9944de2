# rate_est outline and margins, derived in "Top floorplan"

set spine_width 48.6
set channel_least 4.0
set channel_most 12.0
set slice_strap_pitch_nm 5400
set row_nm 270
set m4_pitch_nm 48
set macro_halo 2.16
set band_count 3
set tap_distance 25
set clk_chains 3
set place_density 0.6

# Spare islands: rows of the grid along the spine, the rows at the south edge kept for the port
# registers, and how far an island may move from its grid point to find free rows
set spare_grid_rows 12
set spare_port_rows 8
set spare_reach 12.0

# Hold repair margins at the tree and at global routing
set hold_margin_cts 10
set hold_margin_route 10

# Post-route ECO on extracted wires. Sign-off reads hold about 2.5 ps tighter than the flow's extraction,
# and flat timing 5 ps tighter, so the ECO's hold margin covers both.
set eco_setup_margin 0
set eco_hold_margin 6
set eco_rounds 3
set eco_route_options {-droute_end_iter 64 -or_seed 1}
