# ==============================================================================
# pins.tcl                 Pin sides and layers of the fme ports
# ==============================================================================

# The long edges take vertical layers and the short edges horizontal ones, and
# no pin stands over a macro, whose obstructions reach M4.
set core_box [[ord::get_db_block] getCoreArea]

set pos0_box [[find_macro fakeram_256x64 {u_pos0\.}] getBBox]
set pos1_box [[find_macro fakeram_256x64 {u_pos1\.}] getBBox]
set bank0_box [[find_macro fakeram7_256x256 {u_bank0\.}] getBBox]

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
set_io_pin_constraint -pin_names {kp_tvalid kp_tlast kp_tdata[*]} \
    -region [format "top:%.3f-%.3f" $gap_from $gap_to]

# ------------------------------------------------------------------------------
# South: homography below the reset pin, near the middle
# ------------------------------------------------------------------------------

set_io_pin_constraint -pin_names {hom_valid hom_ready} -region [centre_region bottom 0.5]
set_io_pin_constraint -pin_names {hom_coef[*] hom_inliers[*]} -region [centre_region bottom 40.0]

# ------------------------------------------------------------------------------
# East: configuration bus and interrupt
# ------------------------------------------------------------------------------

set_io_pin_constraint -pin_names {ahb_* irq} -region right:*

# ------------------------------------------------------------------------------
# West: test ports below bank0
# ------------------------------------------------------------------------------

set west_to [expr {[microns [$bank0_box yMin]] - $macro_halo}]
set_io_pin_constraint -pin_names {scan_en test_mode scan_in[*] scan_out[*]} \
    -region [format "left:%.3f-%.3f" [microns [$core_box yMin]] $west_to]

place_pins -hor_layers {M4 M6} -ver_layers {M3 M5} -corner_avoidance 2.0
