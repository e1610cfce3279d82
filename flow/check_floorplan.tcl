# ==============================================================================
# check_floorplan.tcl      Placed design against the floorplan and scan targets
# ==============================================================================

source flow/setup.tcl

read_libraries
# CHECK_DB names another database to judge, such as a bad copy that the
# check must fail on
if {[info exists ::env(CHECK_DB)] && $::env(CHECK_DB) ne ""} {
    read_db $::env(CHECK_DB)
} else {
    read_db $build_dir/3_3_place.odb
}

set block [ord::get_db_block]
set failures 0

proc result {ok text} {
    if {$ok} {
        puts "PASS  $text"
    } else {
        puts "FAIL  $text"
        incr ::failures
    }
}

proc box_text {box} {
    format "(%.3f %.3f) (%.3f %.3f)" [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]
}

# ------------------------------------------------------------------------------
# Constraints
# ------------------------------------------------------------------------------

# Every object that the SDC names must exist, and every endpoint be timed
sta::redirect_string_begin
read_constraints
set sdc_text [sta::redirect_string_end]
set unmatched [regexp -all -inline -line {^.*(STA-0366|STA-0471|not found|does nothing).*$} $sdc_text]
result [expr {[llength $unmatched] == 0}] "every functional constraint matches objects $unmatched"

# The spare flops of the ECO islands (prefix SPARE_) have their clock tied
# until an ECO uses them, so their clock pins are the only unclocked pins
# allowed, and are counted apart
sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints -multiple_clock -loops -generated_clocks
set setup_text [string trim [sta::redirect_string_end]]
result [expr {$setup_text eq ""}] "no unconstrained endpoint or loop [string range $setup_text 0 400]"

sta::redirect_string_begin
check_setup -verbose -no_clock
set clock_lines [split [string trim [sta::redirect_string_end]] \n]
set spare_clocks 0
set unclocked {}
foreach line $clock_lines {
    set line [string trim $line]
    if {$line eq "" || [string match "Warning: There *unclocked*" $line]} {
        continue
    }
    if {[regexp {^SPARE_\S+/CLK$} $line]} {
        incr spare_clocks
    } else {
        lappend unclocked $line
    }
}
result [expr {[llength $unclocked] == 0}] \
    "no unclocked register but the $spare_clocks spare flops [string range [join $unclocked] 0 400]"

# The shift constraints are read on top only to find names that match nothing
sta::redirect_string_begin
read_sdc $::env(SDC_SHIFT)
set sdc_text [sta::redirect_string_end]
set unmatched [regexp -all -inline -line {^.*(STA-0366|STA-0471|not found|does nothing).*$} $sdc_text]
result [expr {[llength $unmatched] == 0}] "every shift constraint matches objects $unmatched"

# ------------------------------------------------------------------------------
# Outline and utilization
# ------------------------------------------------------------------------------

set core [$block getCoreArea]
set die  [$block getDieArea]
set core_ratio [expr {double([$core dx]) / [$core dy]}]
set die_ratio  [expr {double([$die dx]) / [$die dy]}]
result [expr {abs($core_ratio - 3.0) < 0.01 && abs($die_ratio - 3.0) < 0.01}] \
    [format "core and die three times as wide as tall (%.4f, %.4f)" $core_ratio $die_ratio]

