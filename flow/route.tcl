# ==============================================================================
# route.tcl                Global and detailed routing on M1 to M7
# ==============================================================================

source flow/setup.tcl

# ------------------------------------------------------------------------------
# Libraries, modes and corners
# ------------------------------------------------------------------------------

set ::clock_tree_built 1
read_corners $build_dir/4_cts.odb

proc report_scenes {file} {
    set out [open $file w]
    foreach scene {func_ss shift_ss} {
        puts $out [format "Setup %-9s worst %8.1f ps  total %10.1f ps" $scene \
            [worst_slack -max -scene $scene] [total_negative_slack -max -scene $scene]]
    }
    foreach scene {func_ss func_ff shift_ss shift_ff} {
        puts $out [format "Hold  %-9s worst %8.1f ps" $scene [worst_slack -min -scene $scene]]
    }
    close $out
}

# ------------------------------------------------------------------------------
# Port buffers
# ------------------------------------------------------------------------------

# Every switching port meets a buffer or an inverter first: each input at
# all its loads, each output at its driver. The repairs of the clock tree
# step leave some inputs that feed logic and the two outputs gated by
# core_rst_n without one. A repair buffer that already serves a port is kept
# as its buffer, since a later repair may otherwise rebuild it into logic,
# and the ports are checked again after the repairs at global route.
#
# An input's buffer must also stand beside its pin. A repair buffer near a
# far load (the first flop of a scan chain, a hold buffer of the tree step)
# leaves the chip's driver a wire of up to 85 um inside the block, whose
# delay the timing views can only lump into the pin: on ``scan_in[2]``, with
# 77 um to an inverter, the views read setup 5.6 ps from sign-off. Such an
# input gets a port buffer of its own at the pin.
set block [ord::get_db_block]
set port_buffer_master BUFx4f_ASAP7_75t_R
set clock_ports {core_clk ahb_hclk}
set port_buffer_reach 20.0

# Distance along the axes from a port's pin to an instance, in um
proc pin_distance {bterm inst} {
    set pin [$bterm getBBox]
    set box [$inst getBBox]
    set dx [expr {abs(([$pin xMin] + [$pin xMax]) / 2 - ([$box xMin] + [$box xMax]) / 2)}]
    set dy [expr {abs(([$pin yMin] + [$pin yMax]) / 2 - ([$box yMin] + [$box yMax]) / 2)}]
    return [microns [expr {$dx + $dy}]]
}

proc buffer_ports {} {
    set inserted {}
    set kept {}
    foreach bterm [$::block getBTerms] {
        set net [$bterm getNet]
        if {$net eq "NULL" || [$net isSpecial] || [$bterm getName] in $::clock_ports} {
            continue
        }
        set input [expr {[$bterm getIoType] eq "INPUT"}]
        set bare 0
        set far 0
        set buffers {}
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            set sink [expr {$input || [$iterm isOutputSignal]}]
            if {!$sink} {
                continue
            }
            if {![regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
                set bare 1
            } elseif {$input && [pin_distance $bterm $inst] > $::port_buffer_reach} {
                set far 1
            } else {
                lappend buffers [$inst getName]
            }
        }
        if {$far && !$bare} {
            set pin [$bterm getBBox]
            set location [list [microns [expr {([$pin xMin] + [$pin xMax]) / 2}]] \
                               [microns [expr {([$pin yMin] + [$pin yMax]) / 2}]]]
            set buffer [insert_buffer -buffer_cell $::port_buffer_master -net [$net getName] \
                -location $location -buffer_name port_buffer -net_name port_net]
            lappend inserted [$buffer getName]
        } elseif {$bare} {
            set buffer [insert_buffer -buffer_cell $::port_buffer_master -net [$net getName] \
                -buffer_name port_buffer -net_name port_net]
            lappend inserted [$buffer getName]
        } else {
            lappend kept {*}$buffers
        }
    }
    if {[llength $inserted] || [llength $kept]} {
        set_dont_touch [get_cells [concat $inserted $kept]]
    }
    puts "Port buffers inserted: [llength $inserted], kept: [llength $kept]"
    return [llength $inserted]
}

buffer_ports
detailed_placement

# ------------------------------------------------------------------------------
# Global route
# ------------------------------------------------------------------------------

# Share of each layer's tracks held back from the global router. With a
# quarter held back on every layer the congestion map peaks at 23% use on
# M4 and M6 and leaves a few M6 edges one track over, which the detailed
# router clears, so no layer needs more.
set_global_routing_layer_adjustment M2 0.25
set_global_routing_layer_adjustment M3 0.25
set_global_routing_layer_adjustment M4 0.25
set_global_routing_layer_adjustment M5 0.25
set_global_routing_layer_adjustment M6 0.25
set_global_routing_layer_adjustment M7 0.25

global_route -congestion_report_file $reports/5_1_congestion.rpt -verbose
estimate_parasitics -global_routing
report_scenes $reports/5_1_global_before_repair.txt
report_checks -path_delay max -scenes func_ss -sort_by_slack -group_path_count 20 -format end > $reports/5_1_global_setup.txt

# ------------------------------------------------------------------------------
# Repair on global-route parasitics
# ------------------------------------------------------------------------------

global_route -start_incremental
repair_design

# scan_en and test_mode are held by case analysis in both modes, so the timer
# gives their trees no slew and the repair above leaves them alone. The hold
# is lifted for one more repair with a margin, then the modes are read again.
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design -slew_margin 20
read_modes
repair_timing -setup -setup_margin 5
free_hold_cells
late_hold_ends exclude
repair_timing -hold -hold_margin $::env(HOLD_MARGIN_PS) {*}[run_hook hold_repair_options]
late_hold_ends include
buffer_ports
detailed_placement

# A port buffer at its pin can stand beyond every island's reach
source flow/spares.tcl
count_islands
cover_islands
detailed_placement
global_route -end_incremental -congestion_report_file $reports/5_1_congestion_repaired.rpt

estimate_parasitics -global_routing
report_scenes $reports/5_1_global.txt
save_step 5_1_grt

# ------------------------------------------------------------------------------
# Detailed route
# ------------------------------------------------------------------------------

detailed_route -output_drc $reports/5_2_route_drc.rpt -verbose 1
set_cut_resistances
run_hook after_detailed_route

check_antennas -report_file $reports/5_2_antennas.txt
save_step 5_route
