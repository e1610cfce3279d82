# ==============================================================================
# fme.limits.toml             Sign-off limits of the fme block
# ==============================================================================

kind  = "block"
kit   = "asap7"

# Ceiling of twice the estimate of about 50,000 placed cells, because
# synthesis settings alone move the count by half
cells = 100000

[limits]
ir_drop_pct = 3

# ------------------------------------------------------------------------------
# Seven-layer stack
# ------------------------------------------------------------------------------

[routing]
top_layer        = "M7"
top_supply_layer = "M7"

# ------------------------------------------------------------------------------
# Macro power for the drop analysis
# ------------------------------------------------------------------------------

[power.macro_mw]
fakeram7_256x256 = 5.0
fakeram_256x64   = 1.5

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------

# core clock, 900 MHz
[[timing.clock]]
name           = ["core_clk"]
modes          = ["func"]
period_ns      = 1.111
uncertainty_ns = [0.010, 0.035]

# fabric clock, 400 MHz
[[timing.clock]]
name           = ["ahb_hclk"]
modes          = ["func"]
period_ns      = 2.5
uncertainty_ns = [0.010, 0.035]

# scan shift, 100 MHz
[[timing.clock]]
name           = ["*"]
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.010, 0.035]

# ------------------------------------------------------------------------------
# Ports
# ------------------------------------------------------------------------------

# keypoint stream from the detector
[[timing.port]]
name      = ["kp_*"]
modes     = ["func"]
input_ns  = [0.0, 0.450]
output_ns = [0.0, 0.450]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 5.0

# homography stream to the warp engine
[[timing.port]]
name      = ["hom_*"]
modes     = ["func"]
input_ns  = [0.0, 0.500]
output_ns = [0.0, 0.500]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 5.0

# configuration and interrupt
[[timing.port]]
name      = ["ahb_*", "irq"]
modes     = ["func"]
input_ns  = [0.0, 1.25]
output_ns = [0.0, 1.1]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 10.0

# clock, reset and test ports in functional mode
[[timing.port]]
name      = ["*"]
modes     = ["func"]
input_ns  = [0.0, 0.450]
output_ns = [0.0, 0.450]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 5.0

# every port in scan shift
[[timing.port]]
name      = ["*"]
modes     = ["shift"]
input_ns  = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 5.0

# ------------------------------------------------------------------------------
# Throughput and latency
# ------------------------------------------------------------------------------

# sustained cycles per keypoint in the workload
[[goal]]
figure = "bench_keypoint_interval_cycles"
max    = 5.0

# beat to match record, worst uncontended keypoint of any run
[[goal]]
figure = "bench_match_latency_cycles"
max    = 20.0

# ------------------------------------------------------------------------------
# Outline
# ------------------------------------------------------------------------------

# die of 364.50 x 121.50 um, three to one, from 50% starting utilization at
# RTL freeze
[[goal]]
figure = "die_area_um2"
min    = 44250
max    = 44300

# ------------------------------------------------------------------------------
# Power
# ------------------------------------------------------------------------------

# workload at TT, with the fixed macro power above
[[goal]]
figure = "power_mw"
max    = 48.0
