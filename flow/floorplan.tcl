# ==============================================================================
# floorplan.tcl            Outline, macros, pins, taps, grid and scan flops
# ==============================================================================

source flow/setup.tcl

read_libraries
read_verilog $::env(NETLIST)
link_design $design
read_constraints

# ------------------------------------------------------------------------------
# Outline
# ------------------------------------------------------------------------------

# Cells, taps and macros fill half of the core at the start. The core and the
# die are three times as wide as tall.
set utilization 0.50
set aspect      3.0
set row_height  0.270
set site_width  0.054

set macro_area 0.0
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
    }
}

# Taps take one tap cell a row every tap distance
set tap_width [microns [[[ord::get_db] findMaster $tap_master] getWidth]]
set tap_share [expr {$tap_width / $tap_distance}]

if {$::env(CORE_AREA_UM2) ne ""} {
    set core_area $::env(CORE_AREA_UM2)
} else {
    set core_area [expr {($::env(CELL_AREA_UM2) + $macro_area) / ($utilization - $tap_share)}]
}

# Height in whole row pairs, width in whole sites
set core_height [expr {2 * $row_height * ceil(sqrt($core_area / $aspect) / (2 * $row_height))}]
set core_width  [expr {$site_width * round($aspect * $core_height / $site_width)}]

# The margins keep the ratio for the die too
set margin_y [expr {4 * $row_height}]
set margin_x [expr {$site_width * round($aspect * $margin_y / $site_width)}]
set die_width  [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]

initialize_floorplan -site $site_name \
    -die_area  [list 0 0 $die_width $die_height] \
    -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]

source $stack/make_tracks.tcl
run_hook after_tracks
set_layers

puts [format "Outline: core %.3f x %.3f um, die %.3f x %.3f um, macros %.1f um2, cells %s um2" \
    $core_width $core_height $die_width $die_height $macro_area $::env(CELL_AREA_UM2)]

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------

# One row against the north edge, following the data from west to east:
#   bank0 | slices 0 and 1 | bank1 pos0 | ingest and match select | pos1 bank2 |
#   slices 2 and 3 | bank3 list0/list1 | sampler, solver, scorer, registers
# Every pin edge faces the logic that reads it. Macros that meet side by side
# keep only their halos apart, so no row is left between them.
set bank0 [find_macro fakeram7_256x256 {u_bank0\.}]
set bank1 [find_macro fakeram7_256x256 {u_bank1\.}]
set bank2 [find_macro fakeram7_256x256 {u_bank2\.}]
set bank3 [find_macro fakeram7_256x256 {u_bank3\.}]
set pos0  [find_macro fakeram_256x64 {u_pos0\.}]
set pos1  [find_macro fakeram_256x64 {u_pos1\.}]
set list0 [find_macro fakeram_256x64 {u_list0\.}]
set list1 [find_macro fakeram_256x64 {u_list1\.}]

set bank_width  [microns [[$bank0 getMaster] getWidth]]
set bank_height [microns [[$bank0 getMaster] getHeight]]
set small_width [microns [[$pos0 getMaster] getWidth]]
set small_height [microns [[$pos0 getMaster] getHeight]]

# Each pair of slices takes 7.5% of the width and the estimator east of the
# list macros 19%, in proportion to their cell areas at the first synthesis.
# The centre gap takes what is left.
set slice_gap  [expr {0.075 * $core_width}]
set east_width [expr {0.19 * $core_width}]
set abut_gap   [expr {2 * $macro_halo}]
set centre_gap [expr {$core_width - 4 * $bank_width - 3 * $small_width - 2 * $slice_gap - 3 * $abut_gap - $east_width}]
puts [format "Channels: slices %.2f um each, centre %.2f um, estimator %.2f um" $slice_gap $centre_gap $east_width]

set x0  $margin_x
set top [expr {$margin_y + $core_height}]
set bank_y  [expr {$top - $bank_height}]
set small_y [expr {$top - $small_height}]

# place_macro puts the M4 pins on tracks by rounding y up to the M4 pitch,
# so y is rounded down first to keep each macro inside the core.
set m4_pitch [microns [[[ord::get_db_tech] findLayer M4] getPitch]]
proc place_flush {inst x y orientation} {
    set y [expr {$::m4_pitch * floor($y / $::m4_pitch + 1e-6)}]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
    if {[[$inst getBBox] yMax] > [[[ord::get_db_block] getCoreArea] yMax]} {
        error "[$inst getName] ends above the core edge"
    }
}

set x $x0
place_flush $bank0 $x $bank_y MY
set x [expr {$x + $bank_width + $slice_gap}]
place_flush $bank1 $x $bank_y R0
set x [expr {$x + $bank_width + $abut_gap}]
place_flush $pos0 $x $small_y MY
set x [expr {$x + $small_width + $centre_gap}]
place_flush $pos1 $x $small_y R0
set x [expr {$x + $small_width + $abut_gap}]
place_flush $bank2 $x $bank_y MY
set x [expr {$x + $bank_width + $slice_gap}]
place_flush $bank3 $x $bank_y R0
set x [expr {$x + $bank_width + $abut_gap}]
place_flush $list0 $x $small_y MY
# The two list macros stack with their halos apart, because abutted their M4
# pins and obstructions meet closer than the spacing rule allows
place_flush $list1 $x [expr {[microns [[$list0 getBBox] yMin]] - $small_height - $abut_gap}] MY

foreach inst [list $bank0 $bank1 $bank2 $bank3 $pos0 $pos1 $list0 $list1] {
    $inst setPlacementStatus FIRM
    set box [$inst getBBox]
    puts [format "  %-32s %-3s %8.3f %8.3f  %8.3f %8.3f" [$inst getName] [$inst getOrient] \
        [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
}

# ------------------------------------------------------------------------------
# Rows, halos and pin access
# ------------------------------------------------------------------------------

# Rows keep a halo round every macro. Rows are cut before the taps go in, so
# that every row piece left gets its taps.
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
    -halo_width_x $macro_halo -halo_width_y $macro_halo

# A further strip before each pin edge, behind the rows' end caps, stays free
# of cells, so the router can fan the pins out on M4 without cells crowding
# the first columns of tracks.
set pin_strip 1.0
set block [ord::get_db_block]
# Row ends round to whole sites, so two sites more clear the end caps
set endcap_width [expr {[[[ord::get_db] findMaster $tap_master] getWidth] + [dbu [expr {2 * $site_width}]]}]
foreach inst [list $bank0 $bank1 $bank2 $bank3 $pos0 $pos1 $list0 $list1] {
    set box [$inst getBBox]
    if {[$inst getOrient] eq "MY"} {
        set x_from [expr {[$box xMax] + [dbu $macro_halo] + $endcap_width}]
        set x_to   [expr {$x_from + [dbu $pin_strip]}]
    } else {
        set x_to   [expr {[$box xMin] - [dbu $macro_halo] - $endcap_width}]
        set x_from [expr {$x_to - [dbu $pin_strip]}]
    }
    odb::dbBlockage_create $block $x_from [expr {[$box yMin] - [dbu $macro_halo]}] $x_to [$box yMax]
}

# ------------------------------------------------------------------------------
# Pins, power grid and scan flops
# ------------------------------------------------------------------------------

source flow/pins.tcl
source flow/pdn.tcl
source flow/scan_replace.tcl

# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------

report_design_area
save_step 2_floorplan
