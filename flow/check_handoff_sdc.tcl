# ==============================================================================
# check_handoff_sdc.tcl    Hand-off SDC read as chip integration reads it
# ==============================================================================

set corner    $::env(CHECK_CORNER)
set netlist   $::env(CHECK_NETLIST)
set spef      $::env(CHECK_SPEF)
set sdc       $::env(CHECK_SDC)
set output    $::env(CHECK_OUT)
file mkdir [file dirname $output]

# ------------------------------------------------------------------------------
# Libraries, netlist and parasitics
# ------------------------------------------------------------------------------

# Only the kit's Liberty of this corner and the macros' own
set libraries [dict get [dict create SS $::env(CHECK_SLOW_LIBS) FF $::env(CHECK_FAST_LIBS)] $corner]
foreach lib [concat $libraries $::env(MACRO_LIBS)] {
    read_liberty $lib
}

# Warnings from here to the timing are counted against the hand-off views
puts "check: reading netlist, parasitics and constraints"
read_verilog $netlist
link_design fme
read_spef $spef

# Only the mode's own SDC reads this flag. Its port budgets are then
# resolved on the built tree, as the flow resolves them.
set ::clock_tree_built 1
read_sdc $sdc
puts "check: constraints read"

# ------------------------------------------------------------------------------
# Timing as sign-off reads it
# ------------------------------------------------------------------------------

set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

write_sdc -no_timestamp -digits 4 ${output}_read.sdc
if {[info exists ::env(CHECK_TIMING)] && !$::env(CHECK_TIMING)} {
    exit
}

# Worst path to every endpoint with its startpoint, slack in ps
set table [open $output.tsv w]
foreach side {max min} {
    foreach end [find_timing_paths -path_delay $side -group_path_count 10000000 -endpoint_path_count 1] {
        puts $table [join [list $side [format %.3f [expr {[$end slack] * 1e12}]] \
            [get_full_name [$end pin]] [get_full_name [get_property $end startpoint]]] \t]
    }
    puts $table [join [list worst_$side [format %.3f [expr {[sta::worst_slack_cmd $side] * 1e12}]]] \t]
}
puts $table end
close $table

report_parasitic_annotation
report_worst_slack -max
report_worst_slack -min
puts "check: timing written to $output.tsv"
