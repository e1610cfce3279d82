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

# Moves each high tie net's tie cell to the free place nearest its loads
proc move_tie_cells {nets} {
    foreach net $nets {
        set xs {}
        set ys {}
        set tie ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set tie [$iterm getInst]
                continue
            }
            set box [[$iterm getInst] getBBox]
            lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
            lappend ys [$box yMin]
        }
        set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
        set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
        set place [free_place_near $tie $x $y]
        if {$place eq ""} {
            error "no free place for [$tie getName] near its loads"
        }
        lassign $place left bottom orient
        set status [$tie getPlacementStatus]
        $tie setPlacementStatus PLACED
        $tie setOrient $orient
        $tie setLocation $left $bottom
        $tie setPlacementStatus $status
        puts [format "moved %s to (%.2f, %.2f)" [$tie getName] [microns $left] [microns $bottom]]
    }
}

proc route_tie_nets_low {drc_report} {
    set high [high_tie_nets]
    if {![llength $high]} {
        return 0
    }
    puts "tie nets above M4: [lmap net $high { $net getName }]"
    global_route -start_incremental
    move_tie_cells $high
    foreach net $high {
        odb::dbWire_destroy [$net getWire]
    }
    set_routing_layers -signal M2-M4
    global_route -end_incremental
    set_layers
    detailed_route -output_drc $drc_report -verbose 1
    return [llength $high]
}
