# ==============================================================================
# tie_nets.tcl             Spare tie nets held to M4 and below
# ==============================================================================

# A metal-only ECO rewires a spare's inputs on M1 to M4 and leaves M5 to M7
# as they are, so no tie net of an island may reach above M4. A tie net that
# the router took higher loses its wire and is routed again on M2 to M4.

proc wire_layers {net} {
    set layers {}
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return $layers
    }
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    while {[$decoder next] != $odb::dbWireDecoder_END_DECODE} {
        set layer [$decoder getLayer]
        if {$layer ne "NULL"} {
            dict set layers [$layer getName] 1
        }
    }
    return [dict keys $layers]
}

proc high_tie_nets {} {
    set high {}
    foreach net [[ord::get_db_block] getNets] {
        if {[string match SPARE_*_tie_net_* [$net getName]]} {
            foreach layer [wire_layers $net] {
                if {$layer in {M5 M6 M7 V4 V5 V6}} {
                    lappend high $net
                    break
                }
            }
        }
    }
    return $high
}

# A free place for a cell of this width in the rows nearest a point, from
# the row's own sites, where no instance stands
proc free_place_near {inst x y} {
    set block [ord::get_db_block]
    set width [[$inst getMaster] getWidth]
    set best ""
    set best_distance inf
    foreach row [$block getRows] {
        set box [$row getBBox]
        set row_y [$box yMin]
        if {abs($row_y - $y) > [dbu 5.0]} {
            continue
        }
        set site [[$row getSite] getWidth]
        set taken {}
        foreach other [$block getInsts] {
            if {$other eq $inst} {
                continue
            }
            set obox [$other getBBox]
            if {[$obox yMax] > $row_y && [$obox yMin] < [$box yMax] \
                    && [$obox xMax] > $x - [dbu 12.0] && [$obox xMin] < $x + [dbu 12.0]} {
                lappend taken [list [$obox xMin] [$obox xMax]]
            }
        }
        for {set step 0} {$step < [expr {[dbu 10.0] / $site}]} {incr step} {
            foreach sign {1 -1} {
                set left [expr {[$box xMin] + (($x - [$box xMin]) / $site + $sign * $step) * $site}]
                set right [expr {$left + $width}]
                if {$left < [$box xMin] || $right > [$box xMax]} {
                    continue
                }
                set free 1
                foreach span $taken {
                    if {[lindex $span 0] < $right && [lindex $span 1] > $left} {
                        set free 0
                        break
                    }
                }
                if {$free} {
                    set distance [expr {abs($left - $x) + abs($row_y - $y)}]
                    if {$distance < $best_distance} {
                        set best_distance $distance
                        set best [list $left $row_y [$row getOrient]]
                    }
                    break
                }
            }
        }
    }
    return $best
}

# The loads of a tie net fall into groups whose cells lie within 3 um of
# another of the group. A tie net whose loads lie in more than one group
# keeps the group nearest its tie cell, and each other group gets a tie cell
# and net of its own, named on from the island's last.
proc load_groups {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            dict lappend loads [[$iterm getInst] getName] $iterm
        }
    }
    set groups {}
    foreach name [dict keys $loads] {
        set box [[[ord::get_db_block] findInst $name] getBBox]
        set joined {}
        set rest {}
        foreach group $groups {
            set near 0
            foreach member [dict get $group names] {
                set other [[[ord::get_db_block] findInst $member] getBBox]
                set dx [expr {max(0, max([$box xMin], [$other xMin]) - min([$box xMax], [$other xMax]))}]
                set dy [expr {max(0, max([$box yMin], [$other yMin]) - min([$box yMax], [$other yMax]))}]
                if {$dx + $dy <= [dbu 3.0]} {
                    set near 1
                    break
                }
            }
            if {$near} {
                lappend joined $group
            } else {
                lappend rest $group
            }
        }
        set names [list $name]
        set iterms [dict get $loads $name]
        foreach group $joined {
            lappend names {*}[dict get $group names]
            lappend iterms {*}[dict get $group iterms]
        }
        set groups [linsert $rest end [dict create names $names iterms $iterms]]
    }
    return $groups
}

