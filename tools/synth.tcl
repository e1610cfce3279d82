# ==============================================================================
# synth.tcl                Synthesis of fme with gatesyn
# ==============================================================================

# Settings come from tools.mk through the environment.
set top       $::env(DESIGN)
set out       $::env(SYNTH_DIR)
set platform  $::env(PLATFORM_DIR)
set stack     $::env(STACK_DIR)

set_thread_count $::env(THREADS)

# ------------------------------------------------------------------------------
# Libraries
# ------------------------------------------------------------------------------

# Slow corner of the three flavours, macros last, since the first file sets the units
foreach lib $::env(SLOW_LIBS) {
    read_liberty $lib
}
foreach lib $::env(MACRO_LIBS) {
    read_liberty $lib
}

set_dont_use $::env(DONT_USE_CELLS)

read_lef $stack/tech_7layer.lef
foreach lef $::env(CELL_LEFS) {
    read_lef $lef
}
flow_source $stack/setRC.tcl

# ------------------------------------------------------------------------------
# Design
# ------------------------------------------------------------------------------

read_rtl -top $top {*}$::env(RTL_FILES)

# Registers keep their names and values for the sign-off RTL check
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# The layout netlist is built flat. A second run keeps the borders of the
# top-level units and the synchronizers, only to count cells by unit and to
# list the synchronizer instances.
set units_run [expr {[info exists ::env(SYNTH_UNITS)] && $::env(SYNTH_UNITS) eq "1"}]
if {$units_run} {
    set_keep_hierarchy fme_ingest fme_hamming fme_match_select fme_pos_store fme_match_list \
        fme_sampler fme_solver fme_scorer fme_output fme_regs fme_cdc fme_sync
}

# Instantiated clock gates stay, also one that a constant keeps open
set_dont_touch [get_cells -hierarchical *u_icg]

# The sixteen revision cells and the eight nets of the ID's low byte stay as
# written, so that the constant is not folded into the read logic and a
# metal change can move each bit to its other cell
set_dont_touch [get_cells -hierarchical *u_revision.u_rev_*]
set_dont_touch [get_nets -hierarchical *u_revision.rev*]

read_sdc -read_dir /opt/signoff $::env(SDC_FUNC)

# Layout reads data paths slower than the estimate (the sign-off aim and
# coupling), so the estimate gets that much late derate on top of the SDC's.
set_layout_estimate -figures [list derate $::env(SYNTH_DERATE)]

# ------------------------------------------------------------------------------
# Build
# ------------------------------------------------------------------------------

if {$units_run} {
    synthesize -effort medium
    report_cell_usage > $out/units_by_module.txt
    write_netlist $out/units_hier.v
    write_netlist -flat -paths $out/units.v
    exit 0
}

file delete -force $out/stages
synthesize -effort $::env(SYNTH_EFFORT) -stages $out/stages

# ------------------------------------------------------------------------------
# Results
# ------------------------------------------------------------------------------

report_results                > $out/results.txt
report_cell_usage             > $out/cells.txt
report_estimate -path_count 4 > $out/estimate.txt
report_checks -path_count 20  > $out/paths.txt
report_self_check             > $out/self_check.txt

write_register_record -flat $out/registers.tsv
write_netlist -flat $out/$top.v