set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
set macro_area 0.0
set tap_area   0.0
set cell_area  0.0
set logic_cells 0
set slvt_cells  0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE_SPACER"} {
        continue
    }
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } elseif {[$master getType] eq "CORE_WELLTAP"} {
        set tap_area [expr {$tap_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
        incr logic_cells
        if {[string match *_SL [$master getName]]} {
            incr slvt_cells
        }
    }
}
set start [expr {($::env(CELL_AREA_UM2) + $macro_area + $tap_area) / $core_area}]
# Once the outline is fixed at RTL freeze, the synthesized area must still
# give the planned starting utilization in it
if {$::env(CORE_AREA_UM2) ne ""} {
    puts [format "NOTE  outline fixed at %s um2" $::env(CORE_AREA_UM2)]
}
result [expr {abs($start - 0.50) <= 0.01}] [format "starting utilization %.1f %% of a 50 %% target" [expr {100 * $start}]]
set placed [expr {($cell_area + $macro_area + $tap_area) / $core_area}]
result [expr {$slvt_cells <= 0.25 * $logic_cells}] \
    [format "SLVT share %.1f %% of %d cells (at most 25 %%)" [expr {100.0 * $slvt_cells / $logic_cells}] $logic_cells]
result [expr {$placed <= 0.60}] [format "placed utilization %.1f %% without fill (at most 60 %%)" [expr {100 * $placed}]]

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------

# Orientation keeps each pin edge towards the logic that reads it
set expected {
    fakeram7_256x256 {u_bank0\.} MY
    fakeram7_256x256 {u_bank1\.} R0
    fakeram7_256x256 {u_bank2\.} MY
    fakeram7_256x256 {u_bank3\.} R0
    fakeram_256x64   {u_pos0\.}  MY
    fakeram_256x64   {u_pos1\.}  R0
    fakeram_256x64   {u_list0\.} MY
    fakeram_256x64   {u_list1\.} MY
}
set macros {}
foreach {master pattern orientation} $expected {
    set inst [find_macro $master $pattern]
    lappend macros $inst
    set box [$inst getBBox]
    result [expr {[$inst getOrient] eq $orientation}] "[$inst getName] is $orientation ([$inst getOrient])"
    # list1 stands below list0 with the two halos between them (the floorplan
    # keeps their M4 pins apart), so its top lies two halos under the macro above
    set edge [$core yMax]
    set gap 0
    if {[regexp {u_list1\.} [$inst getName]]} {
        set edge [[[find_macro fakeram_256x64 {u_list0\.}] getBBox] yMin]
        set gap [dbu [expr {2 * $macro_halo}]]
    }
    set under [expr {$edge - [$box yMax]}]
    result [expr {$under >= $gap && $under - $gap <= [dbu 0.1]}] \
        "[$inst getName] flush with the core edge or two halos under the macro above [box_text $box]"
    result [expr {[$inst getPlacementStatus] in {FIRM LOCKED COVER}}] "[$inst getName] is fixed ([$inst getPlacementStatus])"
}

set grid [expr {round([[ord::get_db_tech] getManufacturingGrid])}]
set macro_count 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        incr macro_count
    }
}
result [expr {$macro_count == 8}] "eight macros ($macro_count)"
foreach inst $macros {
    set box [$inst getBBox]
    set inside [expr {[$box xMin] >= [$core xMin] && [$box yMin] >= [$core yMin] && [$box xMax] <= [$core xMax] && [$box yMax] <= [$core yMax]}]
    set on_grid [expr {$grid <= 1 || ([$box xMin] % $grid == 0 && [$box yMin] % $grid == 0)}]
    result [expr {$inside && $on_grid}] "[$inst getName] inside the core and on the manufacturing grid"

    # No overlap, and the pin edge faces a channel, not the next macro
    set overlaps {}
    set nearest ""
    set pin_east [expr {[$inst getOrient] eq "MY"}]
    foreach other $macros {
        if {$other eq $inst} continue
        set other_box [$other getBBox]
        set overlap_y [expr {[$other_box yMin] < [$box yMax] && [$other_box yMax] > [$box yMin]}]
        set overlap_x [expr {[$other_box xMin] < [$box xMax] && [$other_box xMax] > [$box xMin]}]
        if {$overlap_x && $overlap_y} {
            lappend overlaps [$other getName]
        }
        set gap [expr {$pin_east ? [$other_box xMin] - [$box xMax] : [$box xMin] - [$other_box xMax]}]
        if {$overlap_y && $gap >= 0 && ($nearest eq "" || $gap < $nearest)} {
            set nearest $gap
        }
    }
    result [expr {[llength $overlaps] == 0}] "[$inst getName] overlaps no other macro $overlaps"
    if {$nearest ne ""} {
        result [expr {$nearest >= [dbu 10.0]}] [format "%s pins face a channel of %.2f um" [$inst getName] [microns $nearest]]
    }
}

# ------------------------------------------------------------------------------
# Halos and keep-outs
# ------------------------------------------------------------------------------

set intruders 0
set halo [dbu $macro_halo]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP"} continue
    set box [$inst getBBox]
    foreach macro $macros {
        set keep [$macro getBBox]
        if {[$box xMax] > [$keep xMin] - $halo && [$box xMin] < [$keep xMax] + $halo &&
            [$box yMax] > [$keep yMin] - $halo && [$box yMin] < [$keep yMax] + $halo} {
            incr intruders
        }
    }
}
result [expr {$intruders == 0}] "no cell within the $macro_halo um halo of a macro ($intruders)"

set rows_in_halo 0
foreach row [$block getRows] {
    set box [$row getBBox]
    foreach macro $macros {
        set keep [$macro getBBox]
        if {[$box xMax] > [$keep xMin] - $halo + 1 && [$box xMin] < [$keep xMax] + $halo - 1 &&
            [$box yMax] > [$keep yMin] - $halo + 1 && [$box yMin] < [$keep yMax] + $halo - 1} {
            incr rows_in_halo
        }
    }
}
result [expr {$rows_in_halo == 0}] "no row inside a macro halo ($rows_in_halo)"

