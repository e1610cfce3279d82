# ==============================================================================
# report_clock_tree.tcl    Insertion delay and skew of each clock
# ==============================================================================

# Runs in OpenROAD or the router on a DEF or database that holds the clock
# tree. Arrivals are the late rise arrivals of the functional mode at the
# slow corner, with the SDC's derates, so they match the timing reports.

set db_file  $::env(CLOCK_DB)
set sdc_file $::env(CLOCK_SDC)

# ------------------------------------------------------------------------------
# Design
# ------------------------------------------------------------------------------

foreach lib [concat $::env(SLOW_LIBS) $::env(MACRO_LIBS)] {
    read_liberty $lib
}

if {[file extension $db_file] eq ".odb"} {
    read_db $db_file
} else {
    read_lef $::env(STACK_DIR)/tech_7layer.lef
    foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
        read_lef $lef
    }
    read_def $db_file
}

set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]

if {[info exists ::env(CLOCK_SPEF)] && $::env(CLOCK_SPEF) ne ""} {
    read_spef $::env(CLOCK_SPEF)
} else {
    source $::env(STACK_DIR)/setRC.tcl
    estimate_parasitics -placement
}

# ------------------------------------------------------------------------------
# Arrivals at the clock pins
# ------------------------------------------------------------------------------

proc summary {values} {
    set sorted [lsort -real $values]
    set total 0.0
    foreach value $sorted {
        set total [expr {$total + $value}]
    }
    set low  [lindex $sorted 0]
    set high [lindex $sorted end]
    return [list [llength $sorted] $low [expr {$total / [llength $sorted]}] $high [expr {$high - $low}]]
}

set clocks [all_clocks]
if {[llength $clocks] == 0} {
    error "no clock is defined in $sdc_file"
}

# Arrivals come in the time unit of the first library, which is scaled to ps
set to_ps [expr {[sta::unit_scale time] / 1e-12}]

set rows {}
set problems {}
set clocked [dict create]
foreach clock $clocks {
    set name [get_name $clock]
    set arrivals [dict create flops {} macros {}]
    foreach pin [all_registers -clock $name -clock_pins -edge_triggered] {
        dict set clocked [get_full_name $pin] 1
        set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
        set group [expr {[[$inst getMaster] isBlock] ? "macros" : "flops"}]

        # A pin that the clock does not reach has an infinite arrival
        set arrival [get_property $pin arrival_max_rise]
        if {![string is double -strict $arrival] || abs($arrival * $to_ps) > 1e6} {
            lappend problems "$name: no clock arrival at [get_full_name $pin]"
            continue
        }
        dict lappend arrivals $group [expr {$arrival * $to_ps}]
    }

    if {[llength [dict get $arrivals flops]] == 0} {
        lappend problems "$name: clocks no flop"
    }
    foreach group {flops macros} {
        if {[llength [dict get $arrivals $group]]} {
            lappend rows [list $name $group {*}[summary [dict get $arrivals $group]]]
        }
    }
}

# A register that no clock reaches would be left out of every figure above.
# The spare flops of the ECO islands have their clocks tied until an ECO
# uses them (specification 8.8), so they are counted apart; the spare check
# holds their ties.
set unclocked 0
set spare_flops 0
foreach pin [all_registers -clock_pins -edge_triggered] {
    if {![dict exists $clocked [get_full_name $pin]]} {
        if {[string match SPARE_* [get_full_name $pin]]} {
            incr spare_flops
            continue
        }
        if {[incr unclocked] <= 5} {
            lappend problems "no clock reaches [get_full_name $pin]"
        }
    }
}
if {$unclocked > 5} {
    lappend problems "[expr {$unclocked - 5}] more registers that no clock reaches"
}

# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------

set lines {}
lappend lines "Clock tree of $db_file (late rise arrival at the clock pins, ps)"
lappend lines [format "%-10s %-7s %7s %9s %9s %9s %9s" clock sinks count min mean max skew]
foreach row $rows {
    lassign $row name group count low mean high skew
    lappend lines [format "%-10s %-7s %7d %9.1f %9.1f %9.1f %9.1f" $name $group $count $low $mean $high $skew]
}
lappend lines "spare flops off the tree, as planned: $spare_flops"
foreach problem $problems {
    lappend lines "problem: $problem"
}

set text [join $lines \n]
puts $text
if {[info exists ::env(CLOCK_REPORT)] && $::env(CLOCK_REPORT) ne ""} {
    set channel [open $::env(CLOCK_REPORT) w]
    puts $channel $text
    close $channel
}

if {[llength $problems]} {
    error "clock tree report: [llength $problems] problems"
}
