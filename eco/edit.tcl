# ==============================================================================
# edit.tcl                 Netlist edit of release 1.2 on release 1.1
# ==============================================================================

source flow/setup.tcl
source eco/place_new.tcl

set eco_reports $::env(ECO_REPORTS)
file mkdir $eco_reports

# ------------------------------------------------------------------------------
# Release 1.1 as routed and filled
# ------------------------------------------------------------------------------

set ::clock_tree_built 1
read_corners $::env(ECO_START_DB) -corners ss
set block [ord::get_db_block]
set old_insts [$block getInsts]

global_route -start_incremental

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

proc pin_net {inst_name pin} {
    set net [[[find_inst $inst_name] findITerm $pin] getNet]
    if {$net eq "NULL"} {
        error "$inst_name/$pin is not connected"
    }
    return $net
}

# The inverted output of a register. Every register of the netlist is a
# scan flop with only QN, which holds the complement of the RTL's value.
proc register_n {name} {
    return [pin_net $name QN]
}

# A net that carries an input port's value behind its port buffer, or its
# complement behind an inverter, taken from the buffers of that port nearest
# the new logic. The port's own net keeps its buffer as its only load.
proc port_value {port {inverted 0}} {
    set bterm [$::block findBTerm $port]
    if {$bterm eq "NULL"} {
        error "no port $port"
    }
    set found {}
    set front [list [list [$bterm getNet] 0]]
    while {[llength $front]} {
        set next {}
        foreach item $front {
            lassign $item net polarity
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} {
                    continue
                }
                set inst [$iterm getInst]
                set master [[$inst getMaster] getName]
                if {[string match BUF* $master] || [string match HB* $master]} {
                    set output_polarity $polarity
                } elseif {[string match INV* $master]} {
                    set output_polarity [expr {1 - $polarity}]
                } else {
                    continue
                }
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend found [list [$output getNet] $output_polarity [$inst getLocation]]
                        lappend next [list [$output getNet] $output_polarity]
                    }
                }
            }
        }
        set front $next
    }
    set best ""
    set best_distance 1e30
    foreach item $found {
        lassign $item net polarity location
        if {$polarity != $inverted} {
            continue
        }
        set distance [expr {abs([lindex $location 0] - $::anchor_x) + abs([lindex $location 1] - $::anchor_y)}]
        if {$distance < $best_distance} {
            set best $net
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        error "port $port has no buffer or inverter of that polarity"
    }
    return $best
}

# New cells and nets, with every existing net that gains or loses a pin
set new_cells {}
set touched_nets {}

proc touch {net} {
    if {$net ni $::touched_nets} {
        lappend ::touched_nets $net
    }
}

proc new_net {name} {
    set net [odb::dbNet_create $::block $name]
    $net setSigType SIGNAL
    lappend ::touched_nets $net
    return $net
}

# A gate with its pins given as a list of pin and net; the output net is
# made here
proc gate {name cell output inputs} {
    set master [[ord::get_db] findMaster $cell]
    if {$master eq "NULL"} {
        error "no master $cell"
    }
    set inst [odb::dbInst_create $::block $master $name]
    lappend ::new_cells $inst
    foreach {pin net} $inputs {
        [$inst findITerm $pin] connect $net
        touch $net
    }
    set net [new_net eco_$output]
    [$inst findITerm [lindex [dict get $::output_pins $cell] 0]] connect $net
    return $net
}

set output_pins [dict create]
foreach cell {OR5x1 OR4x1 OR3x1 OR2x2 AND4x1 AND5x1 AND3x1 AND2x2 INVx1 NOR2x1 NOR3x1 NAND2x1 \
              XOR2x1 AO22x1 AO31x2 OA31x2} {
    dict set output_pins ${cell}_ASAP7_75t_R Y
}

# ------------------------------------------------------------------------------
# Signals of the change
# ------------------------------------------------------------------------------

# The new logic is placed beside the interrupt enable, and port values are
# taken from the buffers nearest it
set irq_en_flop {u_regs.irq_en$_SDFF_PP0_}
lassign [[find_inst $irq_en_flop] getLocation] anchor_x anchor_y

# The reset port's own cell is an inverter, so the new logic takes the
# reset's complement from that tree and inverts it once more
set reset      [port_value ahb_hresetn 1]
set reset_n    [gate u_regs.eco_reset_n INVx1_ASAP7_75t_R reset_n [list A $reset]]
set hsel       [port_value ahb_hsel]
set htrans1    [port_value {ahb_htrans[1]}]
set hready     [port_value ahb_hready]
set hwrite     [port_value ahb_hwrite]
set hwdata2    [port_value {ahb_hwdata[2]}]
for {set bit 2} {$bit <= 11} {incr bit} {
    set haddr($bit) [port_value "ahb_haddr\[$bit\]"]
}

