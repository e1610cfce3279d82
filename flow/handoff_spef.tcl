# ==============================================================================
# handoff_spef.tcl         Hand-off parasitics, extracted as at sign-off
# ==============================================================================

set design $::env(DESIGN)
set stack  $::env(STACK_DIR)
set output $::env(SPEF_OUTPUT)

# ------------------------------------------------------------------------------
# Final layout
# ------------------------------------------------------------------------------

read_lef $stack/tech_7layer.lef
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
}
read_def $::env(FINAL_DIR)/$design.def

# ------------------------------------------------------------------------------
# Cut resistances
# ------------------------------------------------------------------------------

# Neither the LEF nor the extraction rules give a via resistance, so every
# via would count as a short. The stack's RC settings give them in kilohms,
# the Liberty unit, and the database takes ohms. V0 has no entry and stays 0.
set settings [open $stack/setRC.tcl]
set cuts 0
foreach line [split [read $settings] \n] {
    if {[regexp {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> name kilohms]} {
        set layer [[ord::get_db_tech] findLayer $name]
        if {$layer eq "NULL"} {
            error "setRC.tcl names via layer $name, which the stack does not have"
        }
        $layer setResistance [expr {1000.0 * $kilohms}]
        puts [format "Cut %-3s %6.2f ohm" $name [$layer getResistance]]
        incr cuts
    }
}
close $settings
if {$cuts == 0} {
    error "no via resistance found in $stack/setRC.tcl"
}

# ------------------------------------------------------------------------------
# Extraction
# ------------------------------------------------------------------------------

# The kit's own rules file is read, not the stack's trimmed copy, because
# sign-off extracts with it. On the final layout of run 5 the trimmed copy
# read 12.5% more net capacitance. The kit has one model for every corner.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules

file mkdir [file dirname $output]
write_spef $output
