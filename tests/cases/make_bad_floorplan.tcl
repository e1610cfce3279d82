# ==============================================================================
# make_bad_floorplan.tcl   A placed database that breaks the floorplan rules
# ==============================================================================

# Reads the placed database and writes a copy with three faults that the
# floorplan check must report: list1 abutting list0 (no halos between their
# M4 pins), bank1 mirrored, so that its pins face the wrong channel, and the
# pins of kp_tdata[10] and kp_tdata[12] in each other's places. BAD_DB names
# the copy.

source flow/setup.tcl

read_libraries
read_db $build_dir/3_3_place.odb
set block [ord::get_db_block]

proc macro {pattern} {
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock] && [regexp $pattern [$inst getName]]} {
            return $inst
        }
    }
    error "no macro matches $pattern"
}

set list0 [macro {u_list0\.}]
set list1 [macro {u_list1\.}]
set bank1 [macro {u_bank1\.}]

foreach inst [list $list1 $bank1] {
    $inst setPlacementStatus PLACED
}
set height [expr {[[$list1 getBBox] yMax] - [[$list1 getBBox] yMin]}]
$list1 setLocation [[$list1 getBBox] xMin] [expr {[[$list0 getBBox] yMin] - $height}]
$bank1 setOrient MY
foreach inst [list $list1 $bank1] {
    $inst setPlacementStatus FIRM
}

# Two bus bits swapped
set first  [$block findBTerm {kp_tdata[10]}]
set second [$block findBTerm {kp_tdata[12]}]
set shapes {}
foreach bterm [list $first $second] {
    set pin [lindex [$bterm getBPins] 0]
    set box [lindex [$pin getBoxes] 0]
    lappend shapes [list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    set status [$pin getPlacementStatus]
    odb::dbBPin_destroy $pin
}
foreach bterm [list $first $second] shape [lreverse $shapes] {
    set pin [odb::dbBPin_create $bterm]
    odb::dbBox_create $pin {*}$shape
    $pin setPlacementStatus $status
}

# A functional flop with its clock tied, as only a spare flop may have it
set flop [$block findInst {u_regs.irq$_SDFF_PP0_}]
if {$flop eq "NULL"} {
    error "no flop u_regs.irq found"
}
set tie_net [odb::dbNet_create $block bad_tied_clock]
set tie [odb::dbInst_create $block [[ord::get_db] findMaster TIELOx1_ASAP7_75t_R] bad_clock_tie]
[$tie findITerm L] connect $tie_net
$tie setLocation [[$flop getBBox] xMin] [[$flop getBBox] yMin]
$tie setPlacementStatus PLACED
[$flop findITerm CLK] disconnect
[$flop findITerm CLK] connect $tie_net

write_db $::env(BAD_DB)
puts "bad floorplan written to $::env(BAD_DB)"