# The final layout fills the strips before the macros' pin edges, whose
# blockages end with the routing, so a final database skips this item
set strips 0
foreach blockage [$block getBlockages] {
    incr strips
}
if {[info exists ::env(CHECK_STAGE)] && $::env(CHECK_STAGE) eq "final"} {
    puts "SKIP  a placement blockage before every macro pin edge: the final layout fills those strips"
} else {
    result [expr {$strips >= 8}] "a placement blockage before every macro pin edge ($strips)"
}

# Every row piece keeps a tap
set untapped 0
foreach row [$block getRows] {
    set box [$row getBBox]
    set found 0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getType] ne "CORE_WELLTAP"} continue
        set tap [$inst getBBox]
        if {[$tap yMin] == [$box yMin] && [$tap xMin] >= [$box xMin] && [$tap xMax] <= [$box xMax]} {
            set found 1
            break
        }
    }
    if {!$found} {
        incr untapped
    }
}
result [expr {$untapped == 0}] "every row piece holds a tap or end cap ($untapped without)"

# ------------------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------------------

set sides {
    {^(kp_|core_clk$|core_rst_n$)}      top    {M3 M5}
    {^hom_}                             bottom {M3 M5}
    {^(ahb_|irq$)}                      right  {M4 M6}
    {^(scan_|test_mode$)}               left   {M4 M6}
}
set wrong_side {}
set wrong_layer {}
set over_macro {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set edge ""
    foreach {pattern side layers} $sides {
        if {[regexp $pattern $name]} {
            set edge $side
            set allowed $layers
            break
        }
    }
    if {$edge eq ""} {
        lappend wrong_side "$name (no side)"
        continue
    }
    foreach pin [$bterm getBPins] {
        foreach shape [$pin getBoxes] {
            set layer [[$shape getTechLayer] getName]
            set on_edge [dict create \
                top    [expr {[$shape yMax] == [$die yMax]}] \
                bottom [expr {[$shape yMin] == [$die yMin]}] \
                right  [expr {[$shape xMax] == [$die xMax]}] \
                left   [expr {[$shape xMin] == [$die xMin]}]]
            if {![dict get $on_edge $edge]} {
                lappend wrong_side $name
            }
            if {$layer ni $allowed} {
                lappend wrong_layer "$name ($layer)"
            }
            foreach macro $macros {
                set keep [$macro getBBox]
                if {$edge in {top bottom} && [$shape xMax] > [$keep xMin] && [$shape xMin] < [$keep xMax] &&
                    abs([$keep yMax] - [$core yMax]) < [dbu 0.1] && $edge eq "top"} {
                    lappend over_macro $name
                }
                if {$edge eq "left" && [$shape yMax] > [$keep yMin] && [$shape yMin] < [$keep yMax] &&
                    [$keep xMin] - [$core xMin] < [dbu 0.1]} {
                    lappend over_macro $name
                }
            }
        }
    }
}
result [expr {[llength $wrong_side] == 0}] "every pin on its edge [lrange $wrong_side 0 9]"
result [expr {[llength $wrong_layer] == 0}] "long edges on M3 and M5, short edges on M4 and M6 [lrange $wrong_layer 0 9]"
result [expr {[llength $over_macro] == 0}] "no pin over a macro at its edge [lrange $over_macro 0 9]"

# ------------------------------------------------------------------------------
# Pin order
# ------------------------------------------------------------------------------

# The neighbours stand their pins opposite ours, so every bus runs in index
# order along one edge, bit 0 at the west or south end, and no other pin
# stands among its bits.
set pin_edge  [dict create]
set pin_place [dict create]
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set shape [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
    if {[$shape yMax] == [$die yMax]} {
        set edge top
    } elseif {[$shape yMin] == [$die yMin]} {
        set edge bottom
    } elseif {[$shape xMax] == [$die xMax]} {
        set edge right
    } else {
        set edge left
    }
    dict set pin_edge [$bterm getName] $edge
    if {$edge in {top bottom}} {
        dict set pin_place [$bterm getName] [microns [expr {([$shape xMin] + [$shape xMax]) / 2}]]
    } else {
        dict set pin_place [$bterm getName] [microns [expr {([$shape yMin] + [$shape yMax]) / 2}]]
    }
}

set buses [dict create]
foreach name [dict keys $pin_edge] {
    if {[regexp {^(\w+)\[(\d+)\]$} $name -> bus index]} {
        dict lappend buses $bus [list $index $name]
    }
}

