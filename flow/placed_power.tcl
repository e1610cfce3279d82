# ==============================================================================
# placed_power.tcl         Power of a placed layout on the workload
# ==============================================================================

# Runs in OpenROAD on a placed DEF, or on a netlist alone when POWER_DEF is
# empty. Clocks are ideal, because the layout has no tree yet.

set out_dir $::env(POWER_WORK)
file mkdir $out_dir

# ------------------------------------------------------------------------------
# Design
# ------------------------------------------------------------------------------

read_lef $::env(STACK_DIR)/tech_7layer.lef
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
}

# Cells first, so that their units of ps and fF hold for the SDC
foreach lib [concat $::env(TYPICAL_LIBS) $::env(MACRO_LIBS)] {
    read_liberty $lib
}

if {$::env(POWER_DEF) ne ""} {
    read_def $::env(POWER_DEF)
} else {
    read_verilog $::env(POWER_NETLIST)
    link_design $::env(DESIGN)
}

read_sdc $::env(SDC_FUNC)

# ------------------------------------------------------------------------------
# Parasitics
# ------------------------------------------------------------------------------

# Wires are estimated from the placement, with the stack's layer RC. A
# netlist alone has pin loads only.
source $::env(STACK_DIR)/setRC.tcl
if {$::env(POWER_DEF) ne ""} {
    estimate_parasitics -placement
}

# ------------------------------------------------------------------------------
# Activity
# ------------------------------------------------------------------------------

read_saif -scope $::env(POWER_SCOPE) $::env(POWER_SAIF)
report_activity_annotation > $out_dir/annotation.txt
report_activity_annotation -report_unannotated > $out_dir/unannotated.txt

# ------------------------------------------------------------------------------
# Power
# ------------------------------------------------------------------------------

report_power -digits 4 > $out_dir/groups.txt

# Each instance with its kind, as the power groups sort it: a macro, a cell
# that drives a clock net (clock gates and any other cell in the clock
# network), a register or latch, or combinational logic
set scene [sta::cmd_scene]
set table [open $out_dir/instances.tsv w]
puts $table "instance\tcell\tkind\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
foreach inst [get_cells *] {
    set kind combinational
    if {[get_property $inst is_macro] || [get_property $inst is_memory]} {
        set kind macro
    } elseif {[get_property $inst is_clock_gate]} {
        set kind clock
    } else {
        foreach pin [get_pins -of_objects $inst] {
            set direction [get_property $pin direction]
            if {$direction eq "output" && [sta::is_clock $pin]} {
                set kind clock
                break
            }
            if {[get_property $pin is_register_clock]} {
                set kind sequential
            }
        }
    }
    lassign [sta::instance_power $inst $scene] internal switching leakage total
    puts $table [join [list [get_full_name $inst] [get_property $inst ref_name] $kind \
                     $internal $switching $leakage $total] \t]
}
close $table

# Clock pin activity of every macro, and the load of each clock port's net.
# A port has no driver cell, so the switching power of its net is not in any
# instance above. The analysis keeps no activity on a top port, so the net's
# first cell pin stands for it.
set pins [open $out_dir/clock_pins.tsv w]
puts $pins "pin\tdensity_per_s\tduty\torigin\tload_f"
foreach inst [get_cells *] {
    if {[get_property $inst is_macro] || [get_property $inst is_memory]} {
        foreach pin [get_pins -of_objects $inst] {
            if {[get_property $pin is_register_clock] || [get_property $pin lib_pin_name] eq "clk"} {
                lassign [get_property $pin activity] density duty origin
                puts $pins [join [list [get_full_name $pin] $density $duty $origin 0] \t]
            }
        }
    }
}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        set name [get_full_name $source]
        set net [get_nets $name]
        foreach pin [get_pins -of_objects $net] {
            if {[string first / [get_full_name $pin]] > 0} {
                break
            }
        }
        lassign [get_property $pin activity] density duty origin
        set load [$net capacitance $scene max]
        puts $pins [join [list $name $density $duty $origin $load] \t]
    }
}
close $pins
