# ==============================================================================
# hold_eco.tcl             Hold repair on the routed layout's parasitics
# ==============================================================================

source flow/setup.tcl

set round     $::env(HOLD_ROUND)
set source_db $::env(HOLD_SOURCE)
set margin    $::env(HOLD_MARGIN_PS)

# ------------------------------------------------------------------------------
# Routed layout on sign-off's parasitics
# ------------------------------------------------------------------------------

# The parasitics are those of the routed DEF extracted by OpenROAD, as
# sign-off extracts them. The router's own extraction reads about 6 % more
# net capacitance, which shows hold a few picoseconds better than sign-off.
# Hold binds at FF, and a session of that corner alone gives the port
# budgets the reference register that sign-off takes at FF.
set ::clock_tree_built 1
read_corners $build_dir/$source_db.odb -corners ff -spef $::env(HOLD_SPEF)
run_hook before_timing_view
set block [ord::get_db_block]

proc report_hold {file} {
    set out [open $file w]
    foreach scene $::scenes {
        set ends [llength [find_timing_paths -path_delay min -scenes $scene -group_path_count 100000 \
            -endpoint_path_count 1 -slack_max $::margin]]
        puts $out [format "Hold  %-9s worst %8.1f ps  ends under the margin %6d" $scene \
            [worst_slack -min -scene $scene] $ends]
    }
    close $out
}
report_hold $reports/5_4_hold_${round}_before.txt

# Worst hold and setup slack of the paths from an input port, in ps
proc port_slack {port side} {
    set worst 1e6
    foreach path [find_timing_paths -path_delay $side -from $port -scenes $::scenes -group_path_count 1] {
        set worst [expr {min($worst, [get_property $path slack])}]
    }
    return $worst
}

set old_insts [$block getInsts]
global_route -start_incremental

# ------------------------------------------------------------------------------
# Keypoint inputs
# ------------------------------------------------------------------------------

# Each keypoint input feeds both entries of the beat register. One delay
# cell between the pin and its port buffer serves both, where a repair at
# the registers takes a cell for each. It stands at the port buffer, so that
# the wire from the pin keeps the neighbour's driver. Every port that misses
# the margin gets the smallest delay cell, and a cell that falls short is
# made larger until the port meets the margin, or until setup from the port
# would keep less than 20 ps.
set delay_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}
set setup_keep 20.0
unset_dont_use $delay_cells

# The delay cell on a keypoint pin's net, or an empty string
proc port_cell {port} {
    set load [lindex [get_pins -of_objects [get_nets -of_objects $port] -filter "direction == input"] 0]
    set inst [$::block findInst [get_full_name [get_cells -of_objects $load]]]
    return [expr {[[$inst getMaster] getName] in $::delay_cells ? $inst : ""}]
}

proc resize_cell {inst step} {
    set next [expr {[lsearch -exact $::delay_cells [[$inst getMaster] getName]] + $step}]
    if {$next < 0 || $next >= [llength $::delay_cells]} {
        return 0
    }
    replace_cell $inst [lindex $::delay_cells $next]
    return 1
}

set port_cells {}
set inserted 0
foreach port [get_ports {kp_tvalid kp_tlast kp_tdata[*]}] {
    set inst [port_cell $port]
    if {$inst eq "" && [port_slack $port min] < $margin} {
        set net [get_nets -of_objects $port]
        set load [lindex [get_pins -of_objects $net -filter "direction == input"] 0]
        set location [[$block findInst [get_full_name [get_cells -of_objects $load]]] getLocation]
        set inst [insert_buffer -buffer_cell [lindex $delay_cells 0] -net $net \
            -location [lmap value $location { microns $value }] -buffer_name hold -net_name hold_net]
        incr inserted
    }
    if {$inst ne ""} {
        dict set port_cells [get_full_name $port] $inst
    }
}

# The second round reads the cells on routed wires, and makes each one size
# smaller where the port then still meets the margin by 1 ps more. The
# smaller cell is placed and its wires are routed again, which moved a
# port's slack by up to 0.5 ps.
set reduced 0
if {$round == 2} {
    dict for {name inst} $port_cells {
        while {[resize_cell $inst -1]} {
            if {[port_slack [get_ports $name] min] < $margin + 1.0} {
                resize_cell $inst 1
                break
            }
            incr reduced
        }
    }
}

set resized 0
for {set pass 1} {$pass < [llength $delay_cells]} {incr pass} {
    set short 0
    dict for {name inst} $port_cells {
        set port [get_ports $name]
        if {[port_slack $port min] >= $margin || [port_slack $port max] < $setup_keep} {
            continue
        }
        if {[resize_cell $inst 1]} {
            incr short
            incr resized
        }
    }
    if {$short == 0} {
        break
    }
}
puts "Keypoint inputs with a delay cell: [dict size $port_cells], new $inserted, made smaller $reduced, made larger $resized"

# ------------------------------------------------------------------------------
# Other ends
# ------------------------------------------------------------------------------

# Routed wires leave small needs, so only the smallest delay cell is offered
# and a larger need takes two of them
set_dont_use $::env(HOLD_CELLS)
unset_dont_use $::env(LATE_HOLD_CELLS)
repair_timing -hold -hold_margin $margin {*}[run_hook hold_repair_options]

# ------------------------------------------------------------------------------
# Placement and routing of the new cells
# ------------------------------------------------------------------------------

# Only the new and resized cells are legalized, so the routed cells keep
# their wires
set resized_names [lmap inst [dict values $port_cells] { $inst getName }]
set locked {}
foreach inst $old_insts {
    if {[$inst getPlacementStatus] eq "PLACED" && [$inst getName] ni $resized_names} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
set hold_cells [expr {[llength [$block getInsts]] - [llength $old_insts]}]
report_hold $reports/5_4_hold_${round}_after.txt

global_route -end_incremental
detailed_route -output_drc $reports/5_4_hold_${round}_drc.rpt -verbose 1
source flow/tie_nets.tcl
route_tie_nets_low $reports/5_4_hold_${round}_tie_drc.rpt
check_antennas -report_file $reports/5_4_hold_${round}_antennas.txt
save_step $::env(HOLD_RESULT)

set summary [open $reports/5_4_hold_$round.txt w]
puts $summary [format "Keypoint inputs with a delay cell  %6d" [dict size $port_cells]]
puts $summary [format "Delay cells new at keypoint inputs %6d" $inserted]
puts $summary [format "Cells made smaller                 %6d" $reduced]
puts $summary [format "Cells made larger                  %6d" $resized]
puts $summary [format "Hold cells added                   %6d" $hold_cells]
close $summary
