# =============================================================================
# fme_eco.toml             Sign-off of release 1.4, the ECO layout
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
from   = ["u_cdc.status_copy*", "SPARE_i16_SDFHx1_1"]
to     = ["u_regs.stat[*", "u_regs.list_drop*", "u_regs.hrdata[2]*", "u_regs.irq$*"]
reason = "status holding copy and its mark (the spare flop SPARE_i16_SDFHx1_1, u_cdc.status_mark of the RTL), loaded one core cycle before the request rises and held until the acknowledge; the fabric loads it with an enable from the synchronized request, and the same enable qualifies the dropped count and the mark where they set LIST_DROP, which STATUS[2] and irq read as its next state"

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
# Frozen release 1.3
# -----------------------------------------------------------------------------

# The ECO starts from release 1.3's final layout and changes metal alone: no
# cell is added, removed, moved or resized, fill included, and the wires and
# vias of M5 to M7 and V4 to V6 stay as they are.
[frozen]
start  = "build/fme/final/fme.def"
keep   = ["ports", "base_layers", "placement", "pins", "pin_order", "outline", "clock_tree"]
layers = ["M5", "M6", "M7", "V4", "V5", "V6"]
except = ["SPARE_i16_SDFHx1_0", "SPARE_i16_SDFHx1_1"]
reason = "the two used spare flops of island i16 hold the mark and its copy and join the core_clk leaf clknet_leaf_127_core_clk as new sinks; before the ECO their clock pins were tied low"

# Targets of the ECO, set before its first run from the patch: 2 flops and
# 11 gates of one island, and 39 changed nets (13 new, 9 routed again whole,
# 17 with a stub)
[[goal]]
figure = "cells_added"
max    = 0

[[goal]]
figure = "cells_removed"
max    = 0

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "cells_resized"
max    = 0

[[goal]]
figure = "nets_rerouted"
max    = 39

# -----------------------------------------------------------------------------
# Faults planted in the lines of release 1.4
# -----------------------------------------------------------------------------

# Each patch is applied to the patched copy that make builds, so the frozen
# sources in the checkout are never touched.

[[fault]]
name  = "mark_stuck_low"
build = "make -s eco-src && patch -p1 -d build/fme_eco/src < tests/cases/faults/mark_stuck_low.patch"
fails = "bench"

[[fault]]
name  = "mark_never_cleared"
build = "make -s eco-src && patch -p1 -d build/fme_eco/src < tests/cases/faults/mark_never_cleared.patch"
fails = "bench"

[[fault]]
name  = "mark_not_copied"
build = "make -s eco-src && patch -p1 -d build/fme_eco/src < tests/cases/faults/mark_not_copied.patch"
fails = "bench"

[[fault]]
name  = "fabric_term_without_mark"
build = "make -s eco-src && patch -p1 -d build/fme_eco/src < tests/cases/faults/fabric_term_without_mark.patch"
fails = "bench"

[[fault]]
name  = "copy_load_term_missing"
build = "make -s eco-src && patch -p1 -d build/fme_eco/src < tests/cases/faults/copy_load_term_missing.patch"
fails = "bench"

[[fault]]
name  = "snapshot_new_term_missing"
build = "make -s eco-src && patch -p1 -d build/fme_eco/src < tests/cases/faults/snapshot_new_term_missing.patch"
fails = "bench"

[[fault]]
name  = "revision_bit_unmoved"
build = "make -s eco-src && patch -p1 -d build/fme_eco/src < tests/cases/faults/revision_bit_unmoved.patch"
fails = "bench"

# -----------------------------------------------------------------------------
# Hand-off views of release 1.4
# -----------------------------------------------------------------------------

# The committed abstract, timing views and lists must equal those of the
# ECO layout just built (make eco-handoff)
[[rebuilt]]
committed = "handoff/release_1_4/fme.lef"
built     = "build/fme_eco/handoff/fme.lef"

[[rebuilt]]
committed = "handoff/release_1_4/fme_ss.lib"
built     = "build/fme_eco/handoff/fme_ss.lib"

[[rebuilt]]
committed = "handoff/release_1_4/fme_ff.lib"
built     = "build/fme_eco/handoff/fme_ff.lib"

[[rebuilt]]
committed = "handoff/release_1_4/fme_shift_ss.lib"
built     = "build/fme_eco/handoff/fme_shift_ss.lib"

[[rebuilt]]
committed = "handoff/release_1_4/fme_shift_ff.lib"
built     = "build/fme_eco/handoff/fme_shift_ff.lib"

[[rebuilt]]
committed = "handoff/release_1_4/fme_spares.tsv"
built     = "build/fme_eco/handoff/fme_spares.tsv"

[[rebuilt]]
committed = "handoff/release_1_4/fme_masks.tsv"
built     = "build/fme_eco/handoff/fme_masks.tsv"