for {set bit 0} {$bit <= 9} {incr bit} {
    set word_n($bit) [register_n "u_regs.word_q\[$bit\]\$_DFF_P_"]
}
set write_n      [register_n {u_regs.write_q$_SDFF_PP0_}]
set stat_req_n   [register_n {u_cdc.u_stat_req_sync.stage[1]$_SDFF_PP0_}]
set stat_ack_n   [register_n {u_cdc.stat_ack$_SDFF_PP0_}]

# STAT_LIST[25:16], the dropped count, is bits 29 to 20 of the holding copy
for {set bit 0} {$bit <= 9} {incr bit} {
    set dropped_n($bit) [register_n "u_cdc.status_copy\[[expr {$bit + 20}]\]\$_DFFE_PP_"]
}

# ------------------------------------------------------------------------------
# New registers
# ------------------------------------------------------------------------------

# Named as synthesis names the patched RTL's registers, so that equivalence
# pairs them
set flop_master [[ord::get_db] findMaster SDFHx1_ASAP7_75t_R]
set drop_irq_en_flop [odb::dbInst_create $block $flop_master {u_regs.drop_irq_en$_SDFF_PP0_}]
set list_drop_flop   [odb::dbInst_create $block $flop_master {u_regs.list_drop$_SDFF_PP0_}]
lappend new_cells $drop_irq_en_flop $list_drop_flop

set drop_irq_en_n [new_net eco_drop_irq_en_n]
set list_drop_n   [new_net eco_list_drop_n]
[$drop_irq_en_flop findITerm QN] connect $drop_irq_en_n
[$list_drop_flop findITerm QN] connect $list_drop_n

# ------------------------------------------------------------------------------
# Write decode of CTRL and STATUS
# ------------------------------------------------------------------------------

set word_high_a [gate u_regs.eco_word_high_a AND5x1_ASAP7_75t_R word_high_a \
    [list A $word_n(9) B $word_n(8) C $word_n(7) D $word_n(6) E $word_n(5)]]
set word_high [gate u_regs.eco_word_high AND4x1_ASAP7_75t_R word_high \
    [list A $word_n(4) B $word_n(3) C $word_n(2) D $word_high_a]]
set write_odd [gate u_regs.eco_write_odd NOR2x1_ASAP7_75t_R write_odd \
    [list A $write_n B $word_n(0)]]
set write_ctrl [gate u_regs.eco_write_ctrl AND3x1_ASAP7_75t_R write_ctrl \
    [list A $word_high B $write_odd C $word_n(1)]]
set write_second [gate u_regs.eco_write_second NOR2x1_ASAP7_75t_R write_second \
    [list A $write_n B $word_n(1)]]
set list_drop_clear [gate u_regs.eco_list_drop_clear AND4x1_ASAP7_75t_R list_drop_clear \
    [list A $word_high B $write_second C $word_n(0) D $hwdata2]]

# ------------------------------------------------------------------------------
# DROP_IRQ_EN
# ------------------------------------------------------------------------------

set drop_irq_en [gate u_regs.eco_drop_irq_en INVx1_ASAP7_75t_R drop_irq_en [list A $drop_irq_en_n]]
set write_ctrl_n [gate u_regs.eco_write_ctrl_n INVx1_ASAP7_75t_R write_ctrl_n [list A $write_ctrl]]
set drop_irq_en_next [gate u_regs.eco_drop_irq_en_next AO22x1_ASAP7_75t_R drop_irq_en_next \
    [list A1 $write_ctrl A2 $hwdata2 B1 $write_ctrl_n B2 $drop_irq_en]]
set drop_irq_en_d [gate u_regs.eco_drop_irq_en_d AND2x2_ASAP7_75t_R drop_irq_en_d \
    [list A $reset_n B $drop_irq_en_next]]

# ------------------------------------------------------------------------------
# LIST_DROP
# ------------------------------------------------------------------------------

# Set while a snapshot loads whose dropped count is not zero: the fabric's
# synchronized request is high and its acknowledge still low
set dropped_low [gate u_regs.eco_dropped_low AND5x1_ASAP7_75t_R dropped_low \
    [list A $dropped_n(0) B $dropped_n(1) C $dropped_n(2) D $dropped_n(3) E $dropped_n(4)]]
