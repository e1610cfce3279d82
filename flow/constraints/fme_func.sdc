# ==============================================================================
# fme_func.sdc             Functional mode constraints of fme
# ==============================================================================

# Times in ps and loads in fF, as in the ASAP7 Liberty.

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------

create_clock -name core_clk -period 1111 [get_ports core_clk]
create_clock -name ahb_hclk -period 2500 [get_ports ahb_hclk]

set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold  10 [all_clocks]

# Ideal clocks before the tree is built, propagated after it
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# ------------------------------------------------------------------------------
# Mode
# ------------------------------------------------------------------------------

# Functional mode holds scan shift off
set_case_analysis 0 [get_ports scan_en]

# Functional mode runs the clock gates and macros from their own enables
set_case_analysis 0 [get_ports test_mode]

# ------------------------------------------------------------------------------
# On-chip variation
# ------------------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The macros have a typical view only, so their delays carry 10% both ways
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram7_256x256 */fakeram_256x64}]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells {*/fakeram7_256x256 */fakeram_256x64}]

# ------------------------------------------------------------------------------
# Drivers and loads
# ------------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]

set_load  5 [all_outputs]
set_load 10 [get_ports {ahb_hreadyout ahb_hresp ahb_hrdata[*] irq}]

# ------------------------------------------------------------------------------
# Core clock interfaces
# ------------------------------------------------------------------------------

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]

# Keypoint stream from the detector
set kp_inputs [get_ports {kp_tvalid kp_tlast kp_tdata[*]}]
set_input_delay  {*}$core_outside -max 450 $kp_inputs
set_input_delay  {*}$core_outside -min 0   $kp_inputs
set_output_delay {*}$core_outside -max 450 [get_ports kp_tready]
set_output_delay {*}$core_outside -min 0   [get_ports kp_tready]

# Homography result to the warp engine
set_input_delay  {*}$core_outside -max 500 [get_ports hom_ready]
set_input_delay  {*}$core_outside -min 0   [get_ports hom_ready]
set hom_outputs [get_ports {hom_valid hom_coef[*] hom_inliers[*]}]
set_output_delay {*}$core_outside -max 500 $hom_outputs
set_output_delay {*}$core_outside -min 0   $hom_outputs

# Core reset, test controls and the core scan chains. core_rst_n also gates
# kp_tready and hom_valid in one gate each, a port-to-port path of
# 1111 - 450 - 450 - 35 = 176 ps and 126 ps to hom_valid, which stays timed.
set core_inputs [get_ports {core_rst_n scan_en test_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set_input_delay  {*}$core_outside -max 450 $core_inputs
set_input_delay  {*}$core_outside -min 0   $core_inputs
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_output_delay {*}$core_outside -max 450 $core_scan_outputs
set_output_delay {*}$core_outside -min 0   $core_scan_outputs

# ------------------------------------------------------------------------------
# Fabric clock interfaces
# ------------------------------------------------------------------------------

set fabric_outside [at_mean_arrival ahb_hclk]

# AHB-Lite slave and interrupt
set ahb_inputs [get_ports {ahb_hresetn ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready}]
set_input_delay  {*}$fabric_outside -max 1250 $ahb_inputs
set_input_delay  {*}$fabric_outside -min 0    $ahb_inputs
set ahb_outputs [get_ports {ahb_hreadyout ahb_hresp ahb_hrdata[*] irq}]
set_output_delay {*}$fabric_outside -max 1100 $ahb_outputs
set_output_delay {*}$fabric_outside -min 0    $ahb_outputs

# Fabric scan chain
set_input_delay  {*}$fabric_outside -max 450 [get_ports {scan_in[7]}]
set_input_delay  {*}$fabric_outside -min 0   [get_ports {scan_in[7]}]
set_output_delay {*}$fabric_outside -max 450 [get_ports {scan_out[7]}]
set_output_delay {*}$fabric_outside -min 0   [get_ports {scan_out[7]}]

# ------------------------------------------------------------------------------
# Crossings between the clocks
# ------------------------------------------------------------------------------

# The two clocks are asynchronous and every crossing ends on a synchronizer or
# on a holding copy that a synchronized handshake keeps stable. The path is
# bounded to one core period so the data settles before the synchronized level.
set_max_delay 1111 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ahb_hclk]
set_max_delay 1111 -ignore_clock_latency -from [get_clocks ahb_hclk] -to [get_clocks core_clk]

# Hold has no meaning between asynchronous clocks, because the edges slide
# past each other, so only the bound above is kept.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ahb_hclk]
set_false_path -hold -from [get_clocks ahb_hclk] -to [get_clocks core_clk]
