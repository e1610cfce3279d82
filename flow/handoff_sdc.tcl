# ==============================================================================
# handoff_sdc.tcl          Self-contained SDC of one mode for integration
# ==============================================================================

source flow/setup.tcl

set mode        $::env(SDC_MODE)
set constraints $::env(SDC_SOURCE)
set output      $::env(SDC_OUTPUT)
file mkdir [file dirname $output]

# ------------------------------------------------------------------------------
# Final layout at both corners
# ------------------------------------------------------------------------------

read_lef $stack/tech_7layer.lef
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
}
foreach lib [concat $::env(SLOW_LIBS) $::env(FAST_LIBS) $::env(MACRO_LIBS)] {
    read_liberty $lib
}
read_db $build_dir/6_final.odb

read_spef -name ss $::env(FINAL_DIR)/${design}_ss.spef
read_spef -name ff $::env(FINAL_DIR)/${design}_ff.spef

# The scenes come before the constraints, because the port budgets are
# resolved while the SDC is read. Each reference pin is then the register
# nearest the mean clock arrival at both corners with the extracted wires.
set_mode $mode
define_scene ${mode}_ss -mode $mode -liberty [concat $::env(SLOW_LIBS) $::env(MACRO_LIBS)] -spef ss
define_scene ${mode}_ff -mode $mode -liberty [concat $::env(FAST_LIBS) $::env(MACRO_LIBS)] -spef ff
run_hook before_timing_view

# ------------------------------------------------------------------------------
# Constraints with the tree built
# ------------------------------------------------------------------------------

set ::clock_tree_built 1
read_sdc $constraints

write_sdc -no_timestamp -digits 4 $output

# The driving cell is written with the slow library's name. It is dropped,
# so that a session of either corner takes its own BUFx2_ASAP7_75t_R.
set file [open $output]
set text [read $file]
close $file
regsub -all -line { -library \S+ -lib_cell } $text { -lib_cell } text
set file [open $output w]
puts -nonewline $file $text
close $file

puts "hand-off SDC of mode $mode written to $output"