set dropped_high [gate u_regs.eco_dropped_high AND5x1_ASAP7_75t_R dropped_high \
    [list A $dropped_n(5) B $dropped_n(6) C $dropped_n(7) D $dropped_n(8) E $dropped_n(9)]]
set dropped_none [gate u_regs.eco_dropped_none AND2x2_ASAP7_75t_R dropped_none \
    [list A $dropped_low B $dropped_high]]
set load_dropped [gate u_regs.eco_load_dropped NOR2x1_ASAP7_75t_R load_dropped \
    [list A $stat_req_n B $dropped_none]]
set list_drop_set [gate u_regs.eco_list_drop_set AND2x2_ASAP7_75t_R list_drop_set \
    [list A $stat_ack_n B $load_dropped]]
set list_drop_keep [gate u_regs.eco_list_drop_keep NOR2x1_ASAP7_75t_R list_drop_keep \
    [list A $list_drop_n B $list_drop_clear]]
set list_drop_next [gate u_regs.eco_list_drop_next OR2x2_ASAP7_75t_R list_drop_next \
    [list A $list_drop_set B $list_drop_keep]]
set list_drop_d [gate u_regs.eco_list_drop_d AND2x2_ASAP7_75t_R list_drop_d \
    [list A $reset_n B $list_drop_next]]

# ------------------------------------------------------------------------------
# Scan, clock and data pins of the new registers
# ------------------------------------------------------------------------------

# Both join the fabric chain behind the interrupt enable, on its leaf of the
# fabric clock tree and its scan enable. Two more inversions keep the
# chain's parity.
set irq_en_inst [find_inst $irq_en_flop]
set chain_net   [[$irq_en_inst findITerm QN] getNet]
set next_si     ""
foreach iterm [$chain_net getITerms] {
    if {[[$iterm getMTerm] getName] eq "SI"} {
        set next_si $iterm
    }
}
if {$next_si eq ""} {
    error "no scan input behind $irq_en_flop"
}
set clock_net [[$irq_en_inst findITerm CLK] getNet]
set scan_enable [[$irq_en_inst findITerm SE] getNet]
foreach net [list $chain_net $clock_net $scan_enable] {
    touch $net
}

$next_si disconnect
$next_si connect $list_drop_n
foreach {flop d si} [list $drop_irq_en_flop $drop_irq_en_d $chain_net $list_drop_flop $list_drop_d $drop_irq_en_n] {
    [$flop findITerm D] connect $d
    [$flop findITerm SI] connect $si
    [$flop findITerm SE] connect $scan_enable
    [$flop findITerm CLK] connect $clock_net
}

# ------------------------------------------------------------------------------
# Interrupt
# ------------------------------------------------------------------------------

# The old next state is kept, and the new source is ORed in
proc take_data_pin {flop_name} {
    set iterm [[find_inst $flop_name] findITerm D]
    set old [$iterm getNet]
    touch $old
    $iterm disconnect
    return [list $iterm $old]
}

lassign [take_data_pin {u_regs.irq$_SDFF_PP0_}] irq_d irq_old
set irq_next [gate u_regs.eco_irq_next AO31x2_ASAP7_75t_R irq_next \
    [list A1 $reset_n A2 $list_drop_next A3 $drop_irq_en_next B $irq_old]]
$irq_d connect $irq_next

# ------------------------------------------------------------------------------
# Read data
# ------------------------------------------------------------------------------

# A read transfer of ID, CTRL or STATUS, whose word addresses are 0, 1 and 2
set address_high_a [gate u_regs.eco_address_high_a OR5x1_ASAP7_75t_R address_high_a \
    [list A $haddr(11) B $haddr(10) C $haddr(9) D $haddr(8) E $haddr(7)]]
set address_high [gate u_regs.eco_address_high OR4x1_ASAP7_75t_R address_high \
    [list A $haddr(6) B $haddr(5) C $haddr(4) D $address_high_a]]
set transfer [gate u_regs.eco_transfer AND4x1_ASAP7_75t_R transfer \
    [list A $reset_n B $hsel C $htrans1 D $hready]]
set transfer_n [gate u_regs.eco_transfer_n INVx1_ASAP7_75t_R transfer_n [list A $transfer]]
set read_low_n [gate u_regs.eco_read_low_n OR3x1_ASAP7_75t_R read_low_n \
    [list A $transfer_n B $hwrite C $address_high]]
set read_low [gate u_regs.eco_read_low INVx1_ASAP7_75t_R read_low [list A $read_low_n]]

# ID bit 0 goes from 1 to 0
lassign [take_data_pin {u_regs.hrdata[0]$_SDFF_PP0_}] data0_d data0_old
set data0_next [gate u_regs.eco_data0_next OA31x2_ASAP7_75t_R data0_next \
    [list A1 $address_high A2 $haddr(3) A3 $haddr(2) B1 $data0_old]]
