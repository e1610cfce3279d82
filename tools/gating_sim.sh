#!/usr/bin/env bash
# =============================================================================
# gating_sim.sh            Macro clock gating check in poppy
# =============================================================================

# Usage: gating_sim.sh WORK_DIR
# Every run of design.json's testbench, then keypoint traffic in test mode
# (tb/fme_tb_test_mode.sv), with the checker of tb/fme_tb_gating.sv bound
# into each macro model.
set -euo pipefail
work="$1"
mkdir -p "$work"

# The kit models its clock gates in RVT only; the design uses the LVT names.
sed 's/_ASAP7_75t_R\b/_ASAP7_75t_L/g' \
    "$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v" > "$work/seq_lvt.v"

# The revision cells are the kit's RVT tie cells
simple="$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SIMPLE_RVT_TT_201020.v"

# Sources, runs and period from design.json
python3 - "$work" <<'EOF'
import json, sys
design = json.load(open("design.json"))
bench = design["bench"]
with open(f"{sys.argv[1]}/files.f", "w") as files:
    files.write("\n".join(design["files"] + bench["files"] + ["tb/fme_tb_gating.sv"]) + "\n")
with open(f"{sys.argv[1]}/test_mode.f", "w") as files:
    models = [name for name in bench["files"] if name.startswith("tb/models/")]
    files.write("\n".join(design["files"] + models + ["tb/fme_tb_gating.sv", "tb/fme_tb_test_mode.sv"]) + "\n")
period = design["clocks"][0]["period_ns"]
with open(f"{sys.argv[1]}/runs.txt", "w") as runs:
    runs.write("".join(f"{run} +period_ns={period}\n" for run in bench["plusargs"]))
    runs.write(f"+seed=1 +period_ns={period}\n")
EOF

# Runs
failed=0
number=0
while read -r -a plusargs; do
  number=$((number + 1))
  log="$work/run$number.log"
  status=0
  timeout 300 poppy sim "$work/seq_lvt.v" "$simple" -f "$work/files.f" --top fme_tb -nospecify \
      --threads 1 --build-threads 1 "${plusargs[@]}" > "$log" 2>&1 || status=$?
  if [ "$status" -ne 0 ] || [ "$(tail -n 1 "$log")" != "BENCH PASS" ]; then
    echo "gating ${plusargs[*]}: FAIL, poppy exit $status"
    grep -m 5 -i 'error' "$log" || tail -n 5 "$log"
    failed=1
  else
    echo "gating ${plusargs[*]}: pass"
  fi
done < <(head -n -1 "$work/runs.txt")

# Keypoint traffic with test_mode high
log="$work/test_mode.log"
status=0
read -r -a plusargs < <(tail -n 1 "$work/runs.txt")
timeout 300 poppy sim "$work/seq_lvt.v" "$simple" -f "$work/test_mode.f" --top fme_tb_test_mode -nospecify \
    --threads 1 --build-threads 1 "${plusargs[@]}" > "$log" 2>&1 || status=$?
if [ "$status" -ne 0 ] || [ "$(tail -n 1 "$log")" != "BENCH PASS" ]; then
  echo "gating test_mode: FAIL, poppy exit $status"
  grep -m 5 -i 'error' "$log" || tail -n 5 "$log"
  failed=1
else
  echo "gating test_mode: pass"
fi

if [ "$failed" -ne 0 ]; then
  echo "GATING FAIL"
  exit 1
fi
echo "GATING PASS"
