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
