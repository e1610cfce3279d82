# ==============================================================================
# eco.tcl                  Repair round on the routed database
# ==============================================================================

source flow/setup.tcl

# ------------------------------------------------------------------------------
# Libraries, modes and corners
# ------------------------------------------------------------------------------

set ::clock_tree_built 1
read_corners $build_dir/5_route.odb

set block [ord::get_db_block]

# ------------------------------------------------------------------------------
# Nets at the router's last markers
# ------------------------------------------------------------------------------

# The wires of every signal net that the router's report names at a marker
# are removed, so the incremental route lays them again from new guides.
# The router itself lays again the wires of cells that the repair moves.
set marker_nets {}
if {[file exists $reports/5_2_route_drc.rpt]} {
    set report [open $reports/5_2_route_drc.rpt]
    foreach name [regexp -all -inline {net:(\S+)} [read $report]] {
        if {[string match net:* $name]} {
            continue
        }
        set net [$block findNet $name]
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set marker_nets $name $net
        }
    }
    close $report
}

# ------------------------------------------------------------------------------
# Repair on extracted parasitics
# ------------------------------------------------------------------------------

extract_layout

global_route -start_incremental
repair_timing -setup -setup_margin 2
free_hold_cells
repair_timing -hold -hold_margin $::env(HOLD_MARGIN_PS) {*}[run_hook hold_repair_options]
detailed_placement

dict for {name net} $marker_nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
puts "ECO: [dict size $marker_nets] nets at markers routed again"

global_route -end_incremental
detailed_route -output_drc $reports/5_3_eco_drc.rpt -verbose 1
check_antennas -report_file $reports/5_3_eco_antennas.txt
save_step 5_3_eco
