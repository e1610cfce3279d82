# ==============================================================================
# edit.tcl                 Netlist edit of release 1.4 on release 1.3
# ==============================================================================

source flow/setup.tcl

read_libraries
read_db $::env(ECO_START_DB)
set block [ord::get_db_block]

# ------------------------------------------------------------------------------
# Helpers
# ------------------------------------------------------------------------------

proc find_inst {name} {
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} {
        error "no instance $name"
    }
    return $inst
}

proc find_net {name} {
    set net [$::block findNet $name]
    if {$net eq "NULL"} {
        error "no net $name"
    }
    return $net
}

# Moves one pin to a net, new or old. Spares, revision cells and their nets
# are dont-touch, which bars a new pin, so the mark is lifted for the edit
# and set again after it.
proc join_pin {inst_name pin net_name} {
    set inst  [find_inst $inst_name]
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        error "$inst_name has no pin $pin"
    }
    set net [$::block findNet $net_name]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block $net_name]
        $net setSigType SIGNAL
    }
    cut_pin $inst_name $pin
    lift_dont_touch $net
    $iterm connect $net
}

proc lift_dont_touch {object} {
    if {$object ne "NULL" && [$object isDoNotTouch]} {
        $object setDoNotTouch 0
        lappend ::held $object
    }
}

proc cut_pin {inst_name pin} {
    set inst  [find_inst $inst_name]
    set iterm [$inst findITerm $pin]
    set old   [$iterm getNet]
    lift_dont_touch $inst
    lift_dont_touch $old
    if {$old ne "NULL"} {
        $iterm disconnect
    }
}

# ------------------------------------------------------------------------------
# Pins of every net before the edit
# ------------------------------------------------------------------------------

proc pin_names {net} {
    set names {}
    foreach iterm [$net getITerms] {
        lappend names "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    foreach bterm [$net getBTerms] {
        lappend names "PIN/[$bterm getName]"
    }
    return [lsort $names]
}

foreach net [$block getNets] {
    set pins_before([$net getName]) [pin_names $net]
}

