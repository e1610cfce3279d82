# ==============================================================================
# power.mk                 Power of a placed layout on the workload
# ==============================================================================

# The workload run of the testbench on the placed netlist gives the activity
# of every net, which the analysis puts on the cell pins of the placed DEF.
# Clocks are ideal and there is no tree yet, and the fixed macro power that
# sign-off adds is left out, so the figure compares placed layouts with each
# other, not with sign-off.

PLACED_NETLIST ?= $(BUILD)/3_3_place.v
POWER_OUT      ?= $(REPORTS)/3_place_power.txt
POWER_WORK     ?= $(BUILD)/power/$(notdir $(basename $(POWER_OUT)))

# Typical corner of every flavour, from the same releases as the slow corner
TYPICAL_LIBS := $(subst _SS_nldm_,_TT_nldm_,$(SLOW_LIBS))

# Bench of the workload run as sign-off runs it, with the core clock period
# of the design description
POWER_BENCH_TOP   := $(shell python3 -c 'import json; print(json.load(open("design.json"))["bench"]["top"])')
POWER_BENCH_FILES ?= rtl/fme_pkg.sv $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))')
POWER_PERIOD_NS   := $(shell python3 -c 'import json; print(json.load(open("design.json"))["clocks"][0]["period_ns"])')
POWER_PLUSARGS    ?= +test=workload +period_ns=$(POWER_PERIOD_NS)

# Instance power of another layout to set beside the units, with its netlist
POWER_COMPARE         ?=
POWER_COMPARE_NETLIST ?=

# The placement step writes its DEF and netlist beside its database
$(BUILD)/3_3_place.def $(BUILD)/3_3_place.v: $(BUILD)/3_3_place.odb ;

placed-power: $(PLACED_DEF) $(PLACED_NETLIST) $(STACK)
	@mkdir -p $(POWER_WORK) $(dir $(POWER_OUT))
	THREADS=$(THREADS) $(RUN_WORKLOAD_SIM) $(POWER_WORK)/sim $(PLACED_NETLIST) $(POWER_BENCH_TOP) dut \
	    "$(POWER_PLUSARGS)" $(POWER_BENCH_FILES)
	python3 scripts/saif_pins.py --netlist $(PLACED_NETLIST) --saif $(POWER_WORK)/sim/nets.saif \
	    --scope $(POWER_BENCH_TOP)/dut --out $(POWER_WORK)/pins.saif
	POWER_DEF=$(PLACED_DEF) POWER_NETLIST=$(PLACED_NETLIST) POWER_SAIF=$(POWER_WORK)/pins.saif \
	    POWER_SCOPE=$(POWER_BENCH_TOP)/dut POWER_WORK=$(POWER_WORK) TYPICAL_LIBS="$(TYPICAL_LIBS)" \
	    SDC_FUNC=$(SDC_FUNC) openroad -no_init -no_splash -threads $(THREADS) -exit flow/placed_power.tcl \
	    > $(POWER_WORK)/power.log 2>&1 || { tail -20 $(POWER_WORK)/power.log; exit 1; }
	python3 scripts/power_report.py --work $(POWER_WORK) --netlist $(PLACED_NETLIST) \
	    --libs $(TYPICAL_LIBS) $(MACRO_LIBS) --layout $(PLACED_DEF) --saif $(POWER_WORK)/sim/nets.saif \
	    --bench-log $(POWER_WORK)/sim/sim.log --period-ns $(POWER_PERIOD_NS) \
	    $(if $(POWER_COMPARE),--compare $(POWER_COMPARE) --compare-netlist $(POWER_COMPARE_NETLIST)) \
	    --out $(POWER_OUT)

.PHONY: placed-power
