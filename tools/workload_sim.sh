#!/usr/bin/env bash
# ==============================================================================
# workload_sim.sh          Net activity of a gate-level netlist in poppy
# ==============================================================================

# Usage: workload_sim.sh WORK_DIR NETLIST TOP INSTANCE PLUSARGS BENCH_FILE...
# Writes WORK_DIR/nets.saif, the activity of every net of TOP.INSTANCE over
# the whole run, and WORK_DIR/sim.log. A bench that fails still gives its
# activity, so only a simulator error or a missing SAIF fails here.
set -euo pipefail
work="$1"
netlist="$2"
top="$3"
instance="$4"
plusargs="$5"
shift 5
root="$(cd "$(dirname "$0")/.." && pwd)"
mkdir -p "$work"

# ------------------------------------------------------------------------------
# Cell models
# ------------------------------------------------------------------------------

# The kit models its RVT cells only. Each other flavour in the netlist gets a
# copy with the module names changed and the shared primitives left out.
# The kit's clock gate model is kept, so a gated clock toggles only while
# its enable is high.
cells="$FLOW_HOME/platforms/asap7/verilog/stdcell"
kit=("$cells"/asap7sc7p5t_*.v "$cells/empty.v")
for model in "${kit[@]}"; do
  test -f "$model" || { echo "workload sim: FAIL, no cell model $model"; exit 1; }
done
test -f "$netlist" || { echo "workload sim: FAIL, no netlist $netlist"; exit 1; }

models=("${kit[@]}")
flavours=$(grep -oE '\b[A-Za-z0-9]+_ASAP7_75t_(L|SL)\b' "$netlist" | sed -E 's/.*_//' | sort -u)
for flavour in $flavours; do
  sed -E -e '/^primitive\b/,/^endprimitive\b/d' \
      -e "s/\b(module[[:space:]]+[A-Za-z0-9_]+)_ASAP7_75t_R\b/\1_ASAP7_75t_$flavour/" \
      "${kit[@]}" > "$work/cells_$flavour.v"
  models+=("$work/cells_$flavour.v")
done

# ------------------------------------------------------------------------------
# Run
# ------------------------------------------------------------------------------

bench=()
for file in "$@"; do
  bench+=("$(cd "$root" && realpath "$file")")
done
printf '%s\n' "${models[@]}" \
    "$root/tb/models/fakeram7_256x256.sv" "$root/tb/models/fakeram_256x64.sv" \
    "$(realpath "$netlist")" "${bench[@]}" > "$work/workload.f"

# Registers start from random values, which reset then clears. Specify
# blocks are left out because the kit's cell models carry zero delays.
rm -f "$work/nets.saif"
status=0
# shellcheck disable=SC2086
timeout 900 poppy sim -f "$work/workload.f" --top "$top" -nospecify -initreg random:1 \
    --threads "${THREADS:-4}" --activity "$work/nets.saif" --activity-scope "$top.$instance" \
    $plusargs > "$work/sim.log" 2>&1 || status=$?
grep -E '^(BENCH|FIGURE)|error|fatal' "$work/sim.log" | head -20 || true

if [ "$status" -ne 0 ] && ! grep -q '^BENCH' "$work/sim.log"; then
  echo "workload sim: FAIL, poppy exit $status (see $work/sim.log)"
  exit 1
fi
test -s "$work/nets.saif" || { echo "workload sim: FAIL, no activity written (see $work/sim.log)"; exit 1; }
echo "workload sim: activity in $work/nets.saif"
