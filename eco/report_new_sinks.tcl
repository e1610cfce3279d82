# ==============================================================================
# report_new_sinks.tcl     Clock leaf and paths of the ECO's new flops
# ==============================================================================

# Late rise arrival of core_clk at every sink of the leaf that the new flops
# joined, and the worst setup paths into and out of them, at the slow corner
# on the final layout's extracted parasitics.

foreach lib [concat $::env(SLOW_LIBS) $::env(MACRO_LIBS)] {
    read_liberty $lib
}
read_lef $::env(STACK_DIR)/tech_7layer.lef
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
}
read_def $::env(ECO_DEF)

set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
set_propagated_clock [all_clocks]
read_spef $::env(ECO_SPEF)

set report [open $::env(ECO_SINK_REPORT) w]
set leaf   [get_nets $::env(ECO_LEAF)]
set new    $::env(ECO_NEW_FLOPS)

# ------------------------------------------------------------------------------
# Leaf arrivals
# ------------------------------------------------------------------------------

set to_ps [expr {[sta::unit_scale time] / 1e-12}]
set old_arrivals {}
foreach pin [get_pins -of_objects $leaf] {
    if {[get_property $pin direction] ne "input"} {
        continue
    }
    set instance [get_full_name [get_cells -of_objects $pin]]
    set arrival  [expr {[get_property $pin arrival_max_rise] * $to_ps}]
    if {$instance in $new} {
        puts $report [format "new sink  %-36s %7.1f ps" $instance $arrival]
    } else {
        lappend old_arrivals $arrival
    }
}
set old_arrivals [lsort -real $old_arrivals]
puts $report [format "old sinks %4d, %7.1f to %7.1f ps" [llength $old_arrivals] \
    [lindex $old_arrivals 0] [lindex $old_arrivals end]]

# ------------------------------------------------------------------------------
# Paths into and out of the new flops
# ------------------------------------------------------------------------------

foreach instance $new {
    set cell [get_cells $instance]
    puts $report "\nsetup into $instance"
    report_checks -path_delay max -to [get_pins -of_objects $cell -filter "direction == input"] \
        -format end -group_path_count 3 > /tmp/eco_sinks_[pid].txt
    set file [open /tmp/eco_sinks_[pid].txt]
    puts $report [string trim [read $file]]
    close $file
    puts $report "setup from $instance"
    report_checks -path_delay max -through [get_pins -of_objects $cell -filter "direction == output"] \
        -format end -group_path_count 3 > /tmp/eco_sinks_[pid].txt
    set file [open /tmp/eco_sinks_[pid].txt]
    puts $report [string trim [read $file]]
    close $file
}
file delete /tmp/eco_sinks_[pid].txt
close $report
