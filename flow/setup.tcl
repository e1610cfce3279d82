# ==============================================================================
# setup.tcl                Libraries and settings of every layout step
# ==============================================================================

set design    $::env(DESIGN)
set build_dir $::env(BUILD_DIR)
set reports   $::env(REPORTS_DIR)
set stack     $::env(STACK_DIR)

file mkdir $reports

# ------------------------------------------------------------------------------
# Hooks
# ------------------------------------------------------------------------------

# A hook file may define hook_NAME procedures for commands that the layout
# tool has beyond OpenROAD's; the steps run them by name where they apply.
proc run_hook {name} {
    if {[info commands hook_$name] ne ""} {
        return [hook_$name]
    }
    return {}
}

if {[info exists ::env(LAYOUT_HOOKS)] && $::env(LAYOUT_HOOKS) ne ""} {
    source $::env(LAYOUT_HOOKS)
}

# ------------------------------------------------------------------------------
# Libraries
# ------------------------------------------------------------------------------

# Seven-layer technology first, then cells and macros, and the slow corner of
# every flavour for timing
proc read_libraries {} {
    read_lef $::stack/tech_7layer.lef
    foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
        read_lef $lef
    }
    foreach lib [concat $::env(SLOW_LIBS) $::env(MACRO_LIBS)] {
        read_liberty $lib
    }
}

# ------------------------------------------------------------------------------
# Constraints and wire models
# ------------------------------------------------------------------------------

# Delay cells for hold repair. The list of cells not to use bars every xp
# cell, and with it the kit's hold buffers; HOLD_CELLS names those that hold
# repair may take all the same. It is called just before each hold repair,
# and the next step's setup reads the list of cells not to use again.
proc free_hold_cells {} {
    if {[info exists ::env(HOLD_CELLS)] && $::env(HOLD_CELLS) ne ""} {
        unset_dont_use $::env(HOLD_CELLS)
    }
}

# Hold ends with small needs: the keypoint beat register, whose inputs have
# a minimum delay of 0 and a short wire from the pins, and the scan inputs
# of chains stitched by location. Repaired before routing they took a delay
# cell of 20 to 35 ps for a need of a few ps, so the repairs at the tree and
# at global route leave them out in both modes, and the repair after routing
# takes them on with the smallest delay cell.
proc late_hold_ends {action} {
    set inputs [get_ports {kp_tvalid kp_tlast kp_tdata[*]}]
    set scan_inputs [get_pins -hierarchical */SI]
    foreach mode {func shift} {
        set_mode $mode
        if {$action eq "exclude"} {
            set_false_path -hold -from $inputs
            set_false_path -hold -to $scan_inputs
        } else {
            unset_path_exceptions -hold -from $inputs
            unset_path_exceptions -hold -to $scan_inputs
        }
    }
}

proc read_constraints {} {
    read_sdc $::env(SDC_FUNC)
    source $::stack/setRC.tcl
    set_dont_use $::env(DONT_USE_CELLS)
    if {[llength [[ord::get_db_block] getTrackGrids]]} {
        set_layers
    }
    run_hook after_constraints
}

# ------------------------------------------------------------------------------
# Extraction
# ------------------------------------------------------------------------------

# Neither the technology LEF nor the extraction rules give a cut resistance,
# so every via would extract as a short. The stack's RC settings give them in
# kilohms and the database takes ohms. V0 has no entry and stays at 0. The
# layout is extracted with the stack's own rules, whose layer count matches
# the seven-metal technology, as sign-off extracts it.
proc set_cut_resistances {} {
    set settings [open $::stack/setRC.tcl]
    set cuts 0
    foreach line [split [read $settings] \n] {
        if {[regexp {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> name kilohms]} {
            set layer [[ord::get_db_tech] findLayer $name]
            if {$layer eq "NULL"} {
                error "setRC.tcl names via layer $name, which the stack does not have"
            }
            $layer setResistance [expr {1000.0 * $kilohms}]
            incr cuts
        }
    }
    close $settings
    if {$cuts == 0} {
        error "no via resistance found in $::stack/setRC.tcl"
    }
}

proc extract_layout {} {
    set_cut_resistances
    extract_parasitics -ext_model_file $::stack/rcx_patterns.rules
}

# Signals and clocks stay on M2 to M7 of the reduced stack
proc set_layers {} {
    set_routing_layers -signal M2-M7 -clock M4-M7
}

# ------------------------------------------------------------------------------
# Saved steps
# ------------------------------------------------------------------------------

proc save_step {name} {
    write_db  $::build_dir/$name.odb
    write_def $::build_dir/$name.def
}

# ------------------------------------------------------------------------------
# Common figures
# ------------------------------------------------------------------------------

set site_name    asap7sc7p5t
set tap_master   TAPCELL_ASAP7_75t_R
set tap_distance 25.0
set macro_halo   2.0

proc dbu {microns} {
    return [expr {round($microns * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc microns {dbu} {
    return [expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

# Macros by master and by the unit and index in their instance path, such as
# bank 2 for u_bank2.u_macro
proc find_macro {master pattern} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master && [regexp $pattern [$inst getName]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        error "expected one $master matching $pattern, found [llength $found]"
    }
    return [lindex $found 0]
}

# ------------------------------------------------------------------------------
# Both modes at both corners
# ------------------------------------------------------------------------------

# From the clock tree on, every step times func and shift at SS and FF, or
# at FF alone for hold. The macros have a typical view only, which serves
# both corners.
proc read_modes {} {
    read_sdc -mode func  $::env(SDC_FUNC)
    read_sdc -mode shift $::env(SDC_SHIFT)
}

# A given SPEF, one for both corners since the kit has one set of rules, is
# read ahead of the constraints, because each port budget takes the register
# nearest the mean clock arrival as its reference while the SDC is read. In
# a session with both corners that arrival is the SS one.
proc read_corners {database args} {
    set corners {ss ff}
    set spef ""
    foreach {option value} $args {
        switch -- $option {
            -corners { set corners $value }
            -spef    { set spef $value }
            default  { error "read_corners: unknown option $option" }
        }
    }

    read_lef $::stack/tech_7layer.lef
    foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
        read_lef $lef
    }
    set ::corner_libs [dict create \
        ss [concat $::env(SLOW_LIBS) $::env(MACRO_LIBS)] \
        ff [concat $::env(FAST_LIBS) $::env(MACRO_LIBS)]]
    set libs {}
    foreach corner $corners {
        foreach lib [dict get $::corner_libs $corner] {
            if {$lib ni $libs} {
                read_liberty $lib
                lappend libs $lib
            }
        }
    }
    read_db $database

    set spef_args {}
    if {$spef ne ""} {
        read_spef -name extracted $spef
        set spef_args {-spef extracted}
    }
    set ::scenes {}
    foreach mode {func shift} {
        set_mode $mode
        foreach corner $corners {
            define_scene ${mode}_$corner -mode $mode -liberty [dict get $::corner_libs $corner] {*}$spef_args
            lappend ::scenes ${mode}_$corner
        }
    }
    read_modes

    source $::stack/setRC.tcl
    set_extraction_rules_file $::stack/rcx_patterns.rules
    set_dont_use $::env(DONT_USE_CELLS)
    set_layers
    run_hook after_constraints
}

