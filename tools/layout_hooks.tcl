# ==============================================================================
# layout_hooks.tcl         Steps of laypnr beyond OpenROAD's commands
# ==============================================================================

# Timing, repair and reports aim at what sign-off will read. Before the tree
# the aim foretells the routed design; from the tree on, the design is timed
# as sign-off times it, by the libraries' tables alone on grounded wires,
# since its timer models no crosstalk.
proc hook_after_constraints {} {
    if {[info exists ::clock_tree_built] && $::clock_tree_built} {
        set_signoff_aim -placed
    } else {
        set_signoff_aim
    }
}

# Hold repair pads no end that meets the margin
proc hook_hold_repair_options {} {
    return {-hold_missed_only}
}

# Tracks that miss the cells' pins are moved into step with the rows
proc hook_after_tracks {} {
    align_tracks
}

# Ports are timed against the latency of the tree still to be built
proc hook_global_placement_options {} {
    return {-virtual_cts}
}

# Setup and limits repair on extracted wires after the detailed route, which
# routes and extracts again round by round. Hold is repaired in the next
# stage on sign-off's extraction.
proc hook_after_detailed_route {} {
    repair_routed_timing -rounds 3 -skip_hold \
        -extract_args [list -ext_model_file $::stack/rcx_patterns.rules]
}

# Timing views, reports and the hold repair on routed wires time as sign-off
# does: the libraries' own delays without the sign-off aim that the database
# keeps from the repair steps, and the inputs of a gate that carry one signal
# one by one. Timed as switching together, such inputs read setup at SS up
# to 27 ps later and hold at FF up to 33 ps earlier than sign-off.
proc hook_before_timing_view {} {
    set_signoff_aim -off
    set_joint_inputs 0
}

# Spacing and shorts by the router's own rule check, and opens, dead ends,
# loops and overlaps of the wiring, on a layout whose wires were spliced in
# from elsewhere. Returns the number of faults of both.
proc hook_routing_faults {} {
    set report $::reports/6_drc.rpt
    drt::check_drc -output_file $report
    set file [open $report]
    set violations [regexp -all {violation type} [read $file]]
    close $file
    set wiring [check_wiring -verbose]
    puts "routing faults: $violations rule violations, $wiring wiring faults"
    return [expr {$violations + $wiring}]
}
