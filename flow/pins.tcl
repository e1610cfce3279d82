# ==============================================================================
# pins.tcl                 Pin sides, layers and bus order of the fme ports
# ==============================================================================

# The long edges take vertical layers and the short edges horizontal ones, and
# no pin stands over a macro, whose obstructions reach M4.
set core_box [[ord::get_db_block] getCoreArea]
set die_box  [[ord::get_db_block] getDieArea]

set pos0_box [[find_macro fakeram_256x64 {u_pos0\.}] getBBox]
set pos1_box [[find_macro fakeram_256x64 {u_pos1\.}] getBBox]
set bank0_box [[find_macro fakeram7_256x256 {u_bank0\.}] getBBox]

# ------------------------------------------------------------------------------
# Bus order
# ------------------------------------------------------------------------------

# Every bus runs in index order, bit 0 at the west end of a long edge and at
# the south end of a short one, so that an abutting neighbour can stand its
# pins opposite in the same order.
proc bus_bits {name} {
    set bits {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        if {[regexp {^(\w+)\[(\d+)\]$} [$bterm getName] -> base index] && $base eq $name} {
            lappend bits [list $index [$bterm getName]]
        }
    }
    if {[llength $bits] == 0} {
        error "no bus named $name"
    }
    set names {}
    foreach bit [lsort -integer -index 0 $bits] {
        lappend names [lindex $bit 1]
    }
    return $names
}

# A long-edge bus alternates its bits between M3 and M5, even bits on M3, at
# one M5 track per bit. Each layer then keeps two of its own tracks between
# its pins once a pin is moved onto the nearest track. place_bus returns the
# position after the last bit. The move onto the track is meant, so its note
# is silenced.
set bit_pitch [microns [[[ord::get_db_tech] findLayer M5] getPitchX]]
suppress_message PPL 70

proc place_bus {name edge from} {
    set y [expr {$edge eq "top" ? [microns [$::die_box yMax]] : [microns [$::die_box yMin]]}]
    set index 0
    foreach bit [bus_bits $name] {
        set x [expr {$from + $index * $::bit_pitch}]
        set layer [expr {$index % 2 ? "M5" : "M3"}]
        place_pin -pin_name $bit -layer $layer -location [list $x $y] -force_to_die_boundary
        incr index
    }
    return [expr {$from + $index * $::bit_pitch}]
}

# ------------------------------------------------------------------------------
# North: keypoint stream over the centre gap, clock and reset at its middle
# ------------------------------------------------------------------------------

# The middle of the centre gap is the block's centre line, where the clock
# enters and the reset gates both handshakes
set gap_from [expr {[microns [$pos0_box xMax]] + $macro_halo}]
set gap_to   [expr {[microns [$pos1_box xMin]] - $macro_halo}]
set centre_x [expr {($gap_from + $gap_to) / 2}]

# The reset pin gates kp_tready and hom_valid in one gate each, so both
# outputs stand on its column and their paths run straight
proc centre_region {edge half_width} {
    return [format "%s:%.3f-%.3f" $edge [expr {$::centre_x - $half_width}] [expr {$::centre_x + $half_width}]]
}

set_io_pin_constraint -pin_names {core_rst_n kp_tready} -region [centre_region top 0.5]
set_io_pin_constraint -pin_names {core_clk} -region [centre_region top 2.0]

# The beat fills the west half of the gap from its west end, and its two
# control bits stand east of the column
place_bus kp_tdata top $gap_from
set_io_pin_constraint -pin_names {kp_tvalid kp_tlast} -region [format "top:%.3f-%.3f" [expr {$centre_x + 2.0}] $gap_to]

# ------------------------------------------------------------------------------
# South: homography east of the reset column, near the output registers
# ------------------------------------------------------------------------------

set_io_pin_constraint -pin_names {hom_valid hom_ready} -region [centre_region bottom 0.5]

# The result is centred in the 40 um east of the column, with 1 um between
# its two buses. Set against the column, it drew the output registers onto
# the reset path to hom_valid, whose slack then read 12 to 14 ps lower.
set hom_bits [expr {[llength [bus_bits hom_coef]] + [llength [bus_bits hom_inliers]]}]
set hom_from [expr {$centre_x + 20.5 - ($hom_bits * $bit_pitch + 1.0) / 2}]
set coef_end [place_bus hom_coef bottom $hom_from]
place_bus hom_inliers bottom [expr {$coef_end + 1.0}]

# ------------------------------------------------------------------------------
# East: configuration bus and interrupt
# ------------------------------------------------------------------------------

# One ordered group in the order of the port table, south to north, keeps
# the bits that are never read with the rest of the bus
set ahb_pins {}
foreach port {ahb_hclk ahb_hresetn ahb_hsel ahb_haddr ahb_htrans ahb_hwrite ahb_hsize ahb_hwdata
              ahb_hready ahb_hreadyout ahb_hresp ahb_hrdata irq} {
    if {[[ord::get_db_block] findBTerm $port] ne "NULL"} {
        lappend ahb_pins $port
    } else {
        lappend ahb_pins {*}[bus_bits $port]
    }
}
set_io_pin_constraint -pin_names {ahb_* irq} -region right:*
set_io_pin_constraint -pin_names $ahb_pins -group -order

# ------------------------------------------------------------------------------
# West: test ports below bank0
# ------------------------------------------------------------------------------

set west_to [expr {[microns [$bank0_box yMin]] - $macro_halo}]
set_io_pin_constraint -pin_names {scan_en test_mode scan_in[*] scan_out[*]} \
    -region [format "left:%.3f-%.3f" [microns [$core_box yMin]] $west_to]
set_io_pin_constraint -pin_names [concat scan_en test_mode [bus_bits scan_in] [bus_bits scan_out]] -group -order

place_pins -hor_layers {M4 M6} -ver_layers {M3 M5} -corner_avoidance 2.0

# ------------------------------------------------------------------------------
# Pins of the released abstract
# ------------------------------------------------------------------------------

# From release 1.3 on, every signal pin stands where release 1.2's abstract
# has it, so the chip's top level needs no change. The pins placed above
# by rule come out in the same places; those that the pin placer chose
# from the netlist (the AHB and scan groups and some single pins) would
# move with a new netlist, so each pin is drawn again from that abstract.
set reference [open $::env(PINS_REFERENCE)]
set pin ""
set layer ""
set placed 0
foreach line [split [read $reference] \n] {
    if {[regexp {^\s*PIN\s+(\S+)} $line -> name]} {
        set pin $name
    } elseif {[regexp {^\s*LAYER\s+(\S+)\s*;} $line -> name]} {
        set layer $name
    } elseif {$pin ne "" && [regexp {^\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> x1 y1 x2 y2]} {
        # The shape is drawn exactly as the abstract gives it, since a
        # centre and size can round its edge by one database unit
        if {$pin ni {VDD VSS}} {
            set bterm [[ord::get_db_block] findBTerm $pin]
            foreach bpin [$bterm getBPins] {
                odb::dbBPin_destroy $bpin
            }
            set bpin [odb::dbBPin_create $bterm]
            odb::dbBox_create $bpin [[ord::get_db_tech] findLayer $layer] \
                [dbu $x1] [dbu $y1] [dbu $x2] [dbu $y2]
            $bpin setPlacementStatus FIRM
            incr placed
        }
        set pin ""
    }
}
close $reference
set signal_pins 0
foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getSigType] eq "SIGNAL"} {
        incr signal_pins
    }
}
if {$placed != $signal_pins} {
    error "$placed pins placed from $::env(PINS_REFERENCE), the block has $signal_pins"
}
