# ==============================================================================
# scan_stitch.tcl          Scan chains stitched by location
# ==============================================================================

# Seven chains hold the core clock's flops and one the fabric clock's, so no
# chain crosses a domain. Chain i runs from scan_in[i] to scan_out[i]. The
# kit's scan flops have QN only, so each flop's QN feeds the next SI and the
# data invert at every stage of a chain.
set block [ord::get_db_block]
set db    [ord::get_db]
set core_chains {0 1 2 3 4 5 6}
set fabric_chain 7

# ------------------------------------------------------------------------------
# Flops by clock domain
# ------------------------------------------------------------------------------

# Each clock is followed from its port through clock gates, buffers and
# inverters to the clock pins of the scan flops.
proc clock_flops {port} {
    set flops {}
    set todo [list [[[ord::get_db_block] findBTerm $port] getNet]]
    while {[llength $todo]} {
        set net  [lindex $todo 0]
        set todo [lrange $todo 1 end]
        foreach iterm [$net getITerms] {
            if {[$iterm getIoType] ne "INPUT"} {
                continue
            }
            set inst   [$iterm getInst]
            set master [[$inst getMaster] getName]
            set pin    [[$iterm getMTerm] getName]
            if {[string match SDF* $master] && $pin eq "CLK"} {
                lappend flops $inst
            } elseif {[string match ICG* $master] && $pin eq "CLK"} {
                lappend todo [[$inst findITerm GCLK] getNet]
            } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
                lappend todo [[$inst findITerm Y] getNet]
            }
        }
    }
    return $flops
}

set core_flops   [clock_flops core_clk]
set fabric_flops [clock_flops ahb_hclk]

# Spare flops of the ECO islands stay off every chain. Their inputs are
# tied, and an ECO that uses one decides whether it joins a chain.
set scan_flop_count 0
foreach inst [$block getInsts] {
    if {[string match SDF* [[$inst getMaster] getName]] && ![string match SPARE_* [$inst getName]]} {
        incr scan_flop_count
    }
}
if {[llength $core_flops] + [llength $fabric_flops] != $scan_flop_count} {
    error "only [expr {[llength $core_flops] + [llength $fabric_flops]}] of $scan_flop_count scan flops reach a clock port"
}

# ------------------------------------------------------------------------------
# Synchronizers
# ------------------------------------------------------------------------------

# No chain may end on a synchronizer's flop, whose next stage a shift would
# then load from a metastable first stage. Their instance paths come from
# synthesis.
set sync_paths {}
set sync_list $::env(SYNC_LIST)
if {![file exists $sync_list]} {
    error "no list of synchronizer instances at $sync_list"
}
foreach line [split [string trim [read [set channel [open $sync_list]]]] \n] {
    lappend sync_paths $line
}
close $channel

proc is_synchronizer {inst} {
    foreach path $::sync_paths {
        if {[string first "$path." [$inst getName]] == 0} {
            return 1
        }
    }
    return 0
}

# ------------------------------------------------------------------------------
# Order by location
# ------------------------------------------------------------------------------

proc centre_x {inst} {
    set box [$inst getBBox]
    return [expr {([$box xMin] + [$box xMax]) / 2}]
}
proc centre_y {inst} {
    set box [$inst getBBox]
    return [expr {([$box yMin] + [$box yMax]) / 2}]
}
proc by_x {a b} { expr {[centre_x $a] - [centre_x $b]} }
proc by_y {a b} { expr {[centre_y $a] - [centre_y $b]} }

# A chain leaves the west edge along the lower half of its flops and comes
# back along the upper half, so both ends lie near the test pins.
proc serpentine {flops} {
    set flops [lsort -command by_y $flops]
    set half  [expr {[llength $flops] / 2}]
    set out   [lsort -command by_x [lrange $flops 0 [expr {$half - 1}]]]
    set back  [lsort -decreasing -command by_x [lrange $flops $half end]]
    set order [concat $out $back]

    # The last flop must not belong to a synchronizer
    for {set index [expr {[llength $order] - 1}]} {$index >= 0} {incr index -1} {
        if {![is_synchronizer [lindex $order $index]]} {
            break
        }
    }
    if {$index < 0} {
        error "a chain holds synchronizer flops only"
    }
    set last  [lindex $order $index]
    set order [lreplace $order $index $index]
    return [concat $order [list $last]]
}

# The core flops are cut into horizontal bands of equal count, one a chain
set chains [dict create]
set core_flops [lsort -command by_y $core_flops]
set band_count [llength $core_chains]
foreach chain $core_chains {
    set from [expr {$chain * [llength $core_flops] / $band_count}]
    set to   [expr {($chain + 1) * [llength $core_flops] / $band_count - 1}]
    dict set chains $chain [serpentine [lrange $core_flops $from $to]]
}
dict set chains $fabric_chain [serpentine $fabric_flops]

# ------------------------------------------------------------------------------
# Stitch
# ------------------------------------------------------------------------------

proc output_net {inst pin} {
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] [$inst getName]_$pin]
        $iterm connect $net
    }
    return $net
}

proc port_net {name} {
    set bterm [[ord::get_db_block] findBTerm $name]
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] $name]
        $bterm connect $net
    }
    return $net
}

set buffer_master [$db findMaster BUFx2_ASAP7_75t_R]
set report [open $reports/scan_chains.tsv w]
puts $report "chain\tposition\tinstance"

dict for {chain order} $chains {
    set previous [port_net "scan_in\[$chain\]"]
    set position 0
    foreach flop $order {
        [$flop findITerm SI] connect $previous
        set previous [output_net $flop QN]
        puts $report "$chain\t$position\t[$flop getName]"
        incr position
    }

    # The scan output gets its own buffer in place of the tie that drove it
    set out_net [port_net "scan_out\[$chain\]"]
    foreach iterm [$out_net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
            $iterm disconnect
            set used 0
            foreach pin [$driver getITerms] {
                if {[$pin isOutputSignal] && [$pin getNet] ne "NULL"} {
                    set used 1
                }
            }
            if {!$used} {
                odb::dbInst_destroy $driver
            }
        }
    }
    set buffer [odb::dbInst_create $block $buffer_master scan_out_buffer_$chain]
    [$buffer findITerm A] connect $previous
    [$buffer findITerm Y] connect $out_net
    $buffer setLocation {*}[[lindex $order end] getLocation]
    $buffer setPlacementStatus PLACED

    set domain [expr {$chain == $fabric_chain ? "ahb_hclk" : "core_clk"}]
    puts [format "Scan chain %d: %-8s %5d flops, from %s to %s" $chain $domain [llength $order] \
        [[lindex $order 0] getName] [[lindex $order end] getName]]
}
close $report
global_connect
