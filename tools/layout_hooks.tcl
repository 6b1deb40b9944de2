# Options of the layout tool that OpenROAD's own commands lack

# The tree builder trades skew for setup slack unless the skew is bounded.
proc clock_tree_bound {skew} {
    return [list -max_skew $skew]
}
