# Trailing-zero ECO on the routed slice

# Sizes that a lane's own clock buffer may take; the tree's leaf buffers are BUFx8 and the larger.
set trim_clock_masters {BUFx4f_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}

# buffer between a start net and the new logic that it feeds
set tap_master BUFx2_ASAP7_75t_R

# scan_en buffer of each lane's new flops
set scan_enable_master BUFx4f_ASAP7_75t_R

# Slews within this share of their limit are repaired: the release 1.1 slice keeps 43 ps (14%) at
# sign-off, and sign-off reads about 4% above the flow.
set trim_slew_margin 12
