# ==============================================================================
# report_place.tcl         Figures and worst paths of the placed design
# ==============================================================================

set block [ord::get_db_block]

# ------------------------------------------------------------------------------
# Cells, flavours and utilization
# ------------------------------------------------------------------------------

set core_box  [$block getCoreArea]
set core_area [expr {[microns [$core_box dx]] * [microns [$core_box dy]]}]
set cells 0
set taps 0
set flavour_count [dict create SLVT 0 LVT 0 RVT 0]
set cell_area  0.0
set tap_area   0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } elseif {[$master getType] eq "CORE_WELLTAP"} {
        incr taps
        set tap_area [expr {$tap_area + $area}]
    } else {
        incr cells
        set cell_area [expr {$cell_area + $area}]
        foreach {suffix flavour} {_SL SLVT _L LVT _R RVT} {
            if {[string match *$suffix [$master getName]]} {
                dict incr flavour_count $flavour
                break
            }
        }
    }
}

set summary [open $reports/3_place.txt w]
proc line {text} {
    puts $text
    puts $::summary $text
}

line [format "Placed cells            %8d (taps and end caps %d left out)" $cells $taps]
line [format "Cell area               %10.1f um2" $cell_area]
line [format "Utilization             %10.1f %% (cells, taps and macros over %.1f um2 of core)" \
    [expr {100.0 * ($cell_area + $tap_area + $macro_area) / $core_area}] $core_area]
dict for {flavour count} $flavour_count {
    line [format "%-5s cells              %8d  %5.1f %%" $flavour $count [expr {100.0 * $count / $cells}]]
}

# ------------------------------------------------------------------------------
# Timing at the slow corner, functional mode, ideal clocks
# ------------------------------------------------------------------------------

line [format "Worst setup slack       %10.1f ps" [sta::worst_slack -max]]
line [format "Total negative slack    %10.1f ps" [sta::total_negative_slack -max]]
line [format "Setup endpoints failing %8d" [sta::endpoint_violation_count max]]
close $summary

report_checks -path_delay max -group_path_count 30 -endpoint_path_count 1 -format full -digits 1 \
    -fields {fanout cap slew} > $reports/3_place_paths.txt
report_checks -path_delay max -group_path_count 200 -format end > $reports/3_place_endpoints.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/3_place_electrical.txt

# ------------------------------------------------------------------------------
# Static drop
# ------------------------------------------------------------------------------

# Every M7 strap feeds the grid, as the chip's grid lands on all of them. The
# cells toggle at the default rate, so this reads above the workload's drop.
set_pdnsim_net_voltage -net VDD -voltage 0.63
set_pdnsim_net_voltage -net VSS -voltage 0.0
set drop_report [open $reports/3_place_drop.txt w]
foreach supply {VDD VSS} {
    sta::redirect_string_begin
    analyze_power_grid -net $supply -source_type FULL
    set text [sta::redirect_string_end]
    puts $text
    puts $drop_report $text
}
close $drop_report
