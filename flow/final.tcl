# ==============================================================================
# final.tcl                Fill, checks, final netlist and parasitics
# ==============================================================================

source flow/setup.tcl

set final_dir $::env(FINAL_DIR)
file mkdir $final_dir

# ------------------------------------------------------------------------------
# Libraries, modes and corners
# ------------------------------------------------------------------------------

set ::clock_tree_built 1
read_corners $build_dir/$::env(ROUTED).odb

set block [ord::get_db_block]

# ------------------------------------------------------------------------------
# Fill and checks
# ------------------------------------------------------------------------------

# The strips kept free of cells before the macros' pin edges are filled too.
# Left empty, they part the n-well of a channel's rows from the taps at the
# row ends.
foreach blockage [$block getBlockages] {
    odb::dbBlockage_destroy $blockage
}

# Plain fillers only, because decap cells added after routing can break the
# spacing to wires already drawn
filler_placement {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
global_connect
check_placement -verbose

foreach supply {VDD VSS} {
    check_power_grid -net $supply -error_file $reports/6_grid_$supply.txt
}

# ------------------------------------------------------------------------------
# Final database, layout and netlist
# ------------------------------------------------------------------------------

write_db  $build_dir/6_final.odb
write_def $final_dir/$design.def

set physical_cells [list $tap_master]
foreach flavour {L R SL} {
    lappend physical_cells FILLER_ASAP7_75t_$flavour FILLERxp5_ASAP7_75t_$flavour
}
write_verilog -remove_cells $physical_cells $final_dir/$design.v
