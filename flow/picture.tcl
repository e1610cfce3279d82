# ==============================================================================
# picture.tcl              Picture of a saved layout step
# ==============================================================================

read_lef $::env(STACK_DIR)/tech_7layer.lef
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
}
read_def $::env(PICTURE_DEF)

# Cells and macros show through: the grid and the routing layers are hidden
set hidden {}
foreach layer {M1 M2 M3 M4 M5 M6 M7 V1 V2 V3 V4 V5 V6} {
    lappend hidden -display_option [list "Layers/$layer" false]
}
# Microns a pixel; 0.37 gives about 1000 pixels across the die
set resolution 0.25
if {[info exists ::env(PICTURE_RESOLUTION)]} {
    set resolution $::env(PICTURE_RESOLUTION)
}
save_image -resolution $resolution {*}$hidden $::env(PICTURE_PNG)
