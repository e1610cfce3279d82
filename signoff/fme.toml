# =============================================================================
# fme.toml                 Sign-off configuration of the fme block
# =============================================================================

include = ["signoff/fme.limits.toml", "signoff/fme_sources.toml"]
design  = "design.json"

[files]
synth = "build/fme/synth/fme.v"
def   = "build/fme/final/fme.def"
gds   = "build/fme/final/fme.gds"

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
model = ["tb/models/fakeram7_256x256.sv"]

[[macro]]
name  = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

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

# The drop is fed at both ends of every M7 strap, where the chip's straps
# abut the block's; the points stand in signoff/fme_sources.toml, which
# scripts/strap_ends.py writes from the layout.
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
from   = ["u_cdc.status_copy*", "u_cdc.status_mark*"]
to     = ["u_regs.stat[*", "u_regs.list_drop*", "u_regs.hrdata[2]*", "u_regs.irq$*"]
reason = "status holding copy and its mark, loaded one core cycle before the request rises and held until the acknowledge; the fabric loads it with an enable from the synchronized request, and the same enable qualifies the dropped count and the mark where they set LIST_DROP, which STATUS[2] and irq read as its next state"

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
# Macro clock gates
# -----------------------------------------------------------------------------

# The testbench again, with a checker bound into each macro model that fails
# on a macro clock edge while ce_in is low, or after the first edge of a core
# reset. No port shows an extra edge or an extra read, and a bind is not
# allowed in the bench itself, so this bench stands beside it.
[[extra_bench]]
top       = "fme_tb"
files     = [
  "model/fme_model_pkg.sv",
  "tb/models/fakeram7_256x256.sv",
  "tb/models/fakeram_256x64.sv",
  "tb/fme_tb_pkg.sv",
  "tb/fme_tb.sv",
  "tb/fme_tb_gating.sv",
]
timescale = "1ns/1ps"
plusargs  = [
  "+test=workload +period_ns=1.111",
  "+test=core_reset +seed=3 +then=core_reset_hold +period_ns=1.111",
]

# Keypoint traffic with test_mode high, under the same checker. The access
# flops still toggle, and the macro clocks must stay off.
[[extra_bench]]
top       = "fme_tb_test_mode"
files     = [
  "tb/models/fakeram7_256x256.sv",
  "tb/models/fakeram_256x64.sv",
  "tb/fme_tb_gating.sv",
  "tb/fme_tb_test_mode.sv",
]
timescale = "1ns/1ps"
plusargs  = ["+seed=1 +period_ns=1.111"]

# The testbench again, with each macro's clock edges counted against the
# accesses that the model schedules (specification 8.10), and each register
# group's gated clock against its load condition. The model holds no frame
# that a core reset cuts, so the two runs that reset the core within a
# frame stay out of this bench.
[[extra_bench]]
top       = "fme_tb"
files     = [
  "model/fme_model_pkg.sv",
  "tb/models/fakeram7_256x256.sv",
  "tb/models/fakeram_256x64.sv",
  "tb/fme_tb_pkg.sv",
  "tb/fme_tb.sv",
  "tb/fme_tb_access.sv",
  "tb/fme_tb_loads.sv",
]
timescale = "1ns/1ps"
plusargs  = [
  "+test=workload +period_ns=1.111",
  "+test=backpressure +seed=2 +period_ns=1.111",
  "+test=fabric_reset +seed=4 +period_ns=1.111",
  "+test=overflow +seed=5 +period_ns=1.111",
  "+test=short_frames +seed=6 +period_ns=1.111",
  "+test=degenerate +seed=7 +then=scorer_edges+solver_edges+cell_edges +period_ns=1.111",
  "+test=stop_rule +seed=9 +then=long_stop +period_ns=1.111",
  "+test=recovery +seed=10 +period_ns=1.111",
  "+test=cdc_sweep +seed=11 +then=list_drop_replaced +period_ns=1.111",
  "+test=random_configs +seed=12 +period_ns=1.111",
]

