# ==============================================================================
# hold_census.tcl          Hold paths and their hold cells, one scene
# ==============================================================================

source flow/setup.tcl

set mode   $::env(CENSUS_MODE)
set corner $::env(CENSUS_CORNER)
set out    $::env(CENSUS_OUT)

# ------------------------------------------------------------------------------
# One mode at one corner, as sign-off reads them
# ------------------------------------------------------------------------------

# CENSUS_ALL_SCENES reads the design as the flow's steps do, with every mode
# and corner in one session, and CENSUS_VIEW names the hook that sets the
# timer's view (sign-off's own by default).

# A SPEF is read ahead of the constraints, as sign-off reads it, because each
# port budget takes its reference register while the SDC is read.
set spef ""
if {[info exists ::env(CENSUS_SPEF)] && $::env(CENSUS_SPEF) ne ""
    && !([info exists ::env(CENSUS_REMOVE_HOLD)] && $::env(CENSUS_REMOVE_HOLD))} {
    set spef $::env(CENSUS_SPEF)
}
if {[info exists ::env(CENSUS_ALL_SCENES)] && $::env(CENSUS_ALL_SCENES)} {
    set ::clock_tree_built 1
    read_corners $::env(CENSUS_DB) {*}[expr {$spef ne "" ? [list -spef $spef] : {}}]
    set scene_args [list -scenes ${mode}_$corner]
} else {
    read_lef $stack/tech_7layer.lef
    foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
        read_lef $lef
    }
    set libs [expr {$corner eq "ff" ? $::env(FAST_LIBS) : $::env(SLOW_LIBS)}]
    foreach lib [concat $libs $::env(MACRO_LIBS)] {
        read_liberty $lib
    }
    read_db $::env(CENSUS_DB)
    if {$spef ne ""} {
        read_spef $spef
    }
    set ::clock_tree_built 1
    read_sdc [expr {$mode eq "func" ? $::env(SDC_FUNC) : $::env(SDC_SHIFT)}]
    set scene_args {}
}
if {[info exists ::env(CENSUS_VIEW)] && $::env(CENSUS_VIEW) ne ""} {
    run_hook $::env(CENSUS_VIEW)
} else {
    run_hook before_timing_view
}

# Without the hold cells, on estimated wires, the paths show the delay that
# hold asks for
if {[info exists ::env(CENSUS_REMOVE_HOLD)] && $::env(CENSUS_REMOVE_HOLD)} {
    set hold_cells [lmap inst [[ord::get_db_block] getInsts] {
        expr {[regexp {^hold[0-9]+$} [$inst getName]] ? [$inst getName] : [continue]}
    }]
    if {![llength $hold_cells]} {
        error "no hold cells to remove"
    }
    remove_buffers {*}$hold_cells
}
if {$spef eq "" && [info exists ::env(CENSUS_GLOBAL_ROUTE)] && $::env(CENSUS_GLOBAL_ROUTE)} {
    source $stack/setRC.tcl
    set_layers
    foreach layer {M2 M3 M4 M5 M6 M7} {
        set_global_routing_layer_adjustment $layer 0.25
    }
    global_route
    estimate_parasitics -global_routing
} elseif {$spef eq ""} {
    source $stack/setRC.tcl
    estimate_parasitics -placement
}

# ------------------------------------------------------------------------------
# Worst hold path of every endpoint
# ------------------------------------------------------------------------------

set paths [find_timing_paths -path_delay min {*}$scene_args -group_path_count 1000000 \
    -endpoint_path_count 1 -slack_max 1000]
set file [open $out w]
puts $file "endpoint\tstartpoint\tslack\thold_cells\thold_delay\tdata_delay"
foreach path_end $paths {
    set points [get_property $path_end points]
    set hold_cells 0
    set hold_delay 0.0
    set previous ""
    foreach point $points {
        set pin [get_property $point pin]
        set arrival [get_property $point arrival]
        set name [get_full_name $pin]
        if {$previous ne "" && [regexp {^hold[0-9]+/Y$} $name]} {
            incr hold_cells
            set hold_delay [expr {$hold_delay + $arrival - $previous}]
        }
        set previous $arrival
    }
    set first [get_property [lindex $points 0] arrival]
    set last  [get_property [lindex $points end] arrival]
    puts $file [format "%s\t%s\t%.2f\t%d\t%.2f\t%.2f" \
        [get_full_name [get_property $path_end endpoint]] \
        [get_full_name [get_property $path_end startpoint]] \
        [get_property $path_end slack] $hold_cells $hold_delay [expr {$last - $first}]]
}
close $file
puts "census: [llength $paths] endpoints written to $out"
