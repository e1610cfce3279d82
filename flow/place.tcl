# ==============================================================================
# place.tcl                Global placement, scan chains, legal placement
# ==============================================================================

source flow/setup.tcl

read_libraries
read_db $build_dir/2_floorplan.odb
read_constraints

# ------------------------------------------------------------------------------
# Global placement
# ------------------------------------------------------------------------------

# A target density a little above the starting utilization keeps each unit
# together and leaves room in the channels for buffers and the tree.
set density 0.56

# The keypoint pins stand 0.048 um apart on the north edge, and after
# placement each of their 288 nets gains a port buffer (global route) and a
# delay cell (hold repair on routed wires) beside the pins. The rows under
# the pin field are held to a lower density during global placement, so
# that those cells find sites there and the router room to escape the pins.
# The screen is removed before legalization, which would read it as a hard
# blockage.
set pin_field_depth   8.0
set pin_field_side    4.0
set pin_field_density 30.0
proc pin_field_screen {pattern} {
    set block [ord::get_db_block]
    set core  [$block getCoreArea]
    set x_min inf
    set x_max -inf
    foreach bterm [$block getBTerms] {
        if {![string match $pattern [$bterm getName]]} {
            continue
        }
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                set x_min [expr {min($x_min, [$box xMin])}]
                set x_max [expr {max($x_max, [$box xMax])}]
            }
        }
    }
    set screen [odb::dbBlockage_create $block \
        [expr {int($x_min) - [dbu $::pin_field_side]}] [expr {[$core yMax] - [dbu $::pin_field_depth]}] \
        [expr {int($x_max) + [dbu $::pin_field_side]}] [$core yMax]]
    $screen setMaxDensity $::pin_field_density
    puts "pin field screen of $pattern: [microns [expr {int($x_min)}]] to [microns [expr {int($x_max)}]] um, density $::pin_field_density %"
    return $screen
}
set screen [pin_field_screen {kp_tdata*}]
global_placement -timing_driven -density $density {*}[run_hook global_placement_options]
odb::dbBlockage_destroy $screen
save_step 3_1_global

# ------------------------------------------------------------------------------
# ECO islands and revision cells
# ------------------------------------------------------------------------------

source flow/spares.tcl
place_islands
save_step 3_1_spares

# ------------------------------------------------------------------------------
# Scan chains
# ------------------------------------------------------------------------------

source flow/scan_stitch.tcl

# Slew, capacitance and fan-out repair also builds the buffer tree of scan_en
# and buffers the long scan wires
estimate_parasitics -placement
repair_design
save_step 3_2_scan

# ------------------------------------------------------------------------------
# Legal placement
# ------------------------------------------------------------------------------

detailed_placement

# Setup repair on the legal placement, before the tree is built. The paths
# as they stand before it show where the RTL needs another stage.
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 60 -format end > $reports/3_place_before_repair.txt
repair_timing -setup

# The repairs put buffers on long wires, also where no logic stood before
cover_islands
detailed_placement
optimize_mirroring
check_placement -verbose
save_step 3_3_place
write_verilog -remove_cells [list $tap_master] $build_dir/3_3_place.v

# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------

estimate_parasitics -placement
source flow/report_place.tcl
