# ==============================================================================
# cts.tcl                  Clock trees and timing repair at both corners
# ==============================================================================

source flow/setup.tcl

# ------------------------------------------------------------------------------
# Libraries, modes and corners
# ------------------------------------------------------------------------------

read_corners $build_dir/3_3_place.odb

set block [ord::get_db_block]

# ------------------------------------------------------------------------------
# Macro clock pins
# ------------------------------------------------------------------------------

# Each macro is clocked through its own clock gate, whose output drives the
# macro's clock pin alone. The gates leave the tree while it is built, so
# the builder does not give the macros a tree of their own, and join the
# register tree afterwards.
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set gate ""
        foreach iterm [[[$inst findITerm clk] getNet] getITerms] {
            if {[$iterm isOutputSignal]} {
                set gate [$iterm getInst]
            }
        }
        if {$gate eq "" || ![string match ICG* [[$gate getMaster] getName]]} {
            error "the clock pin of [$inst getName] is not driven by a clock gate"
        }
        set gate_clock [$gate findITerm CLK]
        lappend macros [list $inst [[$gate_clock getNet] getName] $gate]
        $gate_clock disconnect
    }
}

# ------------------------------------------------------------------------------
# Clock trees
# ------------------------------------------------------------------------------

# The platform prices clock wires at 51 ohm/um. The tree runs on M5 and
# above, at about 19 ohm/um.
set_wire_rc -clock -layer M5

# The tree builder stops on a dont-touch flop, so the spare flops of the
# ECO islands are released for its run alone. Their clock pins are tied,
# so the tree never reaches them.
set spare_flops {}
foreach inst [$block getInsts] {
    if {[string match SPARE_* [$inst getName]] && [string match SDF* [[$inst getMaster] getName]]} {
        $inst setDoNotTouch 0
        lappend spare_flops $inst
    }
}

set max_skew 25
clock_tree_synthesis \
    -root_buf BUFx24_ASAP7_75t_L \
    -buf_list {BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L} \
    -max_skew $max_skew

foreach inst $spare_flops {
    $inst setDoNotTouch 1
}

# ------------------------------------------------------------------------------
# Macros on the register tree
# ------------------------------------------------------------------------------

source flow/macro_clocks.tcl

proc clock_arrival {pin_name} {
    get_property [get_pins $pin_name] arrival_max_rise
}

# The clock port net above a tree net, when only buffers stand between
# them. A net behind a clock gate would stop the macro with the gated flops.
proc tree_root {net} {
    for {set level 0} {$level < 16} {incr level} {
        set driver [driver_of $net]
        if {$driver eq ""} {
            set ::tree_depth $level
            return [$net getName]
        }
        if {![string match BUF* [[$driver getMaster] getName]]} {
            return ""
        }
        set net [[$driver findITerm A] getNet]
    }
    return ""
}

proc pin_centre {iterm} {
    set box [$iterm getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# A macro input needs 50 ps of hold at every corner. Each macro's clock gate
# moves beside its clock pin, and its clock input joins a free tree net. A
# gate there gets about the arrival of the net's nearest pin plus the wire to
# it. The gate's drive matches the four-strength buffer of earlier releases
# into the pin, so the ranking prices it as it priced the buffer. The five nets that promise an arrival nearest to 50 ps before
# the macro's source flops are tried on all macros at once, and each macro
# keeps the net whose arrival the timer then reads nearest its target. The
# wire is priced at 0.5 ps/um and the buffer at 15 ps for the ranking only.
set macro_lead     50.0
set wire_ps_per_um 0.5
set reach_um       120.0
set buffer_ps      15.0
set tries          5
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# The port net and the nets of the tree's first three buffer levels are
# left out: a gate's wire on such a trunk slows every flop below it, and on
# a layout of the new base a macro gate on a second-level net moved the
# flops' mean arrival by 25 ps and doubled the hold cells.
set min_tree_depth 4
set tree_pins {}
foreach net [$block getNets] {
    if {[string match clknet_* [$net getName]]} {
        set root [tree_root $net]
        if {$root eq "" || $::tree_depth < $min_tree_depth} {
            continue
        }
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                dict lappend tree_pins $root [list $iterm $net]
            }
        }
    }
}

