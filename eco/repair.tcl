# ==============================================================================
# repair.tcl               Setup or hold repair of the ECO layout
# ==============================================================================

source flow/setup.tcl
source eco/place_new.tcl

set eco_reports $::env(ECO_REPORTS)
set kind        $::env(ECO_REPAIR)
set margin      $::env(HOLD_MARGIN_PS)

# ------------------------------------------------------------------------------
# Routed layout on sign-off's parasitics
# ------------------------------------------------------------------------------

# Setup binds at SS and hold at FF. A session of one corner gives the port
# budgets the reference register that sign-off takes at that corner.
set corner [dict get {setup ss hold ff} $kind]
set ::clock_tree_built 1
read_corners $build_dir/$::env(ECO_SOURCE).odb -corners $corner -spef $::env(ECO_SPEF)
run_hook before_timing_view
set block [ord::get_db_block]

proc report_slack {file} {
    set out [open $file w]
    foreach scene $::scenes {
        puts $out [format "%-9s setup %8.1f ps  hold %8.1f ps" $scene \
            [worst_slack -max -scene $scene] [worst_slack -min -scene $scene]]
    }
    close $out
}
report_slack $eco_reports/eco_${kind}_before.txt

# The cells of release 1.1 keep their masters and places. Repairs may add
# cells on any net, and size only the ECO's own cells.
set old_insts [$block getInsts]
set eco_cells [dict create]
set listing [open $build_dir/$::env(ECO_SOURCE).cells]
foreach name [split [string trim [read $listing]] \n] {
    dict set eco_cells $name 1
}
close $listing
set frozen_cells {}
foreach inst $old_insts {
    if {![dict exists $eco_cells [$inst getName]]} {
        lappend frozen_cells [$inst getName]
    }
}
set_dont_touch [get_cells $frozen_cells]

global_route -start_incremental

# ------------------------------------------------------------------------------
# Repair at the flow's own margins
# ------------------------------------------------------------------------------

if {$kind eq "setup"} {
    repair_design
    repair_timing -setup -setup_margin 5
} else {
    set_dont_use $::env(HOLD_CELLS)
    unset_dont_use $::env(LATE_HOLD_CELLS)
    repair_timing -hold -hold_margin $margin {*}[run_hook hold_repair_options]
}

set new_cells [cells_since $old_insts]
unset_dont_touch [get_cells $frozen_cells]
puts "ECO $kind repair added [llength $new_cells] cells"

# ------------------------------------------------------------------------------
# Placement and routing of the new cells
# ------------------------------------------------------------------------------

# The fill around the ECO's cells gives way, and only they move: new cells
# to free sites, and cells that a repair made larger where they overlap
set moving $new_cells
foreach name [dict keys $eco_cells] {
    set inst [$block findInst $name]
    if {$inst ne "NULL"} {
        lappend moving $inst
    }
}
clear_fill_around $moving
set removed_fill [place_new_cells $moving]
report_slack $eco_reports/eco_${kind}_after.txt

global_route -end_incremental
detailed_route -output_drc $eco_reports/eco_${kind}_drc.rpt -verbose 1
save_step $::env(ECO_RESULT)

set listing [open $build_dir/$::env(ECO_RESULT).cells w]
foreach name [concat [dict keys $eco_cells] [lmap inst $new_cells { $inst getName }]] {
    puts $listing $name
}
close $listing

set summary [open $eco_reports/eco_$kind.txt w]
puts $summary [format "Cells added        %6d" [llength $new_cells]]
puts $summary [format "Fill cells removed %6d" $removed_fill]
foreach inst $new_cells {
    lassign [$inst getLocation] x y
    puts $summary [format "%-36s %-20s %9.3f %9.3f" [$inst getName] [[$inst getMaster] getName] \
        [microns $x] [microns $y]]
}
close $summary
