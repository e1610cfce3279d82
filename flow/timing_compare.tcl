# ==============================================================================
# timing_compare.tcl       Reset feedthrough timing against sign-off
# ==============================================================================

source flow/setup.tcl

# ------------------------------------------------------------------------------
# Session of the final step
# ------------------------------------------------------------------------------

# Modes, scenes and parasitics are read as final.tcl reads them, so the first
# table is the view of its reports.
set ::clock_tree_built 1
read_corners $build_dir/$::env(ROUTED).odb

set final_dir $::env(FINAL_DIR)
foreach corner {ss ff} {
    set spef $final_dir/${design}_$corner.spef
    if {![file exists $spef]} {
        error "missing parasitics $spef, run make final first"
    }
    read_spef -name $corner $spef
}
define_scenes {-spef ss} {-spef ff}

# ------------------------------------------------------------------------------
# Sign-off figures
# ------------------------------------------------------------------------------

# SIGNOFF_TIMING names the timing folder of a sign-off run (OUT/timing/func).
# Its sta.tsv holds the worst slack of every endpoint in ns.
set signoff_slack [dict create]
if {[info exists ::env(SIGNOFF_TIMING)] && $::env(SIGNOFF_TIMING) ne ""} {
    foreach {scene folder} {func_ss SS func_ff FF} {
        set facts [file join $::env(SIGNOFF_TIMING) $folder sta.tsv]
        if {![file exists $facts]} {
            error "missing sign-off timing $facts"
        }
        set in [open $facts]
        while {[gets $in line] >= 0} {
            set fields [split $line \t]
            if {[lindex $fields 0] ne "slack" || [lindex $fields 6] ne "core_rst_n"} {
                continue
            }
            set side  [lindex $fields 1]
            set slack [expr {1000.0 * [lindex $fields 4]}]
            dict set signoff_slack $scene $side [lindex $fields 5] $slack
        }
        close $in
    }
}

# ------------------------------------------------------------------------------
# Feedthrough table
# ------------------------------------------------------------------------------

set ports      {kp_tready hom_valid}
set reset_port [get_ports core_rst_n]

# Early and late arrival of the rising core clock at a pin, in ps
proc clock_arrival {pin scene} {
    with_output_to_variable text [list report_arrival -scene $scene -digits 3 $pin]
    if {![regexp {\(core_clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        error "no core_clk arrival at [get_full_name $pin] in $scene"
    }
    return [list $early $late]
}

# The spread is the late less the early clock arrival at the reference
# register. The router's timer takes the early arrival at an output for setup
# and the late one for hold, while sign-off takes the same arrival at both
# ends of a port path. A path from port to port therefore reads the spread
# worse in the router, and the sum column is the sign-off reading.
proc feedthrough_table {view} {
    global ports reset_port signoff_slack
    puts ""
    puts "View: $view"
    puts [format "%-8s %-5s %-10s %8s %8s %8s %9s  %s" \
        Scene Check Port Slack Spread Sum Sign-off Reference]
    foreach scene {func_ss func_ff} {
        foreach side {max min} {
            foreach port $ports {
                set ends [find_timing_paths -path_delay $side -scenes $scene \
                    -from $reset_port -to [get_ports $port]]
                if {[llength $ends] != 1} {
                    error "expected one $side path from core_rst_n to $port in $scene"
                }
                set path_end  [lindex $ends 0]
                set slack     [get_property $path_end slack]
                set reference [get_property $path_end endpoint_clock_pin]
                lassign [clock_arrival $reference $scene] early late
                set spread [expr {$late - $early}]
                set signoff "-"
                if {[dict exists $signoff_slack $scene $side $port]} {
                    set signoff [format %.1f [dict get $signoff_slack $scene $side $port]]
                }
                puts [format "%-8s %-5s %-10s %8.1f %8.1f %8.1f %9s  %s" \
                    $scene [expr {$side eq "max" ? "setup" : "hold"}] $port \
                    $slack $spread [expr {$slack + $spread}] $signoff [get_full_name $reference]]
            }
        }
    }
}

# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------

feedthrough_table "final step"

# The timing views drop the extra margins that the repair steps aim with
run_hook before_timing_view
feedthrough_table "library delays, as the timing views"

foreach scene {func_ss func_ff} {
    foreach port $ports {
        report_checks -path_delay max -scenes $scene -from $reset_port -to [get_ports $port] \
            -format full_clock_expanded -fields {slew cap input_pins} -digits 1
    }
}