# Free pins within reach of a point, each net by its best promise
proc promises {root_net pin_x pin_y reach_um target} {
    set promise {}
    foreach pair [dict get $::tree_pins $root_net] {
        lassign $pair iterm net
        lassign [pin_centre $iterm] x y
        set reach [microns [expr {abs($x - $pin_x) + abs($y - $pin_y)}]]
        if {$reach > $reach_um} {
            continue
        }
        set name [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
        set gap [expr {abs([clock_arrival $name] + $::wire_ps_per_um * $reach - $target)}]
        if {![dict exists $promise $net] || $gap < [dict get $promise $net]} {
            dict set promise $net $gap
        }
    }
    return $promise
}

proc place_macro_clock_gate {macro gate} {
    set clock_pin [$macro findITerm clk]
    lassign [pin_centre $clock_pin] pin_x pin_y
    set box [$macro getBBox]
    set gap [dbu [expr {$::macro_halo + 1.0}]]
    if {$pin_x - [$box xMin] > [$box xMax] - $pin_x} {
        set x [expr {[$box xMax] + $gap}]
    } else {
        set x [expr {[$box xMin] - $gap - [[$gate getMaster] getWidth]}]
    }
    $gate setLocation $x $pin_y
    $gate setPlacementStatus PLACED
    [[$gate findITerm GCLK] getNet] setSigType CLOCK
    return [$gate findITerm CLK]
}

set choices {}
foreach entry $macros {
    lassign $entry macro root_net gate
    set flops [source_flops $macro]
    set arrivals [lmap flop $flops { clock_arrival [$flop getName]/CLK }]
    set flop_mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    set target [expr {$flop_mean - $macro_lead}]

    lassign [pin_centre [$macro findITerm clk]] pin_x pin_y
    set feed [place_macro_clock_gate $macro $gate]
    set promise [promises $root_net $pin_x $pin_y $reach_um [expr {$target - $buffer_ps}]]
    if {![dict size $promise]} {
        error "no free $root_net tree pin within $reach_um um of [$macro getName]"
    }
    set nets [lrange [dict keys [lsort -stride 2 -index 1 -real $promise]] 0 [expr {$tries - 1}]]
    dict set choices [$macro getName] [dict create feed $feed target $target \
        flops [llength $flops] flop_list $flops flop_mean $flop_mean nets $nets best "" gap inf hold -inf]
}

# Hold at the macro inputs binds at FF, where the lead is about 0.6 of that
# at SS. A net serves a macro better when it brings the worst hold slack of
# the macro's inputs at FF to the goal, and among such nets when its arrival
# lies nearer the target. With no net at the goal, the best hold wins.
set hold_goal_ps 15.0
proc serves_better {name gap hold} {
    set best_gap  [dict get $::choices $name gap]
    set best_hold [dict get $::choices $name hold]
    set meets      [expr {$hold >= $::hold_goal_ps}]
    set best_meets [expr {$best_hold >= $::hold_goal_ps}]
    if {$meets != $best_meets} {
        return $meets
    }
    if {$meets} {
        return [expr {$gap < $best_gap}]
    }
    return [expr {$hold > $best_hold}]
}

proc keep_if_better {name net} {
    set gap [expr {abs([clock_arrival $name/clk] - [dict get $::choices $name target])}]
    set hold [lindex [input_hold_slack $name func_ff] 0]
    if {[serves_better $name $gap $hold]} {
        dict set ::choices $name gap $gap
        dict set ::choices $name hold $hold
        dict set ::choices $name best $net
    }
}

for {set try 0} {$try < $tries} {incr try} {
    dict for {name choice} $choices {
        set net [lindex [dict get $choice nets] $try]
        set feed [dict get $choice feed]
        if {$net ne ""} {
            if {[$feed getNet] ne "NULL"} {
                $feed disconnect
            }
            $feed connect $net
        }
    }
    estimate_parasitics -placement
    dict for {name choice} $choices {
        set net [lindex [dict get $choice nets] $try]
        if {$net eq ""} {
            continue
        }
        keep_if_better $name $net
    }
}

# Macros that share a net move each other's arrival, so the macros still
# short of the hold goal or over 10 ps from their target try their nets once
# more, one at a time, with every other macro on its chosen net.
proc hang_chosen {} {
    dict for {name choice} $::choices {
        set feed [dict get $choice feed]
        $feed disconnect
        $feed connect [dict get $choice best]
    }
}

hang_chosen
estimate_parasitics -placement
dict for {name choice} $choices {
    dict set choices $name gap [expr {abs([clock_arrival $name/clk] - [dict get $choice target])}]
    dict set choices $name hold [lindex [input_hold_slack $name func_ff] 0]
}
dict for {name choice} $choices {
    if {[dict get $choices $name gap] <= 10.0 && [dict get $choices $name hold] >= $hold_goal_ps} {
        continue
    }
    set feed [dict get $choice feed]
    foreach net [dict get $choice nets] {
        $feed disconnect
        $feed connect $net
        estimate_parasitics -placement
        keep_if_better $name $net
    }
    $feed disconnect
    $feed connect [dict get $choices $name best]
}

detailed_placement

# ------------------------------------------------------------------------------
# Port budgets from the built tree
# ------------------------------------------------------------------------------

set ::clock_tree_built 1
read_modes
run_hook after_constraints
estimate_parasitics -placement

report_macro_clocks $reports/4_cts_tree.txt
report_clock_latency > $reports/4_cts_latency.txt
report_clock_skew >> $reports/4_cts_latency.txt

# ------------------------------------------------------------------------------
# Timing repair
# ------------------------------------------------------------------------------

repair_design
repair_timing -setup -setup_margin 10
set before_hold [lmap inst [$block getInsts] { $inst getName }]
foreach scene {func_ss func_ff shift_ss shift_ff} {
    report_checks -path_delay min -scenes $scene -slack_max 0 -group_path_count 100000 -format end \
        > $reports/4_cts_hold_before_$scene.txt
}

# Hold is repaired at both corners and in both modes, only where an end
# misses the margin
free_hold_cells
late_hold_ends exclude
repair_timing -hold -hold_margin $::env(HOLD_MARGIN_PS) -max_buffer_percent 30 {*}[run_hook hold_repair_options]
late_hold_ends include
detailed_placement
check_placement -verbose

# ------------------------------------------------------------------------------
# Hold cells at the macro inputs
# ------------------------------------------------------------------------------

foreach name $before_hold {
    dict set old_insts $name 1
}
set macro_hold_cells 0
foreach entry $macros {
    set macro [lindex $entry 0]
    foreach iterm [$macro getITerms] {
        if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
            continue
        }
        set driver [driver_of [$iterm getNet]]
        while {$driver ne "" && ![dict exists $old_insts [$driver getName]]} {
            incr macro_hold_cells
            set input [input_net $driver]
            set driver [expr {$input eq "" ? "" : [driver_of $input]}]
        }
    }
}
set hold_cells [expr {[llength [$block getInsts]] - [llength $before_hold]}]

save_step 4_cts

# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------

estimate_parasitics -placement
set summary [open $reports/4_cts.txt w]
foreach scene {func_ss shift_ss} {
    puts $summary [format "Setup %-9s worst %8.1f ps  total %10.1f ps" $scene \
        [worst_slack -max -scene $scene] [total_negative_slack -max -scene $scene]]
}
foreach scene {func_ss func_ff shift_ss shift_ff} {
    puts $summary [format "Hold  %-9s worst %8.1f ps" $scene [worst_slack -min -scene $scene]]
}
puts $summary [format "Hold cells added          %6d" $hold_cells]
puts $summary [format "Hold cells at macro pins  %6d" $macro_hold_cells]
close $summary
report_checks -path_delay max -scenes func_ss -sort_by_slack -group_path_count 30 -format end > $reports/4_cts_setup.txt
report_checks -path_delay min -sort_by_slack -group_path_count 30 -format end > $reports/4_cts_hold.txt
report_checks -path_delay max -scenes func_ss -sort_by_slack -group_path_count 5 -digits 1 \
    -fields {fanout cap slew} > $reports/4_cts_paths.txt
