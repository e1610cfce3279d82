# ==============================================================================
# layout_hooks.tcl         Steps of laypnr beyond OpenROAD's commands
# ==============================================================================

# Timing, repair and reports aim at what sign-off will read
proc hook_after_constraints {} {
    set_signoff_aim
}

# Tracks that miss the cells' pins are moved into step with the rows
proc hook_after_tracks {} {
    align_tracks
}

# Ports are timed against the latency of the tree still to be built
proc hook_global_placement_options {} {
    return {-virtual_cts}
}

# Timing repair on extracted wires after the detailed route, which routes
# and extracts again round by round
proc hook_after_detailed_route {} {
    repair_routed_timing -rounds 3 -hold_margin 2 \
        -extract_args [list -ext_model_file $::stack/rcx_patterns.rules]
}

# Timing views carry the libraries' own delays, without the sign-off aim
# that the database keeps from the repair steps
proc hook_before_timing_view {} {
    set_signoff_aim -off
}
