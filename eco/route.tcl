# ==============================================================================
# route.tcl                Routing of the changed nets, other wires held
# ==============================================================================

# A session of its own, read from the DEF, in which every wire that the ECO
# keeps is held as special wiring, so that the router moves no neighbour and
# touches no held layer. The new wiring is spliced into the DEF afterwards
# (eco/splice.py).
source flow/setup.tcl

read_lef $stack/tech_7layer.lef
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
}
read_def $build_dir/eco_2_trim.def
set block [ord::get_db_block]

# ------------------------------------------------------------------------------
# Changed nets
# ------------------------------------------------------------------------------

set changes [open $build_dir/eco_1_edit.nets]
foreach line [split [read $changes] \n] {
    if {$line eq "" || [string match #* $line]} {
        continue
    }
    lassign [split $line \t] name change added
    set change_of($name) $change
    set added_of($name)  [split $added " "]
}
close $changes

proc pin_centre {pin} {
    lassign [split $pin /] inst_name mterm
    set box [[[$::block findInst $inst_name] findITerm $mterm] getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Window round every pin of the patch, in which held wires stay as
# obstacles. Wires outside it can't meet the patch's routes and are left
# out of this session.
set window_margin [dbu 20.0]
set xs {}
set ys {}
foreach name [array names change_of] {
    foreach pin $added_of($name) {
        lassign [pin_centre $pin] x y
        lappend xs $x
        lappend ys $y
    }
}
set window [list [expr {[tcl::mathfunc::min {*}$xs] - $window_margin}] \
                 [expr {[tcl::mathfunc::min {*}$ys] - $window_margin}] \
                 [expr {[tcl::mathfunc::max {*}$xs] + $window_margin}] \
                 [expr {[tcl::mathfunc::max {*}$ys] + $window_margin}]]
puts "eco: window [lmap value $window {microns $value}] um"

proc in_window {box} {
    lassign $::window x_min y_min x_max y_max
    return [expr {[$box xMax] >= $x_min && [$box xMin] <= $x_max && [$box yMax] >= $y_min && [$box yMin] <= $y_max}]
}

# ------------------------------------------------------------------------------
# Held wires
# ------------------------------------------------------------------------------

# Turns a net's wires into special wiring, shape by shape, of the same net
# or of another, and returns its M2 and M3 segments. Segments in skip are
# left out.
proc hold_wire {net {holder ""} {skip {}}} {
    if {$holder eq ""} {
        set holder $net
    }
    set wire [$net getWire]
    set segments {}
    if {$wire eq "NULL"} {
        return $segments
    }
    set special [odb::dbSWire_create $holder ROUTED]
    set shapes  [odb::dbWireShapeItr]
    set shape   [odb::dbShape]
    $shapes begin $wire
    while {[$shapes next $shape]} {
        if {[$shape isVia]} {
            lassign [$shape getViaXY] x y
            odb::dbSBox_create $special [$shape getTechVia] $x $y NONE
        } else {
            set box     [$shape getBox]
            set layer   [$shape getTechLayer]
            set segment [list $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            if {$segment in $skip} {
                continue
            }
            odb::dbSBox_create $special $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax] NONE
            if {[$layer getName] in {M2 M3}} {
                lappend segments $segment
            }
        }
    }
    odb::dbWire_destroy $wire
    return $segments
}

# M2 and M3 segments of a net's wires
proc wire_segments {net} {
    set segments {}
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return $segments
    }
    set shapes [odb::dbWireShapeItr]
    set shape  [odb::dbShape]
    $shapes begin $wire
    while {[$shapes next $shape]} {
        if {![$shape isVia] && [[$shape getTechLayer] getName] in {M2 M3}} {
            set box [$shape getBox]
            lappend segments [list [$shape getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    return $segments
}

proc wire_in_window {net} {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return 0
    }
    set shapes [odb::dbWireShapeItr]
    set shape  [odb::dbShape]
    $shapes begin $wire
    while {[$shapes next $shape]} {
        if {[in_window [$shape getBox]]} {
            return 1
        }
    }
    return 0
}

# ------------------------------------------------------------------------------
# Stubs
# ------------------------------------------------------------------------------

# The old wiring of a stubbed net, with its old pins, is held as a net of
# its own in this session, so that the router keeps clear of it. The one old
# M2 or M3 segment nearest the new pins, at least 0.2 um long, is left out of
# it and becomes the pin shape of a temporary port of the net, which then
# holds only that port and the new pins. The router joins each new pin to
# that segment.
set tap_length [dbu 0.2]
set tap_count  0

proc tap_segment {net pins} {
    set centres [lmap pin $pins {pin_centre $pin}]
    set best {}
    foreach segment [wire_segments $net] {
        lassign $segment layer x_min y_min x_max y_max
        if {max($x_max - $x_min, $y_max - $y_min) < $::tap_length} {
            continue
        }
        set distance 0
        foreach centre $centres {
            lassign $centre x y
            set dx [expr {max(0, max($x_min - $x, $x - $x_max))}]
            set dy [expr {max(0, max($y_min - $y, $y - $y_max))}]
            set distance [expr {$distance + $dx + $dy}]
        }
        if {$best eq "" || $distance < [lindex $best 0]} {
            set best [list $distance $segment]
        }
    }
    if {$best eq ""} {
        error "net [$net getName] has no M2 or M3 wire to tap"
    }
    puts "eco: [$net getName]: tap [microns [expr {[lindex $best 0] / [llength $pins]}]] um from its new pins on average"
    return [lindex $best 1]
}

proc add_stub {net pins} {
    set tap    [tap_segment $net $pins]
    set holder [odb::dbNet_create $::block "[$net getName]__held"]
    $holder setSigType [$net getSigType]
    hold_wire $net $holder [list $tap]
    $holder setSpecial
    foreach iterm [$net getITerms] {
        set pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        if {$pin ni $pins} {
            $iterm disconnect
            $iterm connect $holder
        }
    }
    set bterm [odb::dbBTerm_create $net "eco_tap_$::tap_count"]
    incr ::tap_count
    $bterm setSigType SIGNAL
    $bterm setIoType INOUT
    set bpin [odb::dbBPin_create $bterm]
    lassign $tap layer x_min y_min x_max y_max
    odb::dbBox_create $bpin $layer $x_min $y_min $x_max $y_max
    $bpin setPlacementStatus FIRM
}

# ------------------------------------------------------------------------------
# Session nets
# ------------------------------------------------------------------------------

set counts [dict create held 0 left 0 routed 0 stubs 0]
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        continue
    }
    set name [$net getName]
    if {![info exists change_of($name)]} {
        if {[wire_in_window $net]} {
            hold_wire $net
            dict incr counts held
        } elseif {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
            dict incr counts left
        }
        $net setSpecial
        continue
    }
    switch $change_of($name) {
        new -
        reroute {
            if {[$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
            }
            dict incr counts routed
        }
        stub {
            add_stub $net $added_of($name)
            dict incr counts stubs
        }
    }
}
puts "eco: [dict get $counts routed] nets routed whole, [dict get $counts stubs] stubbed, \
[dict get $counts held] held in the window, [dict get $counts left] left out"

# ------------------------------------------------------------------------------
# Routing on M2 to M4
# ------------------------------------------------------------------------------

set_routing_layers -signal M2-M4 -clock M2-M4
global_route -verbose
detailed_route -output_drc $reports/eco_route_drc.rpt -verbose 1

write_def $build_dir/eco_3_scratch.def
