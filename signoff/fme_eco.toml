# =============================================================================
# fme_eco.toml             Sign-off of release 1.2, the ECO layout
# =============================================================================

include = "signoff/fme_eco.limits.toml"
design  = "eco/design.json"

[files]
synth = "build/fme_eco/synth/fme.v"
def   = "build/fme_eco/final/fme.def"
gds   = "build/fme_eco/final/fme.gds"

# -----------------------------------------------------------------------------
# Seven-layer stack
# -----------------------------------------------------------------------------

# The technology LEF is derived at build time from the kit's, without M8, M9,
# V7, V8 and the layers above them (flow/derive_stack.py).
[platform]
lef = [
  "build/fme/stack/tech_7layer.lef",
  "$FLOW_HOME/platforms/asap7/lef/asap7sc7p5t_28_L_1x_220121a.lef",
  "$FLOW_HOME/platforms/asap7/lef/asap7sc7p5t_28_R_1x_220121a.lef",
  "$FLOW_HOME/platforms/asap7/lef/asap7sc7p5t_28_SL_1x_220121a.lef",
]

# The derived extraction rules count seven metals, as the technology does.
# The kit's own rules count ten, and read on the seven-metal technology the
# extractor takes the tables of wires under M8 to M10 for wires between two
# metals, which gave 4.1 % less capacitance on the final layout of run 7
# (make check-stack-rc).
[[corner]]
name = "SS"
rcx  = "build/fme/stack/rcx_patterns.rules"

[[corner]]
name = "TT"
rcx  = "build/fme/stack/rcx_patterns.rules"

[[corner]]
name = "FF"
rcx  = "build/fme/stack/rcx_patterns.rules"

# -----------------------------------------------------------------------------
# Macros
# -----------------------------------------------------------------------------

[[macro]]
name  = "fakeram7_256x256"
model = ["build/fme_eco/src/tb/models/fakeram7_256x256.sv"]

[[macro]]
name  = "fakeram_256x64"
model = ["build/fme_eco/src/tb/models/fakeram_256x64.sv"]

# -----------------------------------------------------------------------------
# Modes
# -----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["flow/constraints/fme_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["flow/constraints/fme_shift.sdc"]

# -----------------------------------------------------------------------------
# Scan
# -----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

# -----------------------------------------------------------------------------
# Power
# -----------------------------------------------------------------------------

[power]
workload = "test=workload"

# -----------------------------------------------------------------------------
# Crossings
# -----------------------------------------------------------------------------

[[crossing]]
scheme = "synchroniser"
from   = ["u_cdc.cfg_req*"]
to     = ["u_cdc.u_cfg_req_sync.stage*"]
reason = "configuration request level, fabric to core"

[[crossing]]
scheme = "synchroniser"
from   = ["u_cdc.cfg_ack*", "u_cdc.cfg_free*", "u_cdc.cfg_need*"]
to     = ["u_cdc.u_cfg_ack_sync.stage*", "u_cdc.u_cfg_free_sync.stage*", "u_cdc.u_cfg_need_sync.stage*"]
reason = "configuration acknowledge, idle and request-after-reset levels, core to fabric"

[[crossing]]
scheme = "synchroniser"
from   = ["u_cdc.stat_req*"]
to     = ["u_cdc.u_stat_req_sync.stage*"]
reason = "status request level, core to fabric"

[[crossing]]
scheme = "synchroniser"
from   = ["u_cdc.stat_ack*"]
to     = ["u_cdc.u_stat_ack_sync.stage*"]
reason = "status acknowledge level, fabric to core"

[[crossing]]
scheme = "qualified"
from   = ["u_cdc.cfg_copy*"]
to     = ["u_cdc.cfg[*"]
reason = "configuration holding copy, loaded one fabric cycle before the request rises and held until the acknowledge; the core loads it through a clock gate enabled from the synchronized request"

[[crossing]]
scheme = "qualified"
from   = ["u_cdc.status_copy*"]
to     = ["u_regs.stat[*", "u_regs.list_drop*", "u_regs.hrdata[2]*", "u_regs.irq$*"]
reason = "status holding copy, loaded one core cycle before the request rises and held until the acknowledge; the fabric loads it with an enable from the synchronized request, and the same enable qualifies the dropped count where it sets LIST_DROP, which STATUS[2] and irq read as its next state"

# -----------------------------------------------------------------------------
# Structure
# -----------------------------------------------------------------------------

[[allow]]
what   = "constant_output"
names  = ["ahb_hreadyout", "ahb_hresp"]
reason = "the slave has no wait states and never answers ERROR (specification 7.1)"

