# ==============================================================================
# scan_replace.tcl         Scan twin for every flop
# ==============================================================================

# The kit's scan flops have QN only, and QN is the complement of D while
# scan_en is low, just as in the DFFHQN and DFFLQN flops of the netlist. So
# each register keeps its polarity. The scan inputs stay open until the chains
# are stitched after global placement.
set block  [ord::get_db_block]
set db     [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]

set swapped 0
set refused {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^DFF([HL])QNx([0-9])_ASAP7_75t_([A-Z]+)$} $master -> edge size flavour]} {
        if {[regexp {^(DFF|DHL|DLL|ASYNC)} $master]} {
            lappend refused "[$inst getName] ($master)"
        }
        continue
    }
    set twin [$db findMaster SDF${edge}x${size}_ASAP7_75t_${flavour}]
    if {$twin eq "NULL"} {
        lappend refused "[$inst getName] ($master)"
        continue
    }

    # Keep the connections, then put the twin in the flop's place and name
    set connections {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
            lappend connections [[$iterm getMTerm] getName] $net
        }
    }
    set name [$inst getName]
    $inst rename ${name}__plain
    set scan_flop [odb::dbInst_create $block $twin $name]
    if {[$inst isPlaced]} {
        $scan_flop setLocation {*}[$inst getLocation]
        $scan_flop setOrient [$inst getOrient]
        $scan_flop setPlacementStatus PLACED
    }
    odb::dbInst_destroy $inst
    foreach {pin net} $connections {
        [$scan_flop findITerm $pin] connect $net
    }
    [$scan_flop findITerm SE] connect $scan_enable
    incr swapped
}

if {[llength $refused]} {
    error "flops without a scan twin: [join [lrange $refused 0 9] {, }]"
}

# The new flops join the supplies
global_connect

puts "Scan flops: $swapped flops swapped to their scan twins"
