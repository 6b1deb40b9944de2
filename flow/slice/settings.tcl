# rate_slice outline and margins, derived in the floorplan document

set die_width 119.556
set die_height 179.28
set core_margin 1.08
set macro_halo 2.16
set column_gap 35.0
set pin_pitch 0.384
set tap_distance 25
set scan_chains 8
set signal_layers M2-M6
set place_density 0.62
# Spare islands: rows of the grid, the narrowest field of rows that takes a column, the room kept clear
# of the pin edge, and how far an island may move from its grid point to find free rows
set spare_grid_rows 8
set spare_field_least 10.0
set spare_pin_keepout 5.0
set spare_reach 5.0
set dont_use {DFFHQx4* DFFASR* DFFL* DHL* DLL* ICG* *x1p*_ASAP7* *xp*_ASAP7*}

# clock tree
set clock_layer M5
set clock_root_buffer BUFx16f_ASAP7_75t_L
set clock_buffers {BUFx12f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx4f_ASAP7_75t_L}
# The plan's 250 ps at SS, on the routed tree. The placement's estimate reads the tree 15 ps slower.
set clock_insertion 265
set clock_skew 20

# Hold repair on estimated wires aims 20 ps past the fast corner's need. Extraction read the port
# inputs' hold 6 ps tighter than the estimate, and flat timing of a block reads it 4 to 6 ps tighter again.
set hold_cells {HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*}
set hold_margin 20

# Budget conditions at the slice's pins, each the least and most that the top may give, by corner: the slew
# at clk and at the other inputs in ps, and the load on every output in fF. The routed top gave about 9 ps
# at clk, up to 85 ps at other inputs and 0.7 to 17 fF at SS. At FF the top's slowest slice inputs, the
# tbl_data nets that serve both south slices, reach 66 ps at 800 ps, so the FF range goes to 80 ps, about
# what a wire of 100 ps at SS gives at FF.
set budget_conditions {
    SS {clock_slew {5 20} input_slew {5 100} output_load {0.5 20}}
    FF {clock_slew {3 15} input_slew {3 80} output_load {0.5 20}}
}

# routing
set routing_adjustment 0.25
set fillers {FILLER_ASAP7_75t_R FILLER_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_R FILLERxp5_ASAP7_75t_L FILLERxp5_ASAP7_75t_SL}

# post-route ECO, on extracted wires
# Sign-off reads hold about 2.5 ps tighter than the flow's extraction, and flat timing 4 to 6 ps tighter
# again, so the ECO's hold margin covers both.
set eco_setup_margin 0
set eco_hold_margin 8
set eco_rounds 3
