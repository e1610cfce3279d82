# ==============================================================================
# final_report.tcl         Timing and size of the final layout
# ==============================================================================

source flow/setup.tcl

set final_dir $::env(FINAL_DIR)

# ------------------------------------------------------------------------------
# Final layout on its extracted parasitics
# ------------------------------------------------------------------------------

# The kit has one set of extraction rules, so both corners read the same
# parasitics and differ by their libraries
set ::clock_tree_built 1
read_corners $build_dir/6_final.odb -spef $final_dir/${design}_ss.spef
run_hook before_timing_view

set block [ord::get_db_block]
set physical_cells [list $tap_master]
foreach flavour {L R SL} {
    lappend physical_cells FILLER_ASAP7_75t_$flavour FILLERxp5_ASAP7_75t_$flavour
}

# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------

set core_box  [$block getCoreArea]
set core_area [expr {[microns [$core_box dx]] * [microns [$core_box dy]]}]
set cells 0
set slvt 0
set cell_area  0.0
set fixed_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP"} {
        set fixed_area [expr {$fixed_area + $area}]
    } elseif {[$master getName] ni $physical_cells} {
        incr cells
        set cell_area [expr {$cell_area + $area}]
        if {[string match *_SL [$master getName]]} {
            incr slvt
        }
    }
}

set summary [open $reports/6_final.txt w]
puts $summary [format "Placed cells            %8d" $cells]
puts $summary [format "Cell area               %10.1f um2" $cell_area]
puts $summary [format "Utilization             %10.1f %%" [expr {100.0 * ($cell_area + $fixed_area) / $core_area}]]
puts $summary [format "SLVT cells              %8d  %5.1f %%" $slvt [expr {100.0 * $slvt / $cells}]]
foreach scene {func_ss shift_ss} {
    puts $summary [format "Setup %-9s worst %8.1f ps  total %10.1f ps" $scene \
        [worst_slack -max -scene $scene] [total_negative_slack -max -scene $scene]]
}
foreach scene {func_ss func_ff shift_ss shift_ff} {
    puts $summary [format "Hold  %-9s worst %8.1f ps  total %10.1f ps" $scene \
        [worst_slack -min -scene $scene] [total_negative_slack -min -scene $scene]]
}
close $summary

foreach scene {func_ss shift_ss} {
    report_checks -path_delay max -scenes $scene -group_path_count 30 -format end > $reports/6_setup_$scene.txt
}
foreach scene {func_ss func_ff shift_ss shift_ff} {
    report_checks -path_delay min -scenes $scene -group_path_count 30 -format end > $reports/6_hold_$scene.txt
}
report_checks -path_delay max -scenes func_ss -group_path_count 5 -digits 1 -fields {fanout cap slew} \
    > $reports/6_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/6_electrical.txt
report_clock_skew > $reports/6_clock.txt
report_clock_latency >> $reports/6_clock.txt
