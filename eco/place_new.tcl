# ==============================================================================
# place_new.tcl            Placement of ECO cells among locked cells
# ==============================================================================

# The fill within 3 um along the row and one row up or down of each new
# cell gives way
proc clear_fill_around {cells} {
    set reach_x [dbu 3.0]
    set reach_y [dbu 1.1]
    set windows {}
    foreach inst $cells {
        lassign [$inst getLocation] x y
        lappend windows [list [expr {$x - $reach_x}] [expr {$y - $reach_y}] \
                              [expr {$x + $reach_x}] [expr {$y + $reach_y}]]
    }
    if {![llength $windows]} {
        return 0
    }
    set low_x  [tcl::mathfunc::min {*}[lmap window $windows { lindex $window 0 }]]
    set low_y  [tcl::mathfunc::min {*}[lmap window $windows { lindex $window 1 }]]
    set high_x [tcl::mathfunc::max {*}[lmap window $windows { lindex $window 2 }]]
    set high_y [tcl::mathfunc::max {*}[lmap window $windows { lindex $window 3 }]]
    set fill_cells {}
    foreach inst [[ord::get_db_block] getInsts] {
        lassign [$inst getLocation] x y
        if {$x < $low_x || $x > $high_x || $y < $low_y || $y > $high_y} {
            continue
        }
        if {![string match FILLER* [[$inst getMaster] getName]]} {
            continue
        }
        foreach window $windows {
            lassign $window x0 y0 x1 y1
            if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
                lappend fill_cells $inst
                break
            }
        }
    }
    set ::cleared_fill {}
    foreach inst $fill_cells {
        lappend ::cleared_fill [list [$inst getName] [$inst getMaster] {*}[$inst getLocation] [$inst getOrient]]
        odb::dbInst_destroy $inst
    }
    return [llength $fill_cells]
}

# Cleared fill that no new cell overlaps is put back under its own name,
# master and place, so that only the fill under new cells is lost. Returns
# the number lost.
proc restore_fill {cells} {
    set boxes [lmap inst $cells { $inst getBBox }]
    set lost 0
    foreach record $::cleared_fill {
        lassign $record name master x y orient
        set x1 [expr {$x + [$master getWidth]}]
        set y1 [expr {$y + [$master getHeight]}]
        set covered 0
        foreach box $boxes {
            if {$x < [$box xMax] && $x1 > [$box xMin] && $y < [$box yMax] && $y1 > [$box yMin]} {
                set covered 1
                break
            }
        }
        if {$covered} {
            incr lost
            continue
        }
        set inst [odb::dbInst_create [ord::get_db_block] $master $name]
        $inst setOrient $orient
        $inst setLocation $x $y
        $inst setSourceType DIST
        $inst setPlacementStatus PLACED
    }
    set ::cleared_fill {}
    return $lost
}

# Every other placed cell is locked while the new ones are legalized, and
# placed again after. Returns the number of fill cells that gave way.
proc place_new_cells {cells} {
    set moving [dict create]
    foreach inst $cells {
        dict set moving [$inst getName] 1
    }
    set locked {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![dict exists $moving [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    set lost [restore_fill $cells]
    global_connect
    return $lost
}

# Cells of the block that a list of earlier cells lacks
proc cells_since {old_insts} {
    set old [dict create]
    foreach inst $old_insts {
        dict set old [$inst getName] 1
    }
    set cells {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![dict exists $old [$inst getName]]} {
            lappend cells $inst
        }
    }
    return $cells
}