[[allow]]
what   = "constant_output"
names  = ["hom_coef[256]", "hom_coef[257]", "hom_coef[258]", "hom_coef[259]", "hom_coef[260]", "hom_coef[261]", "hom_coef[262]", "hom_coef[263]", "hom_coef[264]", "hom_coef[265]", "hom_coef[266]", "hom_coef[267]", "hom_coef[268]", "hom_coef[269]", "hom_coef[270]", "hom_coef[271]", "hom_coef[272]", "hom_coef[273]", "hom_coef[274]", "hom_coef[275]", "hom_coef[276]", "hom_coef[277]", "hom_coef[278]", "hom_coef[279]", "hom_coef[280]", "hom_coef[281]", "hom_coef[282]", "hom_coef[283]", "hom_coef[284]", "hom_coef[285]", "hom_coef[286]", "hom_coef[287]"]
reason = "h33 is always 1.0 (specification 3.2)"

[[allow]]
what   = "unread_input"
names  = ["ahb_haddr[0]", "ahb_haddr[1]", "ahb_hsize[0]", "ahb_hsize[1]", "ahb_hsize[2]", "ahb_htrans[0]"]
reason = "every access is a word access and HSIZE is not decoded; a transfer starts on HTRANS[1], so NONSEQ and SEQ are alike (specification 7.1)"

# -----------------------------------------------------------------------------
# Hand-off views
# -----------------------------------------------------------------------------

# The committed abstract and timing views must equal those of the layout
# just built (make handoff)

# -----------------------------------------------------------------------------
# Frozen release 1.1
# -----------------------------------------------------------------------------

# The ECO starts from release 1.1's final layout. The two new registers join
# a leaf of the fabric clock tree as sinks, and nothing else may change. The
# check counts no fill cell, so the fill under the new cells needs no entry.
[frozen]
start  = "build/fme/final/fme.def"
keep   = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["u_regs.drop_irq_en$_SDFF_PP0_", "u_regs.list_drop$_SDFF_PP0_"]
reason = "the ECO adds the registers of LIST_DROP and DROP_IRQ_EN as sinks of the leaf clknet_leaf_16_ahb_hclk"

# Targets of the ECO, set from the estimate of the patch before its first
# run: 33 cells of logic and registers, up to 15 repair cells, and up to two
# fill cells for the part-covered gaps beside each new cell; about 80 nets
# touched, and as many neighbours again rerouted by the router.
[[goal]]
figure = "cells_added"
max    = 150

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "cells_resized"
max    = 0

# No cell of release 1.1 is removed. Set after the first run of the frozen
# check, which showed that fill does not count.
[[goal]]
figure = "cells_removed"
max    = 0

[[goal]]
figure = "nets_rerouted"
max    = 400

# -----------------------------------------------------------------------------
# Faults planted in the new lines
# -----------------------------------------------------------------------------

# Mutants drawn at random seldom land on the few lines of the change, so
# each new bit, the outcome of a clear meeting a set, the new resets and the
# ID are also broken by hand, and the patched bench must fail on each.
[[fault]]
name  = "list_drop_stuck"
build = "make -s eco-src && patch -p1 -d build/fme_eco/src < tests/cases/eco_faults/list_drop_stuck.patch"
fails = "bench"

[[fault]]
name  = "drop_irq_en_stuck"
build = "make -s eco-src && patch -p1 -d build/fme_eco/src < tests/cases/eco_faults/drop_irq_en_stuck.patch"
fails = "bench"

[[fault]]
name  = "clear_wins"
build = "make -s eco-src && patch -p1 -d build/fme_eco/src < tests/cases/eco_faults/clear_wins.patch"
fails = "bench"

[[fault]]
name  = "list_drop_no_reset"
build = "make -s eco-src && patch -p1 -d build/fme_eco/src < tests/cases/eco_faults/list_drop_no_reset.patch"
fails = "bench"

[[fault]]
name  = "drop_irq_en_no_reset"
build = "make -s eco-src && patch -p1 -d build/fme_eco/src < tests/cases/eco_faults/drop_irq_en_no_reset.patch"
fails = "bench"

[[fault]]
name  = "irq_no_list_drop"
build = "make -s eco-src && patch -p1 -d build/fme_eco/src < tests/cases/eco_faults/irq_no_list_drop.patch"
fails = "bench"

[[fault]]
name  = "id_unchanged"
build = "make -s eco-src && patch -p1 -d build/fme_eco/src < tests/cases/eco_faults/id_unchanged.patch"
fails = "bench"

# -----------------------------------------------------------------------------
# Hand-off views of release 1.2
# -----------------------------------------------------------------------------

[[rebuilt]]
committed = "handoff/eco/fme.lef"
built     = "build/fme_eco/handoff/fme.lef"

[[rebuilt]]
committed = "handoff/eco/fme_ss.lib"
built     = "build/fme_eco/handoff/fme_ss.lib"

[[rebuilt]]
committed = "handoff/eco/fme_ff.lib"
built     = "build/fme_eco/handoff/fme_ff.lib"

[[rebuilt]]
committed = "handoff/eco/fme_shift_ss.lib"
built     = "build/fme_eco/handoff/fme_shift_ss.lib"

[[rebuilt]]
committed = "handoff/eco/fme_shift_ff.lib"
built     = "build/fme_eco/handoff/fme_shift_ff.lib"