foreach bus [lsort [dict keys $buses]] {
    set bits [lsort -integer -index 0 [dict get $buses $bus]]
    set edges {}
    set places {}
    foreach bit $bits {
        lappend edges [dict get $pin_edge [lindex $bit 1]]
        lappend places [dict get $pin_place [lindex $bit 1]]
    }
    set edges [lsort -unique $edges]

    set faults {}
    if {[llength $edges] != 1} {
        lappend faults "on edges $edges"
    }
    set out_of_order {}
    for {set i 1} {$i < [llength $places]} {incr i} {
        if {[lindex $places $i] <= [lindex $places [expr {$i - 1}]]} {
            lappend out_of_order [lindex $bits $i 1]
        }
    }
    if {[llength $out_of_order]} {
        lappend faults "[llength $out_of_order] bits out of order, first [lindex $out_of_order 0]"
    }

    set low  [tcl::mathfunc::min {*}$places]
    set high [tcl::mathfunc::max {*}$places]
    set among {}
    dict for {name edge} $pin_edge {
        set place [dict get $pin_place $name]
        set own [expr {[regexp {^(\w+)\[\d+\]$} $name -> base] && $base eq $bus}]
        if {!$own && $edge in $edges && $place > $low && $place < $high} {
            lappend among $name
        }
    }
    if {[llength $among]} {
        lappend faults "[llength $among] other pins among its bits, such as [lrange $among 0 2]"
    }

    set start [expr {[lindex $edges 0] in {top bottom} ? "west" : "south"}]
    result [expr {[llength $faults] == 0}] \
        "$bus in index order along the [join $edges /] edge from its $start end, no other pin among its [llength $bits] bits [join $faults {, }]"
}

# The AHB-Lite port stands in one run, its bits that are never read included
set ahb_places {}
dict for {name place} $pin_place {
    if {[regexp {^(ahb_|irq$)} $name]} {
        lappend ahb_places $place
    }
}
set ahb_places [lsort -real $ahb_places]
set widest 0.0
for {set i 1} {$i < [llength $ahb_places]} {incr i} {
    set widest [expr {max($widest, [lindex $ahb_places $i] - [lindex $ahb_places [expr {$i - 1}]])}]
}
result [expr {$widest <= 1.0}] \
    [format "AHB-Lite pins in one run, %d pins over %.2f um, widest gap %.3f um (at most 1 um)" \
        [llength $ahb_places] [expr {[lindex $ahb_places end] - [lindex $ahb_places 0]}] $widest]

# ------------------------------------------------------------------------------
# Routing layers and supplies
# ------------------------------------------------------------------------------

set above {}
foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] > 7} {
        lappend above [$layer getName]
    }
}
result [expr {[llength $above] == 0}] "no routing layer above M7 in the technology ($above)"

set high_shapes 0
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach shape [$swire getWires] {
            if {[$shape isVia]} {
                set via [$shape getTechVia]
                if {$via eq "NULL"} {
                    set via [$shape getBlockVia]
                }
                set layer [$via getTopLayer]
            } else {
                set layer [$shape getTechLayer]
            }
            if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] > 7} {
                incr high_shapes
            }
        }
    }
}
result [expr {$high_shapes == 0}] "no grid shape above M7 ($high_shapes)"

foreach supply {VDD VSS} {
    set net [$block findNet $supply]
    set pin_layers {}
    foreach bterm [$net getBTerms] {
        foreach pin [$bterm getBPins] {
            foreach shape [$pin getBoxes] {
                lappend pin_layers [[$shape getTechLayer] getName]
            }
        }
    }
    set pin_layers [lsort -unique $pin_layers]
    result [expr {$pin_layers eq "M7"}] "$supply block pins on the M7 straps only ($pin_layers)"
}

set floating 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type in {POWER GROUND}} {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getName] ne [expr {$type eq "POWER" ? "VDD" : "VSS"}]} {
                incr floating
            }
        }
    }
}
result [expr {$floating == 0}] "every supply pin of every cell and macro on VDD or VSS ($floating)"

foreach supply {VDD VSS} {
    set status [catch {check_power_grid -net $supply} message]
    result [expr {$status == 0 && $message == 1}] "$supply grid connected from its pins to every cell"
}

# ------------------------------------------------------------------------------
# Scan chains
# ------------------------------------------------------------------------------

