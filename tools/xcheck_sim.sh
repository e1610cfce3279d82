#!/usr/bin/env bash
# =============================================================================
# xcheck_sim.sh            Four-state reset check in poppy
# =============================================================================

# Usage: xcheck_sim.sh WORK_DIR RTL_FILES...
set -euo pipefail
work="$1"
shift
mkdir -p "$work"

# The kit models its clock gates in RVT only; the design uses the LVT names.
sed 's/_ASAP7_75t_R\b/_ASAP7_75t_L/g' \
    "$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v" > "$work/seq_lvt.v"

# The revision cells are the kit's RVT tie cells
simple="$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SIMPLE_RVT_TT_201020.v"

poppy sim "$work/seq_lvt.v" "$simple" tb/models/fakeram7_256x256.sv tb/models/fakeram_256x64.sv \
    "$@" tests/xcheck/fme_reset_xcheck.sv --top fme_reset_xcheck -nospecify | tee "$work/xcheck.log"
grep -q '^XCHECK PASS' "$work/xcheck.log"