# -----------------------------------------------------------------------------
# Faults planted in the lines of releases 1.2 and 1.4 and in the clock gates
# -----------------------------------------------------------------------------

# Sign-off applies each patch with patch -p1 in its own copy of the project,
# so rtl/ in the checkout is never touched and no build step is needed.

[[fault]]
patch = "tests/cases/faults/list_drop_stuck.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/faults/drop_irq_en_stuck.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/faults/clear_wins.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/faults/list_drop_no_reset.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/faults/drop_irq_en_no_reset.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/faults/irq_no_list_drop.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/faults/id_unchanged.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/faults/revision_bit_flipped.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/faults/mark_stuck_low.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/faults/mark_never_cleared.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/faults/mark_not_copied.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/faults/fabric_term_without_mark.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/faults/copy_load_term_missing.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/faults/snapshot_new_term_missing.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/faults/revision_bit_unmoved.patch"
fails = "bench"

# Each register group gate's enable is the group's whole load condition,
# so an enable held high shows at the ports
[[fault]]
patch = "tests/cases/faults/entry_gate_always_open.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/faults/result_gate_always_open.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/faults/sample_gate_always_open.patch"
fails = "bench"

# The gate enables show only in the gating simulation, which runs every
# run of the testbench with the checker above
[[fault]]
patch   = "tests/cases/faults/macro_gate_enable_stuck.patch"
command = "tools/gating_sim.sh build/gating"
says    = "macro clock edge"

[[fault]]
patch   = "tests/cases/faults/macro_gate_enable_stuck_256x64.patch"
command = "tools/gating_sim.sh build/gating"
says    = "macro clock edge"

# Accesses that no stage uses, and a sample slot clocked on the other
# slots' fetches, show only in the access and load checks
[[fault]]
patch   = "tests/cases/faults/pos1_read_every_cycle.patch"
command = "tools/access_sim.sh build/access"
says    = "macro clock edges against"

[[fault]]
patch   = "tests/cases/faults/pos_read_unmatched.patch"
command = "tools/access_sim.sh build/access"
says    = "macro clock edges against"

[[fault]]
patch   = "tests/cases/faults/pos_read_even_slot.patch"
command = "tools/access_sim.sh build/access"
says    = "macro clock edges against"

[[fault]]
patch   = "tests/cases/faults/sample_slot3_on_every_fetch.patch"
command = "tools/access_sim.sh build/access"
says    = "gated clock edges against"

# A rejected solve parked on an evaluation edge, and a solve that ends on
# the finish edge left solved for the next frame
[[fault]]
patch = "tests/cases/faults/park_on_evaluation_edge.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/faults/solved_on_finish_edge.patch"
fails = "bench"

# The sticky bit of the scorer's conversion off by one place on either side:
# an exact negative coefficient taken one unit low, and a negative
# coefficient half a unit past the unit taken one unit high
[[fault]]
patch = "tests/cases/faults/coef_sticky_on_exact.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/faults/coef_sticky_lost_at_half.patch"
fails = "bench"

# -----------------------------------------------------------------------------
# Hand-off views
# -----------------------------------------------------------------------------

# The committed abstract and timing views must equal those of the layout
# just built (make handoff)
[[rebuilt]]
committed = "handoff/fme.lef"
built     = "build/fme/handoff/fme.lef"

[[rebuilt]]
committed = "handoff/fme_ss.lib"
built     = "build/fme/handoff/fme_ss.lib"

[[rebuilt]]
committed = "handoff/fme_ff.lib"
built     = "build/fme/handoff/fme_ff.lib"

[[rebuilt]]
committed = "handoff/fme_shift_ss.lib"
built     = "build/fme/handoff/fme_shift_ss.lib"

[[rebuilt]]
committed = "handoff/fme_shift_ff.lib"
built     = "build/fme/handoff/fme_shift_ff.lib"

[[rebuilt]]
committed = "handoff/fme_spares.tsv"
built     = "build/fme/handoff/fme_spares.tsv"
