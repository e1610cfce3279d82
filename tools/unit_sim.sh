#!/usr/bin/env bash
# =============================================================================
# unit_sim.sh              Unit testbench run in poppy
# =============================================================================

# Usage: unit_sim.sh WORK_DIR TOP FILES... [+PLUSARG...]
# The seed is UNIT_SEED (1 unless set). A run passes only when poppy exits 0
# and the testbench prints its own PASS line, so a crash, a timeout or a run
# that ends early fails.
set -euo pipefail
work="$1"
top="$2"
shift 2
seed="${UNIT_SEED:-1}"
mkdir -p "$work"

printf '%s\n' "$@" > "$work/$top.f"

echo "unit $top: seed $seed"
status=0
timeout 120 poppy sim -f "$work/$top.f" --top "$top" --seed "$seed" --threads 1 --build-threads 1 \
    > "$work/$top.log" 2>&1 || status=$?
cat "$work/$top.log"

if [ "$status" -ne 0 ]; then
  echo "unit $top: FAIL, poppy exit $status"
  exit 1
fi
if ! grep -q "^PASS $top" "$work/$top.log"; then
  echo "unit $top: FAIL, no PASS line"
  exit 1
fi
echo "unit $top: pass"
