# ==============================================================================
# make_clock_def.tcl       Placed DEF of the small scan netlist
# ==============================================================================

read_lef $::env(STACK_DIR)/tech_7layer.lef
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
}
read_verilog $::env(FAULT_NETLIST)
link_design fme

initialize_floorplan -site asap7sc7p5t -die_area {0 0 30 30} -core_area {2 2 28 28}
source $::env(STACK_DIR)/make_tracks.tcl
place_pins -hor_layers M4 -ver_layers M5
global_placement -skip_io -density 0.4
detailed_placement

write_def $::env(FAULT_DEF)
