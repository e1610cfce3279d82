# ==============================================================================
# check_views.tcl          Sign-off's port timing, timed again by port
# ==============================================================================

set corner  $::env(CHECK_CORNER)
set signoff $::env(CHECK_SIGNOFF)
set output  $::env(CHECK_OUT)
file mkdir [file dirname $output]

# ------------------------------------------------------------------------------
# Libraries, netlist and parasitics
# ------------------------------------------------------------------------------

set libraries [dict get [dict create SS $::env(CHECK_SLOW_LIBS) FF $::env(CHECK_FAST_LIBS)] $corner]
foreach lib [concat $libraries $::env(MACRO_LIBS)] {
    read_liberty $lib
}
read_verilog $::env(CHECK_NETLIST)
link_design fme
read_spef $::env(CHECK_SPEF)

# Sign-off's own constraints of this mode and corner, written by its timer
# in ns, with the reference register that it chose at this corner
set_cmd_units -time ns
read_sdc $::env(CHECK_SDC)
set_cmd_units -time ps

set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

set facts [open $output w]

# ------------------------------------------------------------------------------
# Sign-off's table
# ------------------------------------------------------------------------------

# The register nearest the mean clock arrival at this corner, and every end
# whose worst path starts at a port. The table holds one path an end.
set references {}
set ends {max {} min {}}
set table [open $signoff]
while {[gets $table line] >= 0} {
    if {[string match "reference\t*" $line]} {
        lappend references {*}[lrange [split $line \t] 1 2]
    } elseif {[string match "slack\t*" $line]} {
        lassign [split $line \t] - side - - - end start
        if {[string first / $start] < 0 && [string first / $end] >= 0} {
            dict lappend ends $side $end
        }
    }
}
close $table
if {![llength $references]} {
    error "$signoff names no reference register"
}

# Early and late arrival of the rising edge, in ps
foreach {clock pin} $references {
    with_output_to_variable text [list report_arrival -digits 4 [get_pins $pin]]
    if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
        error "no rising edge of $clock reaches $pin"
    }
    puts $facts [join [list reference $clock $pin $early $late] \t]
    puts [format "check: %s at %s, early %.1f ps, late %.1f ps" $clock $pin $early $late]
}

# ------------------------------------------------------------------------------
# Ports as sign-off times them
# ------------------------------------------------------------------------------

# The ends of the table are timed here too, to hold this session to it
set clock_ports {}
foreach clock [all_clocks] {
    lappend clock_ports {*}[lmap pin [get_property $clock sources] { get_full_name $pin }]
}
set inputs [lmap port [all_inputs] { if {[get_full_name $port] in $clock_ports} continue; set port }]

# A port that reaches no end, or that no start reaches, is left out
proc timed {port} {
    if {[get_property $port direction] eq "input"} {
        llength [get_fanout -from $port -endpoints_only -flat]
    } else {
        llength [get_fanin -to $port -startpoints_only -flat]
    }
}
set ports [lmap port [concat $inputs [all_outputs]] { if {![timed $port]} continue; set port }]

proc slack {object side} {
    format %.3f [get_property $object slack_$side]
}

foreach side {max min} {
    foreach end [lsort -unique [dict get $ends $side]] {
        puts $facts [join [list endpoint $end $side [slack [get_pins $end] $side]] \t]
    }
    foreach port [all_outputs] {
        if {$port in $ports} {
            puts $facts [join [list worst [get_full_name $port] $side [slack $port $side]] \t]
        }
    }
}

# ------------------------------------------------------------------------------
# Ports and registers alone
# ------------------------------------------------------------------------------

# With the paths from inputs to outputs cut, an input's slack is that of its
# paths to registers and an output's that of its paths from registers.
set_false_path -from $inputs -to [all_outputs]
foreach side {max min} {
    foreach port $ports {
        puts $facts [join [list register [get_full_name $port] $side [slack $port $side]] \t]
    }
}

puts $facts end
close $facts
puts "check: ports timed, written to $output"
