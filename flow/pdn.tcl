# ==============================================================================
# pdn.tcl                  Power grid on M1 to M7
# ==============================================================================

# The grid has rails on M1 and M2 and straps on M5, M6 and M7. The M7 straps
# are the block's supply pins, where the chip's grid lands, and nothing is
# drawn above M7. Straps over the macros reach their M4 supply pins through M5.
#
# The straps were set by the static drop of the placed block, fed over all
# M7 straps, at SS (0.63 V) with about 105 mW: the cells at a toggle rate of
# 0.1 and the macros by their Liberty. The limit is 3%, 18.9 mV at 0.63 V.
#   M5 width  M5 pitch  M6 pitch  M7 pitch   worst drop
#   0.120     10.8      10.75     21.5       87 mV
#   0.120      2.7      10.75     21.5       25 mV
#   0.120      2.69      5.38     10.75      22 mV
#   0.120      2.16      5.38     10.75      19 mV
#   0.216      2.69      5.38     10.75      16 mV   (2.5%, chosen)
# The drop follows the M5 straps, which collect the rails through single-cut
# via stacks from M2. With their spacing, the chosen pairs close 13 of 56 M5
# tracks, 12 of 84 M6 tracks and 20 of 168 M7 tracks, which leaves 86% of M6
# and 88% of M7 to the read buses and the query broadcast.

# ------------------------------------------------------------------------------
# Supplies
# ------------------------------------------------------------------------------

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -power VDD -ground VSS

# ------------------------------------------------------------------------------
# Core grid
# ------------------------------------------------------------------------------

define_pdn_grid -name core -pins M7

add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins

# Pitches are whole tracks of each layer, and each pair's second strap sits a
# whole number of tracks from the first.
add_pdn_stripe -grid core -layer M5 -width 0.216 -spacing 0.072 -pitch 2.688  -offset 1.344 -snap_to_grid
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.376  -offset 2.688 -snap_to_grid

# The chip has no layer above M7, so its straps meet the block's on M7 at the
# north and south edges. The M7 straps therefore run to the die's edges.
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.096 -pitch 10.752 -offset 5.376 -snap_to_grid \
    -extend_to_boundary

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# The default via arrays between M6 and M7 put cuts 34 nm apart, and the
# kit's deck asks for 45 nm, so the cut pitch is given.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.080 0.080}

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------

# The M5 straps that cross a macro drop vias onto its M4 supply pins
define_pdn_grid -name macros -macro -cells {fakeram7_256x256 fakeram_256x64} \
    -halo [list $macro_halo $macro_halo $macro_halo $macro_halo] -grid_over_boundary
add_pdn_connect -grid macros -layers {M4 M5}

pdngen
