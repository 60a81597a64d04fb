# Router hooks

# Extract for the timer only
# laypnr's -for_timing hands the wires to the timer without a list of
# couplings, which the flow never writes out, and takes a fraction of the time.
proc extract_for_timing {rules} {
    extract_parasitics -for_timing -ext_model_file $rules
}

# Bound the clock tree's skew
# laypnr's tree builder spends skew on timing unless -max_skew bounds it.
proc clock_tree_bounds {max_skew} {
    return [list -max_skew $max_skew]
}

# Repair every end within reach
# laypnr's setup repair stops at its worst end once that end misses by more
# than a few percent of the period; -close_reachable has it go on with the
# other ends and hold the worst one.
proc repair_reachable_ends {} {
    set_opt_config -close_reachable 1
}
