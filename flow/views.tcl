# ==============================================================================
# views.tcl                LEF abstract and timing views of fme
# ==============================================================================

source flow/setup.tcl

set views_dir $::env(VIEWS_DIR)
set kind      $::env(VIEW_KIND)
file mkdir $views_dir

read_lef $stack/tech_7layer.lef
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
}

# ------------------------------------------------------------------------------
# LEF abstract
# ------------------------------------------------------------------------------

# Every layer up to M7 is blocked over the die, and the M7 straps stay as the
# supply pins where the chip's grid lands.
if {$kind eq "lef"} {
    read_db $build_dir/6_final.odb
    write_abstract_lef -bloat_occupied_layers $views_dir/$design.lef
    exit
}

# ------------------------------------------------------------------------------
# Timing view of one corner
# ------------------------------------------------------------------------------

# One corner a session, because a view written with both corners loaded
# takes the slow clock-to-output at the fast corner too. A kind of ss or ff
# is the functional view of that corner, and shift_ss or shift_ff the scan
# shift view, each timed by the SDC that VIEW_SDC names.
if {![regexp {^(?:shift_)?(ss|ff)$} $kind -> corner]} {
    error "unknown view kind $kind"
}
set libs [dict get [dict create ss $::env(SLOW_LIBS) ff $::env(FAST_LIBS)] $corner]
foreach lib [concat $libs $::env(MACRO_LIBS)] {
    read_liberty $lib
}
read_db $build_dir/6_final.odb

set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)

# The hand-off SPEF, extracted as sign-off extracts, serves both corners
read_spef $::env(VIEW_SPEF)
report_parasitic_annotation
run_hook before_timing_view

write_timing_model -library_name ${design}_$kind $views_dir/${design}_$kind.lib
