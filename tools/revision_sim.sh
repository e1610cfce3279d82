#!/usr/bin/env bash
# ==============================================================================
# revision_sim.sh          ID read of a gate-level netlist in poppy
# ==============================================================================

# Usage: revision_sim.sh WORK_DIR NETLIST EXPECTED_ID
# A run passes only when poppy exits 0 and the testbench prints its pass
# line, so a crash, a timeout or a run that ends early fails.
set -euo pipefail
work="$1"
netlist="$2"
expected="$3"
root="$(cd "$(dirname "$0")/.." && pwd)"
mkdir -p "$work"

# ------------------------------------------------------------------------------
# Cell models
# ------------------------------------------------------------------------------

# The kit models its RVT cells only. Each other flavour in the netlist gets a
# copy with the module names changed and the shared primitives left out.
cells="$FLOW_HOME/platforms/asap7/verilog/stdcell"
kit=("$cells"/asap7sc7p5t_*.v "$cells/empty.v")
for model in "${kit[@]}"; do
  test -f "$model" || { echo "revision sim: FAIL, no cell model $model"; exit 1; }
done
test -f "$netlist" || { echo "revision sim: FAIL, no netlist $netlist"; exit 1; }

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

# Specify blocks are left out because the kit's cell models carry zero delays
printf '%s\n' "${models[@]}" \
    "$root/tb/models/fakeram7_256x256.sv" "$root/tb/models/fakeram_256x64.sv" \
    "$(realpath "$netlist")" "$root/tests/revision/fme_revision_tb.sv" > "$work/revision.f"

echo "revision sim: $netlist, expecting $expected"
status=0
timeout 300 poppy sim -f "$work/revision.f" --top fme_revision_tb -nospecify \
    --threads "${THREADS:-4}" "+expect_id=$expected" > "$work/revision.log" 2>&1 || status=$?
grep -iE '^(ID read|REVISION)|error|fatal' "$work/revision.log" || true

if [ "$status" -ne 0 ]; then
  echo "revision sim: FAIL, poppy exit $status (see $work/revision.log)"
  exit 1
fi
if ! grep -q '^REVISION PASS' "$work/revision.log"; then
  echo "revision sim: FAIL, no pass line (see $work/revision.log)"
  exit 1
fi
echo "revision sim: pass"
