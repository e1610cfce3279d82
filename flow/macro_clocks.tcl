# ==============================================================================
# macro_clocks.tcl         Macro source flops, leads and input hold
# ==============================================================================

proc is_flop {inst} {
    regexp {^(SDF|DFF|ASYNC)} [[$inst getMaster] getName]
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return ""
}

proc input_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            return [$iterm getNet]
        }
    }
    return ""
}

# Flops whose outputs reach a macro's inputs through at most three gates
proc source_flops {macro} {
    set flops {}
    set front {}
    foreach iterm [$macro getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ne "clk" && [$iterm getNet] ne "NULL"} {
            lappend front [$iterm getNet]
        }
    }
    for {set depth 0} {$depth < 4 && [llength $front]} {incr depth} {
        set next {}
        foreach net [lsort -unique $front] {
            set driver [driver_of $net]
            if {$driver eq ""} {
                continue
            } elseif {[is_flop $driver]} {
                dict set flops [$driver getName] $driver
            } else {
                foreach iterm [$driver getITerms] {
                    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                        lappend next [$iterm getNet]
                    }
                }
            }
        }
        set front $next
    }
    return [dict values $flops]
}

# Each macro's lead over its source flops and the hold slack of its inputs,
# read at both corners. A clock pin's arrival in a scene is the capture
# clock arrival of a hold path into the cell.
proc capture_arrival {pins scene} {
    set paths [find_timing_paths -path_delay min -to $pins -scenes $scene]
    if {![llength $paths]} {
        return ""
    }
    expr {1e12 * [[lindex $paths 0] target_clk_arrival]}
}

proc input_hold_slack {name scene} {
    set pins [get_pins [list $name/addr_in* $name/we_in $name/wd_in* $name/ce_in]]
    set paths [find_timing_paths -path_delay min -to $pins -scenes $scene]
    list [get_property [lindex $paths 0] slack] [capture_arrival $pins $scene]
}

proc report_macro_clocks {file_name} {
    set report [open $file_name w]
    puts $report [format "%-30s %5s %8s %8s %8s %8s %8s %8s %8s %8s  %s" macro flops \
        flops_ss macro_ss lead_ss flops_ff macro_ff lead_ff hold_ss hold_ff tree_net]
    foreach macro [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} \
                       [lmap inst [[ord::get_db_block] getInsts] {
                           expr {[[$inst getMaster] isBlock] ? $inst : [continue]} }]] {
        set name [$macro getName]
        set gate [driver_of [[$macro findITerm clk] getNet]]
        set gate_input [$gate findITerm CLK]
        if {$gate_input eq "NULL"} {
            set gate_input [$gate findITerm A]
        }
        set tree_net [[$gate_input getNet] getName]
        set flops [source_flops $macro]
        set columns {}
        foreach scene {func_ss func_ff} {
            set arrivals {}
            foreach flop $flops {
                set arrival [capture_arrival [get_pins -quiet [$flop getName]/D] $scene]
                if {$arrival ne ""} {
                    lappend arrivals $arrival
                }
            }
            set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
            lassign [input_hold_slack $name $scene] slack arrival
            dict set columns $scene [list $mean $arrival [expr {$mean - $arrival}] $slack]
        }
        lassign [dict get $columns func_ss] ss_flops ss_macro ss_lead ss_hold
        lassign [dict get $columns func_ff] ff_flops ff_macro ff_lead ff_hold
        puts $report [format "%-30s %5d %8.1f %8.1f %8.1f %8.1f %8.1f %8.1f %8.1f %8.1f  %s" \
            $name [llength $flops] $ss_flops $ss_macro $ss_lead $ff_flops $ff_macro $ff_lead \
            $ss_hold $ff_hold $tree_net]
    }
    close $report
}
