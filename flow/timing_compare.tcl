# ==============================================================================
# timing_compare.tcl       Endpoint slack of the final step
# ==============================================================================

source flow/setup.tcl

# ------------------------------------------------------------------------------
# Session of the final step
# ------------------------------------------------------------------------------

# The final layout, its modes and parasitics are read as for the final
# step's reports, one corner a session as sign-off reads them: setup at SS
# and hold at FF.
set corner $::env(COMPARE_CORNER)
set spef $::env(FINAL_DIR)/${design}_$corner.spef
if {![file exists $spef]} {
    error "missing parasitics $spef, run make final first"
}
set ::clock_tree_built 1
read_corners $build_dir/6_final.odb -corners $corner -spef $spef
run_hook before_timing_view
set side [dict get {ss max ff min} $corner]

# ------------------------------------------------------------------------------
# Worst slack of every endpoint
# ------------------------------------------------------------------------------

# Early and late arrival of the rising edge of a clock at a pin, in ps
proc clock_arrival {pin clock scene} {
    with_output_to_variable text [list report_arrival -scene $scene -digits 3 $pin]
    set pattern [format {\(%s \^\) r ([-0-9.]+):([-0-9.]+)} $clock]
    if {![regexp $pattern $text -> early late]} {
        error "no $clock arrival at [get_full_name $pin] in $scene"
    }
    return [list $early $late]
}

# The reference of an output port is the register whose clock arrival its
# budget counts from. The router's timer captures the output at the early
# arrival there for setup and at the late one for hold, and grants a credit
# against the launching register. Sign-off takes one arrival there and no
# credit. The spread between early and late arrival and the credit are
# written beside the slack, so that the comparison can add them back.
set table_file $::env(COMPARE_TABLE)
set table [open $table_file w]
puts $table [join {scene role endpoint slack startpoint reference spread credit} \t]

foreach scene $::scenes {
    set path_ends [find_timing_paths -path_delay $side -scenes $scene \
        -group_path_count 10000000 -endpoint_path_count 1]
    foreach path_end $path_ends {
        set role      [$path_end check_role]
        set reference -
        set spread    -
        if {[string match "output *" $role]} {
            set clock_pin [get_property $path_end endpoint_clock_pin]
            if {$clock_pin ne "" && $clock_pin ne "NULL"} {
                set clock [get_name [get_property $path_end endpoint_clock]]
                lassign [clock_arrival $clock_pin $clock $scene] early late
                set reference [get_full_name $clock_pin]
                set spread    [format %.3f [expr {$late - $early}]]
            }
        }

        # The credit enters the required time with the sign of the check, and
        # is written as the slack that it gives.
        set credit [expr {1e12 * [$path_end crpr]}]
        if {$side eq "min"} {
            set credit [expr {-$credit}]
        }
        puts $table [join [list $scene $role [get_full_name [get_property $path_end endpoint]] \
            [format %.3f [get_property $path_end slack]] \
            [get_full_name [get_property $path_end startpoint]] $reference $spread \
            [format %.3f $credit]] \t]
    }
    puts [format "%-9s %-4s %6d endpoints" $scene $side [llength $path_ends]]
}
puts $table end
close $table
puts "endpoint slack written to $table_file"

# ------------------------------------------------------------------------------
# Reset feedthroughs
# ------------------------------------------------------------------------------

foreach scene [lsearch -all -inline $::scenes func_*] {
    foreach port {kp_tready hom_valid} {
        report_checks -path_delay $side -scenes $scene -from [get_ports core_rst_n] -to [get_ports $port] \
            -format full_clock_expanded -fields {slew cap input_pins} -digits 1
    }
}
