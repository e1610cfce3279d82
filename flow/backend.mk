# ==============================================================================
# backend.mk               Clock tree, routing, final layout and views
# ==============================================================================

# Fast corner (FF) of every flavour, for hold, from the same releases as the
# slow corner's files
FAST_LIBS := $(subst _SS_nldm_,_FF_nldm_,$(SLOW_LIBS))
CELL_GDS  := $(foreach vt,L R SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

export FAST_LIBS

FINAL_DIR := $(BUILD)/final
VIEWS_DIR := $(BUILD)/views
export FINAL_DIR VIEWS_DIR

# ------------------------------------------------------------------------------
# Clock tree and repair
# ------------------------------------------------------------------------------

CTS_SCRIPTS := flow/setup.tcl flow/cts.tcl

$(STAMPS)/cts.sha: FORCE $(BUILD)/3_3_place.odb
	$(call stamp,$(BUILD)/3_3_place.odb $(CTS_SCRIPTS) $(LAYOUT_HOOKS) $(SDC_FUNC) $(SDC_SHIFT),$(FAST_LIBS) $(HOLD_CELLS) $(HOLD_MARGIN_PS))

$(BUILD)/4_cts.odb: THREADS = 4
$(BUILD)/4_cts.odb: $(STAMPS)/cts.sha
	$(LAYOUT_ENV) $(RUN_LAYOUT) flow/cts.tcl 2>&1 | tee $(LOGS)/4_cts.log

cts: $(BUILD)/4_cts.odb

# ------------------------------------------------------------------------------
# Routing
# ------------------------------------------------------------------------------

ROUTE_SCRIPTS := flow/setup.tcl flow/route.tcl

$(STAMPS)/route.sha: FORCE $(BUILD)/4_cts.odb
	$(call stamp,$(BUILD)/4_cts.odb $(ROUTE_SCRIPTS) $(LAYOUT_HOOKS) $(SDC_FUNC) $(SDC_SHIFT),$(FAST_LIBS) $(HOLD_CELLS) $(HOLD_MARGIN_PS))

# The detailed router takes eight threads
$(BUILD)/5_route.odb: THREADS = 8
$(BUILD)/5_route.odb: $(STAMPS)/route.sha
	$(LAYOUT_ENV) $(RUN_LAYOUT) flow/route.tcl 2>&1 | tee $(LOGS)/5_route.log

route: $(BUILD)/5_route.odb

# ------------------------------------------------------------------------------
# Repair round on the routed database
# ------------------------------------------------------------------------------

# Run by hand for the last violations; make ECO=1 then takes its result on
$(BUILD)/5_3_eco.odb: THREADS = 8
$(BUILD)/5_3_eco.odb: $(BUILD)/5_route.odb flow/eco.tcl
	$(LAYOUT_ENV) $(RUN_LAYOUT) flow/eco.tcl 2>&1 | tee $(LOGS)/5_3_eco.log

eco: $(BUILD)/5_3_eco.odb

# ------------------------------------------------------------------------------
# Final layout: fill, checks, netlist and parasitics
# ------------------------------------------------------------------------------

ROUTED := $(if $(filter 1,$(ECO)),5_3_eco,5_route)
export ROUTED

FINAL_SCRIPTS := flow/setup.tcl flow/final.tcl

$(STAMPS)/final.sha: FORCE $(BUILD)/$(ROUTED).odb
	$(call stamp,$(BUILD)/$(ROUTED).odb $(FINAL_SCRIPTS) $(LAYOUT_HOOKS) $(SDC_FUNC) $(SDC_SHIFT),$(FAST_LIBS) $(HOLD_CELLS) $(HOLD_MARGIN_PS))

$(FINAL_DIR)/$(DESIGN).def: THREADS = 4
$(FINAL_DIR)/$(DESIGN).def: $(STAMPS)/final.sha
	@mkdir -p $(FINAL_DIR)
	$(LAYOUT_ENV) $(RUN_LAYOUT) flow/final.tcl 2>&1 | tee $(LOGS)/6_final.log

final: $(FINAL_DIR)/$(DESIGN).def

# Worst hold path of every endpoint in each mode and corner, with the hold
# cells on it, for reading the hold repair by endpoint class
CENSUS_DB   ?= $(BUILD)/6_final.odb
CENSUS_SPEF ?= $(FINAL_DIR)/$(DESIGN)_ss.spef
CENSUS_DIR  ?= $(REPORTS)/hold_census
hold-census: THREADS = 2
hold-census:
	@mkdir -p $(CENSUS_DIR) && rm -f $(CENSUS_DIR)/*.tsv
	for scene in func_ss func_ff shift_ss shift_ff; do \
	    $(LAYOUT_ENV) CENSUS_DB=$(CENSUS_DB) CENSUS_SPEF=$(CENSUS_SPEF) CENSUS_MODE=$${scene%_*} \
	        CENSUS_CORNER=$${scene#*_} CENSUS_OUT=$(CENSUS_DIR)/$$scene.tsv \
	        $(RUN_LAYOUT) flow/hold_census.tcl > $(CENSUS_DIR)/$$scene.log 2>&1 & \
	done; wait
	python3 scripts/hold_census.py $(CENSUS_DIR) | tee $(CENSUS_DIR)/summary.txt

# Static drop of the final layout under the grid's sizing rule and under the
# workload's power map of the last whole sign-off of the same layout
IR_POWER_TABLE ?= $(SIGNOFF_OUT)/power/instances.tsv
ir-drop: $(FINAL_DIR)/$(DESIGN).def
	$(LAYOUT_ENV) POWER_TABLE=$(IR_POWER_TABLE) $(RUN_LAYOUT) flow/ir_drop.tcl 2>&1 | tee $(LOGS)/ir_drop.log

# Slack of the reset feedthroughs to kp_tready and hom_valid in the flow's
# own view, with the reference spread that the router's timer charges, beside
# the last whole sign-off of the same layout
timing-compare: THREADS = 4
timing-compare: $(FINAL_DIR)/$(DESIGN).def
	$(LAYOUT_ENV) SIGNOFF_TIMING=$(SIGNOFF_OUT)/timing/func $(RUN_LAYOUT) flow/timing_compare.tcl \
	    2>&1 | tee $(LOGS)/6_timing_compare.log

# ------------------------------------------------------------------------------
# GDS
# ------------------------------------------------------------------------------

GDS := $(FINAL_DIR)/$(DESIGN).gds

$(GDS): $(FINAL_DIR)/$(DESIGN).def flow/gds.py
	$(PYTHON_EXE) flow/gds.py --def $< --tech-lef $(STACK) --lefs $(CELL_LEFS) $(MACRO_LEFS) \
	    --gds $(CELL_GDS) --lyt $(PLATFORM_DIR)/KLayout/asap7.lyt --top $(DESIGN) \
	    --out $@ 2>&1 | tee $(LOGS)/6_gds.log

gds: $(GDS)

# Picture of the routed block for the README, drawn before the fill
route-picture: $(BUILD)/5_route.odb
	PICTURE_DEF=$(BUILD)/5_route.def PICTURE_PNG=$(REPORTS)/5_route.png QT_QPA_PLATFORM=offscreen \
	    openroad -no_init -no_splash -exit flow/picture.tcl 2>&1 | tee $(LOGS)/6_picture.log

# ------------------------------------------------------------------------------
# Hand-off views
# ------------------------------------------------------------------------------

# The timing views are written from the functional SDC without its driving
# cells, which would otherwise count in every arc of the clock port.
VIEW_SDC := $(VIEWS_DIR)/$(DESIGN)_views.sdc

$(VIEW_SDC): $(SDC_FUNC)
	@mkdir -p $(VIEWS_DIR)
	grep -v '^set_driving_cell' $< > $@

$(VIEWS_DIR)/$(DESIGN).lef: $(FINAL_DIR)/$(DESIGN).def flow/views.tcl $(VIEW_SDC)
	$(LAYOUT_ENV) VIEW_SDC=$(VIEW_SDC) VIEW_KIND=lef $(RUN_LAYOUT) flow/views.tcl 2>&1 | tee $(LOGS)/7_view_lef.log

$(VIEWS_DIR)/$(DESIGN)_ss.lib: $(FINAL_DIR)/$(DESIGN).def flow/views.tcl $(VIEW_SDC)
	$(LAYOUT_ENV) VIEW_SDC=$(VIEW_SDC) VIEW_KIND=ss $(RUN_LAYOUT) flow/views.tcl 2>&1 | tee $(LOGS)/7_view_ss.log

$(VIEWS_DIR)/$(DESIGN)_ff.lib: $(FINAL_DIR)/$(DESIGN).def flow/views.tcl $(VIEW_SDC)
	$(LAYOUT_ENV) VIEW_SDC=$(VIEW_SDC) VIEW_KIND=ff $(RUN_LAYOUT) flow/views.tcl 2>&1 | tee $(LOGS)/7_view_ff.log

# The integrator's SDC of each mode is written by the layout tool from the
# mode's own SDC on the final layout, so that every port budget carries its
# resolved value and reference pin and needs no file of this machine.
$(VIEWS_DIR)/$(DESIGN)_%.sdc: flow/constraints/$(DESIGN)_%.sdc $(FINAL_DIR)/$(DESIGN).def flow/handoff_sdc.tcl
	$(LAYOUT_ENV) SDC_MODE=$* SDC_SOURCE=$< SDC_OUTPUT=$@ $(RUN_LAYOUT) flow/handoff_sdc.tcl \
	    2>&1 | tee $(LOGS)/7_view_sdc_$*.log

$(VIEWS_DIR)/$(DESIGN).lef $(VIEWS_DIR)/$(DESIGN)_ss.lib $(VIEWS_DIR)/$(DESIGN)_ff.lib: THREADS = 4
$(VIEWS_DIR)/$(DESIGN)_func.sdc $(VIEWS_DIR)/$(DESIGN)_shift.sdc: THREADS = 4

VIEWS := $(VIEWS_DIR)/$(DESIGN).lef $(VIEWS_DIR)/$(DESIGN)_ss.lib $(VIEWS_DIR)/$(DESIGN)_ff.lib \
         $(VIEWS_DIR)/$(DESIGN)_func.sdc $(VIEWS_DIR)/$(DESIGN)_shift.sdc

views: $(VIEWS) $(GDS)

# Every view for chip integration is gathered in one folder with its sums.
# The abstract and timing views are also committed in handoff/. Their copies
# carry a plain origin line in place of the writer's own, and sign-off holds
# the committed copies equal to these. The GDS, netlist and SPEF are too
# large to commit. Both corners read the same parasitics, so one SPEF serves.
HANDOFF_DIR   := $(BUILD)/handoff
HANDOFF_VIEWS := $(addprefix $(HANDOFF_DIR)/,$(DESIGN).lef $(DESIGN)_ss.lib $(DESIGN)_ff.lib)
HANDOFF_SDC   := $(addprefix $(HANDOFF_DIR)/,$(DESIGN)_func.sdc $(DESIGN)_shift.sdc)
HANDOFF_FILES := $(HANDOFF_VIEWS) $(HANDOFF_SDC) \
                 $(addprefix $(HANDOFF_DIR)/,$(DESIGN).gds $(DESIGN).v $(DESIGN).spef \
                                             derive_stack.py tech_7layer.lef)
HANDOFF_NOTE  := generated by make views from the final layout of $(DESIGN)

$(HANDOFF_DIR)/%.lef: $(VIEWS_DIR)/%.lef
	@mkdir -p $(HANDOFF_DIR)
	sed '1s|^# generated-by:.*|# $(HANDOFF_NOTE)|' $< > $@

$(HANDOFF_DIR)/%.lib: $(VIEWS_DIR)/%.lib
	@mkdir -p $(HANDOFF_DIR)
	sed '1s|^/\* generated-by:.*|/* $(HANDOFF_NOTE) */|' $< > $@

$(HANDOFF_DIR)/%.sdc: $(VIEWS_DIR)/%.sdc
	@mkdir -p $(HANDOFF_DIR)
	sed -e '1s|^# generated-by:.*|# $(HANDOFF_NOTE)|' -e '2{/^# libraries:/d}' $< > $@

$(HANDOFF_DIR)/$(DESIGN).gds: $(GDS)
$(HANDOFF_DIR)/$(DESIGN).v: $(FINAL_DIR)/$(DESIGN).v
$(HANDOFF_DIR)/derive_stack.py: flow/derive_stack.py
$(HANDOFF_DIR)/tech_7layer.lef: $(STACK)
$(HANDOFF_DIR)/$(DESIGN).gds $(HANDOFF_DIR)/$(DESIGN).v \
$(HANDOFF_DIR)/derive_stack.py $(HANDOFF_DIR)/tech_7layer.lef:
	@mkdir -p $(HANDOFF_DIR)
	cp $< $@

# The SPEF is extracted again from the final DEF as sign-off extracts it, with
# the kit's rules and via resistances. The flow's own parasitics, read with
# the stack's trimmed rules and no via resistance, time the ports apart from
# sign-off beyond the hand-off check's 5 ps.
$(HANDOFF_DIR)/$(DESIGN).spef: $(FINAL_DIR)/$(DESIGN).def flow/handoff_spef.tcl $(STACK) $(PLATFORM_DIR)/rcx_patterns.rules
	@mkdir -p $(HANDOFF_DIR)
	SPEF_OUTPUT=$@ openroad -no_init -no_splash -threads 1 -exit flow/handoff_spef.tcl 2>&1 | tee $(LOGS)/7_handoff_spef.log

$(HANDOFF_DIR)/SHA256SUMS: $(HANDOFF_FILES)
	cd $(HANDOFF_DIR) && sha256sum $(notdir $(HANDOFF_FILES)) > SHA256SUMS

handoff: $(HANDOFF_DIR)/SHA256SUMS

# Renews the committed copies of the abstract and timing views after a
# change of the layout
update-handoff: $(HANDOFF_VIEWS)
	cp $(HANDOFF_VIEWS) handoff/

.PHONY: cts route final eco gds route-picture views handoff update-handoff hold-census ir-drop timing-compare
