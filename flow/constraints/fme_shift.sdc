# ==============================================================================
# fme_shift.sdc            Scan shift constraints of fme
# ==============================================================================

# Times in ps and loads in fF, as in the ASAP7 Liberty.

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------

create_clock -name core_clk -period 10000 [get_ports core_clk]
create_clock -name ahb_hclk -period 10000 [get_ports ahb_hclk]

set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold  10 [all_clocks]

# Ideal clocks before the tree is built, propagated after it
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# ------------------------------------------------------------------------------
# Mode
# ------------------------------------------------------------------------------

# Scan shift selects the scan inputs of every flop
set_case_analysis 1 [get_ports scan_en]

# Test mode opens every clock gate and holds the macros idle
set_case_analysis 1 [get_ports test_mode]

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

set_load 5 [all_outputs]

# ------------------------------------------------------------------------------
# Core clock ports
# ------------------------------------------------------------------------------

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]

# The tester drives every port of the core domain from the shift clock
set core_inputs [get_ports {core_rst_n kp_tvalid kp_tlast kp_tdata[*] hom_ready scan_en test_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set_input_delay  {*}$core_outside -max 3000 $core_inputs
set_input_delay  {*}$core_outside -min 0    $core_inputs
set core_outputs [get_ports {kp_tready hom_valid hom_coef[*] hom_inliers[*] scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_output_delay {*}$core_outside -max 3000 $core_outputs
set_output_delay {*}$core_outside -min 0    $core_outputs

# ------------------------------------------------------------------------------
# Fabric clock ports
# ------------------------------------------------------------------------------

set fabric_outside [at_mean_arrival ahb_hclk]

set fabric_inputs [get_ports {ahb_hresetn ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready scan_in[7]}]
set_input_delay  {*}$fabric_outside -max 3000 $fabric_inputs
set_input_delay  {*}$fabric_outside -min 0    $fabric_inputs
set fabric_outputs [get_ports {ahb_hreadyout ahb_hresp ahb_hrdata[*] irq scan_out[7]}]
set_output_delay {*}$fabric_outside -max 3000 $fabric_outputs
set_output_delay {*}$fabric_outside -min 0    $fabric_outputs

# ------------------------------------------------------------------------------
# Crossings between the clocks
# ------------------------------------------------------------------------------

# The two shift clocks are asynchronous as in functional mode, and no chain
# crosses between them. The functional crossings keep the same bound of one
# core period so the data settles before the synchronized level.
set_max_delay 1111 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ahb_hclk]
set_max_delay 1111 -ignore_clock_latency -from [get_clocks ahb_hclk] -to [get_clocks core_clk]

# Hold has no meaning between asynchronous clocks, because the edges slide
# past each other, so only the bound above is kept.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ahb_hclk]
set_false_path -hold -from [get_clocks ahb_hclk] -to [get_clocks core_clk]
