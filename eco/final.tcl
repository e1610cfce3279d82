# ==============================================================================
# final.tcl                Fill and final views of the ECO layout
# ==============================================================================

source flow/setup.tcl

set final_dir $::env(FINAL_DIR)
file mkdir $final_dir

set ::clock_tree_built 1
read_corners $build_dir/$::env(ECO_SOURCE).odb
set block [ord::get_db_block]

# ------------------------------------------------------------------------------
# Fill and checks
# ------------------------------------------------------------------------------

# Only the sites that the ECO cleared are empty. The new fill takes a
# prefix of its own, so that no name of release 1.1's fill is used again.
filler_placement -prefix ECO_FILLER_ {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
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
