#!/usr/bin/env bash
# =============================================================================
# fma_sticky_mutant.sh     FMA unit test against sticky and rounding faults
# =============================================================================

# Each fault is a copy of the FMA or of its testbench, changed by one sed
# line in the work folder. The unit test must pass on the real files and
# fail on every copy, each for the reason it was made for.
set -u
cd "$(dirname "$0")/../.."

work=$(realpath -m "${1:-build/checks/cases/fma}")
rtl=rtl/fme_fp32_fma.sv
bench=tb/unit/fme_fp32_fma_tb.sv
mkdir -p "$work"

passed=0
failed=0

# mutate NAME SOURCE SED_EXPRESSION: writes $work/NAME.sv, fails if unchanged
mutate() {
  sed "$3" "$2" > "$work/$1.sv"
  if cmp -s "$2" "$work/$1.sv"; then
    echo "$1: the sed line no longer matches $2"
    return 1
  fi
}

# expect pass|fail NAME LINE FMA BENCH
expect() {
  local wanted=$1 name=$2 line=$3 fma=$4 testbench=$5
  local log="$work/$name.log"
  local got=pass
  tools/unit_sim.sh "$work/$name" fme_fp32_fma_tb \
      rtl/fme_pkg.sv model/fme_model_pkg.sv rtl/fme_solver_lzc.sv "$fma" "$testbench" > "$log" 2>&1 || got=fail
  if [ "$got" = "$wanted" ] && grep -Eq -- "$line" "$log"; then
    passed=$((passed + 1))
    printf '%-18s %-4s as expected: %s\n' "$name" "$got" "$(grep -E -m1 -- "$line" "$log")"
  else
    failed=$((failed + 1))
    printf '%-18s %-4s, expected %s with a line matching "%s", see %s\n' "$name" "$got" "$wanted" "$line" "$log"
  fi
}

# -----------------------------------------------------------------------------
# Faults
# -----------------------------------------------------------------------------

# Final sticky bit tied low, so a value above a tie rounds as the tie
mutate sticky_low $rtl 's/s4_sticky       <= (below_guard < 8.d51);/s4_sticky       <= 1'"'"'b0;/' || failed=$((failed + 1))

# Addend bits shifted past the window are lost instead of kept as sticky
mutate window_sticky_low $rtl 's/s2_sticky    <= |addend_shifted\[24:0\];/s2_sticky    <= 1'"'"'b0;/' || failed=$((failed + 1))

# Ties round away from zero instead of to even
mutate ties_away $rtl 's/assign round_up = s4_guard & (s4_sticky | s4_fraction\[0\]);/assign round_up = s4_guard;/' || failed=$((failed + 1))

# Testbench whose far classes overlap the operands again, so the sticky bit
# alone decides too few cases
mutate overlap_bench $bench 's/uniform(25, 80) : uniform(81, 250)/uniform(0, 20) : uniform(0, 20)/g' || failed=$((failed + 1))

# -----------------------------------------------------------------------------
# Runs
# -----------------------------------------------------------------------------

expect pass good              '^PASS fme_fp32_fma_tb'              $rtl                        $bench
expect fail sticky_low        '^ERROR rtl far_addend'              "$work/sticky_low.sv"        $bench
expect fail window_sticky_low '^ERROR rtl far_addend'              "$work/window_sticky_low.sv" $bench
expect fail ties_away         '^ERROR rtl directed tie_even'       "$work/ties_away.sv"         $bench
expect fail overlap_bench     'far_addend: the sticky bit alone'   $rtl                        "$work/overlap_bench.sv"

echo "fma faults: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