# Pin boxes, for the wires that reach a pin that leaves its net
proc pin_box {pin} {
    lassign [split $pin /] inst_name mterm
    set box [[[find_inst $inst_name] findITerm $mterm] getBBox]
    return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

foreach net [$block getNets] {
    foreach pin $pins_before([$net getName]) {
        if {![string match PIN/* $pin]} {
            set box_before($pin) [pin_box $pin]
        }
    }
}

# Highest metal of a net's wiring
proc top_metal {net} {
    set wire [$net getWire]
    set top 0
    if {$wire eq "NULL"} {
        return $top
    }
    set shapes [odb::dbWireShapeItr]
    set shape  [odb::dbShape]
    $shapes begin $wire
    while {[$shapes next $shape]} {
        if {[$shape isVia]} {
            set layer [[$shape getTechVia] getTopLayer]
        } else {
            set layer [$shape getTechLayer]
        }
        if {[regexp {^M(\d+)$} [$layer getName] -> level]} {
            set top [expr {max($top, $level)}]
        }
    }
    return $top
}

set held {}

# ------------------------------------------------------------------------------
# Mark of the waiting snapshot, island i16
# ------------------------------------------------------------------------------

# The snapshot's dropped count is bits 20 to 29 of u_cdc.snapshot. Each
# flop's inverted output is high for a 0 bit, so an AND of them all is high
# for a count of 0.
set snapshot_dropped_n {_008318_ _008319_ _008320_ _008321_ _008322_ _008323_ _008324_ _008325_ _008326_ _008327_}

set frame_release_n  net4479
set snapshot_new     _017879_
set copy_load        _018822_
set copy_load_n      net2651

set connections [list \
    SPARE_i16_AND4x1_2  A   [lindex $snapshot_dropped_n 0] \
    SPARE_i16_AND4x1_2  B   [lindex $snapshot_dropped_n 1] \
    SPARE_i16_AND4x1_2  C   [lindex $snapshot_dropped_n 2] \
    SPARE_i16_AND4x1_2  D   [lindex $snapshot_dropped_n 3] \
    SPARE_i16_AND4x1_2  Y   u_cdc.eco_dropped_low_zero \
    SPARE_i16_AND4x1_1  A   [lindex $snapshot_dropped_n 4] \
    SPARE_i16_AND4x1_1  B   [lindex $snapshot_dropped_n 5] \
    SPARE_i16_AND4x1_1  C   [lindex $snapshot_dropped_n 6] \
    SPARE_i16_AND4x1_1  D   [lindex $snapshot_dropped_n 7] \
    SPARE_i16_AND4x1_1  Y   u_cdc.eco_dropped_mid_zero \
    SPARE_i16_AND2x2_2  A   [lindex $snapshot_dropped_n 8] \
    SPARE_i16_AND2x2_2  B   [lindex $snapshot_dropped_n 9] \
    SPARE_i16_AND2x2_2  Y   u_cdc.eco_dropped_high_zero \
    SPARE_i16_AND3x1_0  A   u_cdc.eco_dropped_low_zero \
    SPARE_i16_AND3x1_0  B   u_cdc.eco_dropped_mid_zero \
    SPARE_i16_AND3x1_0  C   u_cdc.eco_dropped_high_zero \
    SPARE_i16_AND3x1_0  Y   u_cdc.eco_dropped_zero \
    SPARE_i16_NOR2x1_0  A   $frame_release_n \
    SPARE_i16_NOR2x1_0  B   u_cdc.eco_dropped_zero \
    SPARE_i16_NOR2x1_0  Y   u_cdc.eco_replaced_dropped \
    SPARE_i16_INVx1_0   A   u_cdc.snapshot_mark_n \
    SPARE_i16_INVx1_0   Y   u_cdc.snapshot_mark \
    SPARE_i16_OA21x2_0  A1  u_cdc.snapshot_mark \
    SPARE_i16_OA21x2_0  A2  u_cdc.eco_replaced_dropped \
    SPARE_i16_OA21x2_0  B   $snapshot_new \
    SPARE_i16_OA21x2_0  Y   u_cdc.eco_mark_waiting \
    SPARE_i16_AND2x2_0  A   u_cdc.eco_mark_waiting \
    SPARE_i16_AND2x2_0  B   $copy_load_n \
    SPARE_i16_AND2x2_0  Y   u_cdc.snapshot_mark_next \
    SPARE_i16_SDFHx1_0  D   u_cdc.snapshot_mark_next \
    SPARE_i16_SDFHx1_0  QN  u_cdc.snapshot_mark_n \
]

# ------------------------------------------------------------------------------
# Mark of the holding copy and its term in LIST_DROP, island i16
# ------------------------------------------------------------------------------

# The copy's dropped count meets in the AND5 _061773_, high for a count of
# 0, which the OAI21 _078483_ joins with the status load to set LIST_DROP.
# The copy's mark, from its flop's inverted output, joins that AND5's
# output ahead of the OAI21.
set copy_dropped_zero _019761_
set list_drop_set_n   _078483_

lappend connections \
    SPARE_i16_INVx1_1   A   u_cdc.status_mark_n \
    SPARE_i16_INVx1_1   Y   u_cdc.status_mark \
    SPARE_i16_AO22x1_0  A1  $copy_load \
    SPARE_i16_AO22x1_0  A2  u_cdc.snapshot_mark \
    SPARE_i16_AO22x1_0  B1  $copy_load_n \
    SPARE_i16_AO22x1_0  B2  u_cdc.status_mark \
    SPARE_i16_AO22x1_0  Y   u_cdc.status_mark_next \
    SPARE_i16_SDFHx1_1  D   u_cdc.status_mark_next \
    SPARE_i16_SDFHx1_1  QN  u_cdc.status_mark_n \
    SPARE_i16_AND2x2_1  A   $copy_dropped_zero \
    SPARE_i16_AND2x2_1  B   u_cdc.status_mark_n \
    SPARE_i16_AND2x2_1  Y   u_regs.eco_list_drop_clear \
    $list_drop_set_n    A1  u_regs.eco_list_drop_clear

# ------------------------------------------------------------------------------
# Clock, scan enable and scan chain of the two flops
# ------------------------------------------------------------------------------

# Both flops take the core_clk leaf and the scan enable of the sampler's
# registers beside the island, and enter the chain between
# u_sampler.grow_count[2] and u_sampler.grow_count[4], both on that leaf.
# Two more inverting stages keep the chain's parity.
set clock_leaf  clknet_leaf_127_core_clk
set scan_enable net269
set chain_from  _009182_
set chain_to    {u_sampler.grow_count[4]$_DFFE_PP_}

lappend connections \
    SPARE_i16_SDFHx1_0  CLK $clock_leaf \
    SPARE_i16_SDFHx1_1  CLK $clock_leaf \
    SPARE_i16_SDFHx1_0  SE  $scan_enable \
    SPARE_i16_SDFHx1_1  SE  $scan_enable \
    SPARE_i16_SDFHx1_0  SI  $chain_from \
    SPARE_i16_SDFHx1_1  SI  u_cdc.snapshot_mark_n \
    $chain_to           SI  u_cdc.status_mark_n

# ------------------------------------------------------------------------------
# Revision 0x03
# ------------------------------------------------------------------------------

# Bit 0 moves from its tie-low cell to the tie-high cell beside it. The
# tie-low cell's output is then open, as the tie-high cell's was.
# The two cells swap nets, so the tie-low output takes the open net that the
# tie-high output had.
set revision_bit_0 [[[find_inst u_regs.u_revision.u_rev_lo_0] findITerm L] getNet]
set revision_open  [[[find_inst u_regs.u_revision.u_rev_hi_0] findITerm H] getNet]
cut_pin u_regs.u_revision.u_rev_lo_0 L
lappend connections \
    u_regs.u_revision.u_rev_hi_0 H [$revision_bit_0 getName] \
    u_regs.u_revision.u_rev_lo_0 L [$revision_open getName]

# ------------------------------------------------------------------------------
# Edit
# ------------------------------------------------------------------------------

foreach {inst_name pin net_name} $connections {
    join_pin $inst_name $pin $net_name
}

# Spares that the patch uses, for the spare check and the hand-off list
set used [open $build_dir/eco_1_edit.used w]
foreach inst_name [lsort -unique [lmap {inst_name pin net_name} $connections {set inst_name}]] {
    if {[string match SPARE_* $inst_name]} {
        puts $used $inst_name
    }
}
close $used
foreach object [lsort -unique $held] {
    $object setDoNotTouch 1
}

# ------------------------------------------------------------------------------
# Changed nets
# ------------------------------------------------------------------------------

# A new net and a net that lost a pin are routed again whole, and a net that
# only gained pins keeps its wires and gains a stub to each new pin. A net
# that lost a pin and has wires above M4 keeps them too: the wires on the
# lost pin are cut, and it gains stubs like the others. The list drives the
# routing step and the splice.
set changed [open $build_dir/eco_1_edit.nets w]
puts $changed "# net\tchange\tnew pins\tboxes of lost pins"
set counts [dict create new 0 reroute 0 stub 0]
foreach net [$block getNets] {
    set name  [$net getName]
    set after [pin_names $net]
    set lost  {}
    if {![info exists pins_before($name)]} {
        set change new
        set added $after
    } else {
        set before $pins_before($name)
        if {$before eq $after} {
            continue
        }
        set lost  [lmap pin $before {expr {$pin ni $after ? $pin : [continue]}}]
        set added [lmap pin $after {expr {$pin ni $before ? $pin : [continue]}}]
        if {[llength $lost] == 0 || [top_metal $net] > 4} {
            set change stub
        } else {
            set change reroute
        }
    }
    dict incr counts $change
    set boxes [lmap pin $lost {expr {[info exists box_before($pin)] ? [join $box_before($pin) ,] : [continue]}}]
    puts $changed "$name\t$change\t[join $added { }]\t[join $boxes { }]"
}
close $changed
puts "eco: changed nets: [dict get $counts new] new, [dict get $counts reroute] routed again, [dict get $counts stub] with stubs"

save_step eco_1_edit
