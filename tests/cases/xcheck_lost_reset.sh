#!/usr/bin/env bash
# =============================================================================
# xcheck_lost_reset.sh     Reset check against a result valid without reset
# =============================================================================

# Deliberate test bug: the output unit's valid flop loses its reset, so
# hom_valid is unknown after reset and the four-state check must fail.
set -uo pipefail
work="${1:-build/checks/cases/xcheck}"
mkdir -p "$work"
sed 's/valid_q <= 1.b0;/valid_q <= valid_q;/' rtl/fme_output.sv > "$work/fme_output.sv"
files=$(python3 -c "import json; print(' '.join(f for f in json.load(open('design.json'))['files'] if not f.endswith('fme_output.sv')))")
if tools/xcheck_sim.sh "$work/sim" $files "$work/fme_output.sv" > "$work/run.log" 2>&1; then
  echo "xcheck fault: not caught"
  exit 1
fi
grep -m1 'XCHECK FAIL' "$work/run.log"
echo "xcheck fault: caught"
