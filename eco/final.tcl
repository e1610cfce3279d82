# ==============================================================================
# final.tcl                Final database, netlist and checks of the ECO
# ==============================================================================

source flow/setup.tcl

set final_dir $::env(FINAL_DIR)
file mkdir $final_dir

# ------------------------------------------------------------------------------
# Spliced layout
# ------------------------------------------------------------------------------

read_lef $stack/tech_7layer.lef
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
}
read_def $build_dir/eco_3_route.def
set block [ord::get_db_block]

# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------

# No cell moved and no fill changed, so placement and grid are checked only
# to see that the splice kept them
check_placement -verbose
foreach supply {VDD VSS} {
    check_power_grid -net $supply -error_file $reports/6_grid_$supply.txt
}

# Spacing, shorts and opens of the whole layout, with the spliced wires in it
set faults [run_hook routing_faults]
if {$faults eq ""} {
    error "no check of the spliced wiring is available"
}
if {$faults > 0} {
    error "the spliced layout has $faults routing faults, see $reports/6_drc.rpt"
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
