# ==============================================================================
# eco.mk                   Release 1.4 as a metal-only ECO on release 1.3
# ==============================================================================

ECO_BUILD   := build/$(DESIGN)_eco
ECO_STAMPS  := $(ECO_BUILD)/stamps
ECO_LOGS    := $(ECO_BUILD)/logs
ECO_REPORTS := $(ECO_BUILD)/reports

# Release 1.3's rules serve the ECO layout's views and checks in a make of
# its own, with the build folder set to the ECO's (ECO_MAKE below). The
# ECO's own rules stay out of that make, whose targets would name the same
# files.
ifneq ($(BUILD),$(ECO_BUILD))

# ------------------------------------------------------------------------------
# Patched copy of the RTL, model and testbench
# ------------------------------------------------------------------------------

# The frozen sources stay as they are. The patches are applied in this order
# to a copy, and a patch that does not apply exactly stops the build.
ECO_PATCHES := $(wildcard eco/rtl.patch eco/model.patch eco/tb.patch)
ECO_SRC     := $(ECO_BUILD)/src
ECO_SOURCES := $(sort $(wildcard rtl/*.sv model/*.sv tb/*.sv tb/models/*.sv tb/unit/*.sv))

$(ECO_STAMPS)/src.sha: FORCE
	$(call stamp,$(ECO_SOURCES) $(ECO_PATCHES),)

$(ECO_SRC)/applied: $(ECO_STAMPS)/src.sha
	rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC)
	cp -r rtl model tb $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do \
	    echo "applying $$patch"; \
	    patch -p1 -F0 --no-backup-if-mismatch -d $(ECO_SRC) < $$patch || exit 1; \
	done
	@if find $(ECO_SRC) -name '*.rej' -o -name '*.orig' | grep -q .; then echo "patch left rejects"; exit 1; fi
	sha256sum $(ECO_PATCHES) > $@

eco-src: $(ECO_SRC)/applied

.PHONY: eco-src

# ------------------------------------------------------------------------------
# Synthesis of the patched RTL
# ------------------------------------------------------------------------------

# The same script and settings as release 1.3's synthesis. Its netlist is
# what the ECO netlist must equal, and it shows which registers and gates
# the change adds.
ECO_SYNTH_DIR := $(ECO_BUILD)/synth
ECO_NETLIST   := $(ECO_SYNTH_DIR)/$(DESIGN).v
ECO_RTL_FILES := $(addprefix $(ECO_SRC)/,$(RTL_FILES))
ECO_SYNTH_RTL := $(addprefix $(ECO_SYNTH_DIR)/rtl/,$(notdir $(RTL_FILES)))

$(ECO_STAMPS)/synth.sha: FORCE $(ECO_SRC)/applied $(STACK)
	$(call stamp,$(ECO_RTL_FILES) $(SDC_FUNC) tools/synth.tcl $(STACK),\
	             $(SLOW_LIBS) $(MACRO_LIBS) $(DONT_USE_CELLS) $(SYNTH_EFFORT) $(SYNTH_DERATE))

$(ECO_NETLIST): SYNTH_DIR = $(ECO_SYNTH_DIR)
$(ECO_NETLIST): $(ECO_STAMPS)/synth.sha
	@mkdir -p $(ECO_LOGS)
	rm -rf $(ECO_SYNTH_DIR)/rtl && mkdir -p $(ECO_SYNTH_DIR)/rtl && cp $(ECO_RTL_FILES) $(ECO_SYNTH_DIR)/rtl/
	RTL_FILES="$(ECO_SYNTH_RTL)" SDC_FUNC=$(SDC_FUNC) $(RUN_SYNTH) 2>&1 | tee $(ECO_LOGS)/1_synth.log

eco-synth: $(ECO_NETLIST)

.PHONY: eco-synth

# ------------------------------------------------------------------------------
# ECO stage on release 1.3's final layout
# ------------------------------------------------------------------------------

ECO_START_DB := $(BUILD)/6_final.odb
ECO_ENV       = $(LAYOUT_ENV) BUILD_DIR=$(ECO_BUILD) REPORTS_DIR=$(ECO_REPORTS) ECO_START_DB=$(ECO_START_DB)

# Netlist edit by hand: spares joined to the logic, revision bit 0 moved
$(ECO_STAMPS)/edit.sha: FORCE $(FINAL_DIR)/$(DESIGN).def
	$(call stamp,$(ECO_START_DB) eco/edit.tcl flow/setup.tcl $(LAYOUT_HOOKS),)

$(ECO_BUILD)/eco_1_edit.def: $(ECO_STAMPS)/edit.sha
	@mkdir -p $(ECO_LOGS) $(ECO_REPORTS)
	$(ECO_ENV) $(RUN_LAYOUT) eco/edit.tcl 2>&1 | tee $(ECO_LOGS)/eco_1_edit.log

eco-edit: $(ECO_BUILD)/eco_1_edit.def

.PHONY: eco-edit

# Wires on pins that left their nets cut
$(ECO_BUILD)/eco_2_trim.def: $(ECO_BUILD)/eco_1_edit.def eco/splice.py
	python3 eco/splice.py cut --nets $(ECO_BUILD)/eco_1_edit.nets --def-in $< --def-out $@ \
	    2>&1 | tee $(ECO_LOGS)/eco_2_trim.log

# Changed nets routed on M1 to M4 in a session of their own, with every
# other wire held, and their wiring spliced into the DEF
$(ECO_STAMPS)/route.sha: FORCE $(ECO_BUILD)/eco_2_trim.def
	$(call stamp,$(ECO_BUILD)/eco_2_trim.def $(ECO_BUILD)/eco_1_edit.nets eco/route.tcl flow/setup.tcl,)

$(ECO_BUILD)/eco_3_scratch.def: THREADS = 8
$(ECO_BUILD)/eco_3_scratch.def: $(ECO_STAMPS)/route.sha
	$(ECO_ENV) $(RUN_LAYOUT) eco/route.tcl 2>&1 | tee $(ECO_LOGS)/eco_3_route.log

$(ECO_BUILD)/eco_3_route.def: $(ECO_BUILD)/eco_3_scratch.def eco/splice.py
	python3 eco/splice.py splice --nets $(ECO_BUILD)/eco_1_edit.nets --def-in $(ECO_BUILD)/eco_2_trim.def \
	    --routed $< --def-out $@ 2>&1 | tee $(ECO_LOGS)/eco_3_splice.log

eco-route: $(ECO_BUILD)/eco_3_route.def

.PHONY: eco-route

# ------------------------------------------------------------------------------
# Final ECO layout
# ------------------------------------------------------------------------------

ECO_FINAL := $(ECO_BUILD)/final
ECO_ENV_FINAL = $(ECO_ENV) FINAL_DIR=$(ECO_FINAL)

$(ECO_STAMPS)/final.sha: FORCE $(ECO_BUILD)/eco_3_route.def
	$(call stamp,$(ECO_BUILD)/eco_3_route.def eco/final.tcl flow/final_report.tcl flow/extract_def.tcl flow/setup.tcl \
	             $(LAYOUT_HOOKS) $(SDC_FUNC) $(SDC_SHIFT),)

# The views of the ECO layout are made by a make that takes this DEF as
# given and old, so they are removed here whenever the DEF is made again
$(ECO_FINAL)/$(DESIGN).def: THREADS = 4
$(ECO_FINAL)/$(DESIGN).def: $(ECO_STAMPS)/final.sha
	@mkdir -p $(ECO_FINAL)
	rm -rf $(ECO_BUILD)/views $(ECO_BUILD)/handoff
	$(ECO_ENV_FINAL) $(RUN_LAYOUT) eco/final.tcl 2>&1 | tee $(ECO_LOGS)/6_final.log
	EXTRACT_TECH_LEF=$(STACK) EXTRACT_RULES=$(STACK_DIR)/rcx_patterns.rules EXTRACT_LAYER_RC=$(STACK_DIR)/setRC.tcl \
	    EXTRACT_DEF=$(ECO_FINAL)/$(DESIGN).def SPEF_OUTPUT=$(ECO_FINAL)/$(DESIGN)_ss.spef $(EXTRACT) \
	    2>&1 | tee $(ECO_LOGS)/6_extract.log
	cp $(ECO_FINAL)/$(DESIGN)_ss.spef $(ECO_FINAL)/$(DESIGN)_ff.spef
	$(ECO_ENV_FINAL) $(RUN_LAYOUT) flow/final_report.tcl 2>&1 | tee $(ECO_LOGS)/6_final_report.log

ECO_GDS := $(ECO_FINAL)/$(DESIGN).gds
$(ECO_GDS): $(ECO_FINAL)/$(DESIGN).def flow/gds.py
	$(PYTHON_EXE) flow/gds.py --def $< --tech-lef $(STACK) --lefs $(CELL_LEFS) $(MACRO_LEFS) \
	    --gds $(CELL_GDS) --lyt $(PLATFORM_DIR)/KLayout/asap7.lyt --top $(DESIGN) \
	    --out $@ 2>&1 | tee $(ECO_LOGS)/6_gds.log

eco-final: $(ECO_FINAL)/$(DESIGN).def

eco-layout: $(ECO_GDS)

.PHONY: eco-final eco-layout

# ------------------------------------------------------------------------------
# Hand-off views and the project's own checks on the ECO layout
# ------------------------------------------------------------------------------

# The rules of release 1.3 serve the ECO layout with the build folder set to
# the ECO's. Its final layout is the ECO stage's result, so that make never
# builds it from the floorplan there. The spare check and the revision read
# take the spares that the ECO uses and release 1.4's revision.
ECO_USED         := $(ECO_BUILD)/eco_1_edit.used
ECO_RELEASE_VARS := SPARES_USED=$(abspath $(ECO_USED)) SPARES_REVISION=0x03 \
                    REVISION_ID_AS_IS=464D4503 REVISION_ID_MOVED=464D4502
ECO_MAKE = $(MAKE) --no-print-directory BUILD=$(ECO_BUILD) -o $(ECO_FINAL)/$(DESIGN).def $(ECO_RELEASE_VARS)

# The chain that takes the two new flops grows from 1,334 to 1,336
ECO_SCAN_LENGTHS := 1334 1335 1336 1335 1334 1335 1335 611
ECO_SIGNOFF_OUT  := $(ECO_BUILD)/signoff/whole
ECO_HANDOFF      := $(ECO_BUILD)/handoff
ECO_COMMITTED    := handoff/release_1_4

# Masks that release 1.4 changes, from the two GDS files layer by layer.
# Only the routing layers up to M4 and V3 may differ. The same comparison
# then runs on a copy of the ECO's GDS with one shape added on the active
# layer (11/0), on that layer alone for time, and must fail.
ECO_MASK_LAYERS := M1 M2 M3 M4 V1 V2 V3
$(ECO_HANDOFF)/$(DESIGN)_masks.tsv: $(ECO_GDS) $(GDS) scripts/compare_gds_masks.py
	@mkdir -p $(ECO_HANDOFF) $(ECO_REPORTS)
	$(PYTHON_EXE) scripts/compare_gds_masks.py $(GDS) $(ECO_GDS) --technology $(PLATFORM_DIR)/KLayout/asap7.lyt \
	    --allowed $(ECO_MASK_LAYERS) --list $@.new | tee $(ECO_REPORTS)/masks.txt
	mv $@.new $@

eco-masks: $(ECO_HANDOFF)/$(DESIGN)_masks.tsv
	@mkdir -p $(ECO_BUILD)/checks
	$(PYTHON_EXE) tests/cases/make_bad_gds.py $(ECO_GDS) $(ECO_BUILD)/checks/base_layer.gds
	@if $(PYTHON_EXE) scripts/compare_gds_masks.py $(GDS) $(ECO_BUILD)/checks/base_layer.gds \
	        --technology $(PLATFORM_DIR)/KLayout/asap7.lyt --allowed $(ECO_MASK_LAYERS) --layers 11/0 \
	        > $(ECO_BUILD)/checks/base_layer.txt 2>&1; then \
	    echo "mask comparison passed a changed base layer, see $(ECO_BUILD)/checks/base_layer.txt"; exit 1; fi
	@grep -E "^FAIL" $(ECO_BUILD)/checks/base_layer.txt
	@echo "mask comparison fails on a changed base layer, as it must"

eco-handoff: $(ECO_FINAL)/$(DESIGN).def $(ECO_GDS) $(ECO_HANDOFF)/$(DESIGN)_masks.tsv
	$(ECO_MAKE) HANDOFF_EXTRA=$(ECO_HANDOFF)/$(DESIGN)_masks.tsv stack handoff

# Renews the committed copies of the ECO's abstract, timing views and lists
eco-update-handoff: eco-handoff
	@mkdir -p $(ECO_COMMITTED)
	cp $(addprefix $(ECO_HANDOFF)/,$(DESIGN).lef $(DESIGN)_ss.lib $(DESIGN)_ff.lib $(DESIGN)_shift_ss.lib \
	       $(DESIGN)_shift_ff.lib $(DESIGN)_spares.tsv $(DESIGN)_masks.tsv) $(ECO_COMMITTED)/

# The LEF of the ECO layout must give every pin exactly as release 1.3's
# does. The same comparison then runs on a copy with one pin moved and must
# fail.
eco-check-pins: eco-handoff
	@mkdir -p $(ECO_BUILD)/checks $(ECO_REPORTS)
	python3 scripts/compare_lef_pins.py handoff/$(DESIGN).lef $(ECO_HANDOFF)/$(DESIGN).lef \
	    | tee $(ECO_REPORTS)/lef_pins.txt
	python3 scripts/compare_lef_pins.py --move-first-pin $(ECO_BUILD)/checks/moved_pin.lef \
	    handoff/$(DESIGN).lef $(ECO_HANDOFF)/$(DESIGN).lef > /dev/null
	@if python3 scripts/compare_lef_pins.py handoff/$(DESIGN).lef $(ECO_BUILD)/checks/moved_pin.lef \
	        > $(ECO_BUILD)/checks/moved_pin.txt 2>&1; then \
	    echo "pin comparison passed a moved pin, see $(ECO_BUILD)/checks/moved_pin.txt"; exit 1; fi
	@grep -E "^FAIL" $(ECO_BUILD)/checks/moved_pin.txt
	@echo "pin comparison fails on a moved pin, as it must"

# Four-state reset check of the patched RTL
eco-xcheck: $(ECO_SRC)/applied
	@mkdir -p $(ECO_BUILD)/checks
	$(RUN_XCHECK) $(ECO_BUILD)/checks/xcheck $(ECO_RTL_FILES)

# Floorplan, pins, layers, supplies and chains of the ECO layout
eco-check-floorplan: $(ECO_FINAL)/$(DESIGN).def
	$(ECO_ENV) CHECK_DB=$(ECO_BUILD)/6_final.odb CHECK_STAGE=final $(RUN_LAYOUT) flow/check_floorplan.tcl \
	    2>&1 | tee $(ECO_LOGS)/check_floorplan.log

# The sign-off of the ECO layout and the project's own checks on it. Every
# step runs, and the target fails at the end if any of them failed.
eco-signoff: eco-handoff eco-masks $(ECO_SRC)/applied $(ECO_NETLIST)
	@failed=""; \
	for step in "signoff run signoff/$(DESIGN)_eco.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out $(ECO_SIGNOFF_OUT)" \
	            "$(MAKE) -s eco-equivalence" \
	            "$(MAKE) -s eco-xcheck" \
	            "bash tests/cases/eco_bench_on_release_1_3.sh $(ECO_BUILD)/checks/release_1_3_bench" \
	            "$(ECO_MAKE) -s scan-shift SCAN_NETLIST=$(ECO_FINAL)/$(DESIGN).v SCAN_LENGTHS='$(ECO_SCAN_LENGTHS)'" \
	            "$(ECO_MAKE) -s vt-share VT_DEF=$(ECO_FINAL)/$(DESIGN).def" \
	            "$(ECO_MAKE) -s gds-layers" \
	            "$(ECO_MAKE) -s clock-tree" \
	            "$(MAKE) -s eco-check-floorplan" \
	            "$(ECO_MAKE) -s check-spares SPARES_DEF=$(ECO_FINAL)/$(DESIGN).def" \
	            "$(ECO_MAKE) -s revision-sim" \
	            "$(MAKE) -s eco-check-pins" \
	            "$(MAKE) -s eco-masks" \
	            "$(ECO_MAKE) -s timing-compare" \
	            "$(ECO_MAKE) -s check-views" \
	            "$(ECO_MAKE) -s check-handoff-sdc"; do \
	    echo "=== $$step"; \
	    eval "$$step" || failed="$$failed\n  $$step"; \
	done; \
	if [ -n "$$failed" ]; then echo -e "ECO sign-off: failed steps:$$failed"; exit 1; fi; \
	echo "ECO sign-off: every step passed"

# Clock arrivals on the leaf that the new flops joined, and the worst setup
# paths into and out of them, at SS on the final layout
eco-new-sinks: $(ECO_FINAL)/$(DESIGN).def
	@mkdir -p $(ECO_REPORTS)
	STACK_DIR=$(ECO_BUILD)/stack ECO_DEF=$< ECO_SPEF=$(ECO_FINAL)/$(DESIGN)_ss.spef \
	ECO_LEAF=clknet_leaf_127_core_clk ECO_NEW_FLOPS="SPARE_i16_SDFHx1_0 SPARE_i16_SDFHx1_1" \
	ECO_SINK_REPORT=$(ECO_REPORTS)/new_sinks.txt \
	    openroad -no_init -no_splash -exit -threads 1 eco/report_new_sinks.tcl
	@cat $(ECO_REPORTS)/new_sinks.txt

# Wire and vias that the changed nets gained or lost, by layer
eco-wire: $(ECO_FINAL)/$(DESIGN).def
	@mkdir -p $(ECO_REPORTS)
	python3 eco/wire_delta.py --nets $(ECO_BUILD)/eco_1_edit.nets $(FINAL_DIR)/$(DESIGN).def $< \
	    | tee $(ECO_REPORTS)/wire_delta.txt

# Unit map of the ECO layout for the README, its used spares in white
eco-layout-picture: $(ECO_FINAL)/$(DESIGN).def
	python3 scripts/draw_layout.py $< doc/fme_layout.png --lef $(STACK) $(CELL_LEFS) $(MACRO_LEFS) \
	    --islands --mark $(ECO_USED)

.PHONY: eco-masks eco-handoff eco-update-handoff eco-check-pins eco-xcheck eco-check-floorplan eco-signoff \
        eco-new-sinks eco-wire eco-layout-picture

endif
