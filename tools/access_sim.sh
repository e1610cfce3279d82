#!/usr/bin/env bash
# =============================================================================
# access_sim.sh            Macro access and register load checks in poppy
# =============================================================================

# Usage: access_sim.sh WORK_DIR
# The runs of the extra bench in signoff/fme.toml that holds
# tb/fme_tb_access.sv, with its files, on design.json's RTL.
set -euo pipefail
work="$1"
mkdir -p "$work"

# The kit models its clock gates in RVT only; the design uses the LVT names.
sed 's/_ASAP7_75t_R\b/_ASAP7_75t_L/g' \
    "$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v" > "$work/seq_lvt.v"

# The revision cells are the kit's RVT tie cells
simple="$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SIMPLE_RVT_TT_201020.v"

python3 - "$work" <<'PYTHON'
import json, sys, tomllib
design = json.load(open("design.json"))
config = tomllib.load(open("signoff/fme.toml", "rb"))
benches = [bench for bench in config["extra_bench"] if "tb/fme_tb_access.sv" in bench["files"]]
if len(benches) != 1:
    sys.exit(f"expected one extra bench with tb/fme_tb_access.sv, found {len(benches)}")
with open(f"{sys.argv[1]}/files.f", "w") as files:
    files.write("\n".join(design["files"] + benches[0]["files"]) + "\n")
with open(f"{sys.argv[1]}/runs.txt", "w") as runs:
    runs.write("".join(f"{run}\n" for run in benches[0]["plusargs"]))
PYTHON

failed=0
number=0
while read -r -a plusargs; do
  number=$((number + 1))
  log="$work/run$number.log"
  status=0
  timeout 300 poppy sim "$work/seq_lvt.v" "$simple" -f "$work/files.f" --top fme_tb -nospecify \
      --threads 1 --build-threads 1 "${plusargs[@]}" > "$log" 2>&1 || status=$?
  if [ "$status" -ne 0 ] || [ "$(tail -n 1 "$log")" != "BENCH PASS" ]; then
    echo "access ${plusargs[*]}: FAIL, poppy exit $status"
    grep -m 5 -i 'error' "$log" || tail -n 5 "$log"
    failed=1
  else
    echo "access ${plusargs[*]}: pass"
  fi
done < "$work/runs.txt"

if [ "$failed" -ne 0 ]; then
  echo "ACCESS FAIL"
  exit 1
fi
echo "ACCESS PASS"
