# ==============================================================================
# extract_def.tcl          Parasitics of a DEF, extracted as at sign-off
# ==============================================================================

# ------------------------------------------------------------------------------
# Layout
# ------------------------------------------------------------------------------

read_lef $::env(EXTRACT_TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
}
read_def $::env(EXTRACT_DEF)

# ------------------------------------------------------------------------------
# Cut resistances
# ------------------------------------------------------------------------------

# Neither the LEF nor the extraction rules give a via resistance, so every
# via would count as a short. The kit's RC settings give them in kilohms,
# the Liberty unit, and the database takes ohms. V0 has no entry and stays 0.
set settings [open $::env(EXTRACT_LAYER_RC)]
set cuts 0
foreach line [split [read $settings] \n] {
    if {[regexp {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> name kilohms]} {
        set layer [[ord::get_db_tech] findLayer $name]
        if {$layer eq "NULL"} {
            error "$::env(EXTRACT_LAYER_RC) names via layer $name, which the technology does not have"
        }
        $layer setResistance [expr {1000.0 * $kilohms}]
        puts [format "Cut %-3s %6.2f ohm" $name [$layer getResistance]]
        incr cuts
    }
}
close $settings
if {$cuts == 0} {
    error "no via resistance found in $::env(EXTRACT_LAYER_RC)"
}

# ------------------------------------------------------------------------------
# Extraction
# ------------------------------------------------------------------------------

# The rules' layer count must match the technology's metals, because the
# extractor indexes the tables of a wire between two metals by that count
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(EXTRACT_RULES)

file mkdir [file dirname $::env(SPEF_OUTPUT)]
write_spef $::env(SPEF_OUTPUT)