# Follow each chain from scan_in[i] through buffers to the next scan input,
# and from the last flop to scan_out[i].
proc scan_loads {net} {
    set found {}
    set todo [list $net]
    while {[llength $todo]} {
        set net  [lindex $todo 0]
        set todo [lrange $todo 1 end]
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
                lappend found [list port [$bterm getName]]
            }
        }
        foreach iterm [$net getITerms] {
            if {[$iterm getIoType] ne "INPUT"} continue
            set inst   [$iterm getInst]
            set master [[$inst getMaster] getName]
            set pin    [[$iterm getMTerm] getName]
            if {[string match SDF* $master] && $pin eq "SI"} {
                lappend found [list flop $inst]
            } elseif {[regexp {^(BUF|INV|HB)} $master]} {
                lappend todo [[$inst findITerm Y] getNet]
            }
        }
    }
    return $found
}

proc clock_domain {flop} {
    set net [[$flop findITerm CLK] getNet]
    for {set depth 0} {$depth < 20} {incr depth} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm getIoType] eq "OUTPUT"} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set input [expr {[string match ICG* [[$driver getMaster] getName]] ? "CLK" : "A"}]
        set net [[$driver findITerm $input] getNet]
    }
    return ""
}

set sync_paths [split [string trim [read [set channel [open $::env(SYNC_LIST)]]]] \n]
close $channel

set chained [dict create]
set chain_count 0
for {set chain 0} {$chain < 8} {incr chain} {
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set length 0
    set domains {}
    set last ""
    set ok 1
    while {1} {
        set loads [scan_loads $net]
        if {[llength $loads] != 1} {
            puts "NOTE  chain $chain breaks after [expr {$last eq {} ? {scan_in} : [$last getName]}]: [llength $loads] scan loads on [$net getName]"
            set ok 0
            break
        }
        lassign [lindex $loads 0] kind object
        if {$kind eq "port"} {
            set ok [expr {$object eq "scan_out\[$chain\]"}]
            break
        }
        if {[dict exists $chained [$object getName]]} {
            set ok 0
            break
        }
        dict set chained [$object getName] $chain
        lappend domains [clock_domain $object]
        set last $object
        incr length
        set net [[$object findITerm QN] getNet]
    }
    set domains [lsort -unique $domains]
    set want [expr {$chain == 7 ? "ahb_hclk" : "core_clk"}]
    result [expr {$ok && $length > 0}] "chain $chain runs from scan_in\[$chain\] to scan_out\[$chain\] ($length flops)"
    result [expr {$domains eq $want}] "chain $chain holds $want flops only ($domains)"
    set ends_on_sync 0
    foreach path $sync_paths {
        if {$last ne "" && [string first "$path." [$last getName]] == 0} {
            set ends_on_sync 1
        }
    }
    result [expr {!$ends_on_sync}] "chain $chain does not end on a synchronizer"
    incr chain_count
}

set scan_flops 0
set unchained 0
set enable_open 0
# Spare flops stay off every chain and off scan_en until an ECO uses them.
# A spare flop whose scan enable has left its tie net is in use, and must
# then be in a chain like every other flop.
foreach inst [$block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]]} continue
    if {[string match SPARE_* [$inst getName]]} {
        set enable [[$inst findITerm SE] getNet]
        if {$enable eq "NULL" || [string match SPARE_* [$enable getName]]} continue
    }
    incr scan_flops
    if {![dict exists $chained [$inst getName]]} {
        incr unchained
    }
}
result [expr {$unchained == 0}] "every one of $scan_flops scan flops in a chain ($unchained left out)"

set plain_flops 0
foreach inst [$block getInsts] {
    if {[regexp {^DFF} [[$inst getMaster] getName]]} {
        incr plain_flops
    }
}
result [expr {$plain_flops == 0}] "no flop without scan ($plain_flops)"

# scan_en reaches every scan enable through buffers only
set reached 0
set largest 0
set todo [list [[$block findBTerm scan_en] getNet]]
while {[llength $todo]} {
    set net  [lindex $todo 0]
    set todo [lrange $todo 1 end]
    set largest [expr {max($largest, [llength [$net getITerms]])}]
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] ne "INPUT"} continue
        set inst [$iterm getInst]
        if {[string match SDF* [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] eq "SE"} {
            incr reached
        } elseif {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
            lappend todo [[$inst findITerm Y] getNet]
        }
    }
}
result [expr {$reached == $scan_flops}] "scan_en reaches all $scan_flops scan enables through buffers and inverters ($reached)"
result [expr {$largest <= 65}] "scan_en tree has no net of more than 64 loads ($largest)"

# ------------------------------------------------------------------------------
# Verdict
# ------------------------------------------------------------------------------

if {$failures} {
    puts "Floorplan check: $failures failed"
    exit 1
}
puts "Floorplan check: all passed"
