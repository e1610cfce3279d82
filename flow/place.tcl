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
global_placement -timing_driven -density $density {*}[run_hook global_placement_options]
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
