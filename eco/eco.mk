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

endif