$data0_d connect $data0_next

# ID bit 1 goes from 0 to 1
lassign [take_data_pin {u_regs.hrdata[1]$_SDFF_PP0_}] data1_d data1_old
set read_id [gate u_regs.eco_read_id NOR3x1_ASAP7_75t_R read_id \
    [list A $read_low_n B $haddr(3) C $haddr(2)]]
set data1_next [gate u_regs.eco_data1_next OR2x2_ASAP7_75t_R data1_next \
    [list A $data1_old B $read_id]]
$data1_d connect $data1_next

# Bit 2 reads DROP_IRQ_EN at CTRL, forwarded from a write in the cycle
# before as its next state is, and LIST_DROP at STATUS as it will be after
# this edge
lassign [take_data_pin {u_regs.hrdata[2]$_SDFF_PP0_}] data2_d data2_old
set ctrl_or_status [gate u_regs.eco_ctrl_or_status XOR2x1_ASAP7_75t_R ctrl_or_status \
    [list A $haddr(3) B $haddr(2)]]
set data2_new [gate u_regs.eco_data2_new AO22x1_ASAP7_75t_R data2_new \
    [list A1 $haddr(2) A2 $drop_irq_en_next B1 $haddr(3) B2 $list_drop_next]]
set data2_next [gate u_regs.eco_data2_next AO31x2_ASAP7_75t_R data2_next \
    [list A1 $read_low A2 $ctrl_or_status A3 $data2_new B $data2_old]]
$data2_d connect $data2_next

puts "ECO cells added: [llength $new_cells], nets touched: [llength $touched_nets]"

# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------

# Each new cell starts at the mean of the existing cells it connects to by
# nets of a few pins, or beside the interrupt enable, and then takes the
# nearest free sites.

proc pin_centre {inst} {
    set sum_x 0.0
    set sum_y 0.0
    set count 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > 8} {
            continue
        }
        foreach other [$net getITerms] {
            set peer [$other getInst]
            if {$peer eq $inst || $peer in $::new_cells} {
                continue
            }
            lassign [$peer getLocation] x y
            set sum_x [expr {$sum_x + $x}]
            set sum_y [expr {$sum_y + $y}]
            incr count
        }
    }
    if {$count == 0} {
        return [list $::anchor_x $::anchor_y]
    }
    return [list [expr {round($sum_x / $count)}] [expr {round($sum_y / $count)}]]
}

# The start is held within the box of the configuration registers, so that
# a gate fed from the port buffers at the die's edge still stands beside
# u_regs
set region_x {}
set region_y {}
foreach inst $old_insts {
    if {[string match {u_regs.*} [$inst getName]] && [[$inst getMaster] isSequential]} {
        lassign [$inst getLocation] x y
        lappend region_x $x
        lappend region_y $y
    }
}
set region [list [tcl::mathfunc::min {*}$region_x] [tcl::mathfunc::min {*}$region_y] \
                 [tcl::mathfunc::max {*}$region_x] [tcl::mathfunc::max {*}$region_y]]
lassign $region low_x low_y high_x high_y

foreach inst $new_cells {
    lassign [pin_centre $inst] x y
    set x [expr {min(max($x, $low_x), $high_x)}]
    set y [expr {min(max($y, $low_y), $high_y)}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
}

clear_fill_around $new_cells
set removed_fill [place_new_cells $new_cells]
check_placement -verbose

set placement [open $eco_reports/eco_1_placement.txt w]
foreach inst $new_cells {
    lassign [$inst getLocation] x y
    puts $placement [format "%-36s %-20s %9.3f %9.3f" [$inst getName] [[$inst getMaster] getName] \
        [microns $x] [microns $y]]
}
puts $placement "fill cells removed $removed_fill"
close $placement
save_step eco_1_edit

# ------------------------------------------------------------------------------
# Routing of the touched nets
# ------------------------------------------------------------------------------

# Nets that gained or lost a pin are routed anew from their pins
foreach net $touched_nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
set routed [open $eco_reports/eco_2_touched_nets.txt w]
foreach net $touched_nets {
    puts $routed [$net getName]
}
close $routed

global_route -end_incremental
detailed_route -output_drc $eco_reports/eco_2_route_drc.rpt -verbose 1
save_step eco_2_route

# The ECO's own cells, which later repairs may size
set listing [open $build_dir/eco_2_route.cells w]
foreach inst $new_cells {
    puts $listing [$inst getName]
}
close $listing