proc group_centre {group} {
    set xs {}
    set ys {}
    foreach name [dict get $group names] {
        set box [[[ord::get_db_block] findInst $name] getBBox]
        lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
        lappend ys [$box yMin]
    }
    list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
}

proc move_to_free_place {inst x y} {
    set place [free_place_near $inst $x $y]
    if {$place eq ""} {
        error "no free place for [$inst getName] near ([microns $x], [microns $y])"
    }
    lassign $place left bottom orient
    set status [$inst getPlacementStatus]
    $inst setPlacementStatus PLACED
    $inst setOrient $orient
    $inst setLocation $left $bottom
    $inst setPlacementStatus $status
    puts [format "moved %s to (%.2f, %.2f)" [$inst getName] [microns $left] [microns $bottom]]
}

proc next_tie_index {island} {
    set last -1
    foreach net [[ord::get_db_block] getNets] {
        if {[regexp "^SPARE_${island}_tie_net_(\\d+)\$" [$net getName] -> index]} {
            set last [expr {max($last, $index)}]
        }
    }
    return [expr {$last + 1}]
}

# Splits a high tie net by its load groups and puts each tie cell at the
# free place nearest its group. Returns every net that then needs routing.
proc split_tie_net {net} {
    set block [ord::get_db_block]
    set tie ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set tie [$iterm getInst]
        }
    }
    set groups [load_groups $net]
    regexp {^SPARE_(i\d+)_tie_net_} [$net getName] -> island
    set box [$tie getBBox]
    set tie_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set tie_y [$box yMin]
    set groups [lsort -command [list apply {{x y a b} {
        lassign [group_centre $a] ax ay
        lassign [group_centre $b] bx by
        expr {(abs($ax - $x) + abs($ay - $y)) - (abs($bx - $x) + abs($by - $y)) < 0 ? -1 : 1}
    }} $tie_x $tie_y] $groups]
    set nets [list $net]
    move_to_free_place $tie {*}[group_centre [lindex $groups 0]]
    foreach group [lrange $groups 1 end] {
        set index [next_tie_index $island]
        set new_tie [odb::dbInst_create $block [$tie getMaster] SPARE_${island}_tie_$index]
        set new_net [odb::dbNet_create $block SPARE_${island}_tie_net_$index]
        [$new_tie findITerm L] connect $new_net
        $net setDoNotTouch 0
        foreach iterm [dict get $group iterms] {
            set inst [$iterm getInst]
            $inst setDoNotTouch 0
            $iterm disconnect
            $iterm connect $new_net
            $inst setDoNotTouch 1
        }
        $net setDoNotTouch 1
        $new_tie setPlacementStatus PLACED
        move_to_free_place $new_tie {*}[group_centre $group]
        $new_tie setPlacementStatus FIRM
        $new_tie setDoNotTouch 1
        $new_net setDoNotTouch 1
        puts "split [llength [dict get $group iterms]] inputs of [$net getName] onto [$new_net getName]"
        lappend nets $new_net
    }
    return $nets
}

proc route_tie_nets_low {drc_report} {
    set high [high_tie_nets]
    if {![llength $high]} {
        return 0
    }
    puts "tie nets above M4: [lmap net $high { $net getName }]"
    global_route -start_incremental
    set nets {}
    foreach net $high {
        odb::dbWire_destroy [$net getWire]
        lappend nets {*}[split_tie_net $net]
    }
    global_connect
    set_routing_layers -signal M2-M4
    global_route -end_incremental
    set_layers
    detailed_route -output_drc $drc_report -verbose 1
    set left [high_tie_nets]
    if {[llength $left]} {
        puts "tie nets still above M4: [lmap net $left { $net getName }]"
    }
    return [llength $nets]
}
