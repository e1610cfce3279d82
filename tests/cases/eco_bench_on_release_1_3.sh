#!/usr/bin/env bash
# =============================================================================
# eco_bench_on_release_1_3.sh  Release 1.4 testbench on release 1.3 RTL
# =============================================================================

# The testbench patch is applied alone, so the RTL and model stay release
# 1.3's, and the replaced-snapshot test must fail on LIST_DROP there. The
# bench runs through sign-off on a configuration of its own, which names
# that copy and the one test.
set -uo pipefail
work="${1:-build/checks/cases/eco_release_1_3}"
test_args="+test=list_drop_replaced +seed=13"
run_name="run/test=list_drop_replaced,seed=13"

# -----------------------------------------------------------------------------
# Copy with the testbench patch only
# -----------------------------------------------------------------------------

rm -rf "$work"
mkdir -p "$work/src"
cp -r rtl model tb "$work/src/"
if ! patch -p1 -F0 --no-backup-if-mismatch -d "$work/src" < eco/tb.patch > "$work/patch.log" 2>&1; then
  cat "$work/patch.log"
  echo "release 1.3 bench: FAIL, eco/tb.patch does not apply"
  exit 1
fi

# -----------------------------------------------------------------------------
# Design file and configuration
# -----------------------------------------------------------------------------

python3 - "$work" "$test_args" <<'EOF'
import json
import sys

work, test_args = sys.argv[1], sys.argv[2]
design = json.loads(open("eco/design.json").read().replace("build/fme_eco/src/", work + "/src/"))
design["bench"]["plusargs"] = [test_args]
with open(work + "/design.json", "w") as out:
    json.dump(design, out, indent=2)
with open(work + "/bench.toml", "w") as out:
    out.write('include = "signoff/fme_eco.limits.toml"\n')
    out.write('design  = "%s/design.json"\n' % work)
    for macro in design["macros"]:
        out.write('\n[[macro]]\nname  = "%s"\nmodel = ["%s/src/tb/models/%s.sv"]\n' % (macro, work, macro))
EOF

# -----------------------------------------------------------------------------
# Run
# -----------------------------------------------------------------------------

signoff run "$work/bench.toml" --only bench --out "$work/signoff" > "$work/signoff.log" 2>&1
log="$work/signoff/bench/run.test=list_drop_replaced,seed=13.log"

if ! python3 - "$work/signoff/report.json" "$run_name" <<'EOF'
import json
import sys

report = json.load(open(sys.argv[1]))
items = {item["name"]: item for item in report["checks"]["bench"]["items"]}
item = items.get(sys.argv[2])
sys.exit(0 if item and item["status"] == "fail" and "BENCH FAIL" in item["text"] else 1)
EOF
then
  tail -5 "$work/signoff.log"
  echo "release 1.3 bench: FAIL, the test did not fail on release 1.3"
  exit 1
fi

# The failure must come from LIST_DROP, not from a crash or a time-out
if ! grep -m3 'FAIL.*LIST_DROP' "$log"; then
  echo "release 1.3 bench: FAIL, no LIST_DROP failure in $log"
  exit 1
fi
echo "release 1.3 bench: the test fails as it must"
