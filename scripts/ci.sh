#!/usr/bin/env bash
# ============================================================================
# ci.sh                Checks run on every landing
# ============================================================================
set -uo pipefail

cd "$(dirname "$0")/.."
out=build/ci
rm -rf "$out"
mkdir -p "$out"
export TMPDIR=/tmp

passed=0
failed=0
failures=()

# A signoff run passes here only with a verdict that is not FAIL or ERROR
judge() {
  local name=$1 log=$2 status=$3
  local verdict
  verdict=$(grep -E '^SIGNOFF (PASS|OPEN|PARTIAL|FAIL|ERROR)' "$log" | tail -1)
  if [ "$status" -eq 0 ] && [ -n "$verdict" ] && ! grep -qE '^SIGNOFF (FAIL|ERROR)' <<<"$verdict"; then
    passed=$((passed + 1))
    echo "ci: pass $name: $verdict"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "ci: FAIL $name (exit $status): ${verdict:-no verdict}"
    tail -40 "$log"
  fi
}

plain() {
  local name=$1 log=$2 status=$3
  if [ "$status" -eq 0 ]; then
    passed=$((passed + 1))
    echo "ci: pass $name"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "ci: FAIL $name (exit $status)"
    tail -40 "$log"
  fi
}

# Function checks of both levels, beside the flow
signoff run signoff/nlpc_top.toml --only lock,design,bench,coverage,mutants \
  --out "$out/top_function" >"$out/top_function.log" 2>&1 &
top_function=$!
signoff run signoff/nlpc_tile.toml --only lock,design,bench,mutants \
  --out "$out/tile_function" >"$out/tile_function.log" 2>&1 &
tile_function=$!

# Tile from synthesis to global placement, with the floorplan and scan checks
make ci-tile-place NUM_CORES=8 >"$out/tile_place.log" 2>&1
plain "tile flow to placement and floorplan checks" "$out/tile_place.log" $?

signoff run signoff/nlpc_tile.toml --early build/nlpc_tile/results/asap7/nlpc_tile/base/3_place.odb \
  --out "$out/tile_early" >"$out/tile_early.log" 2>&1
judge "nlpc_tile early" "$out/tile_early.log" $?

# The SLVT share script on its bad inputs
make check-slvt-bad >"$out/slvt_bad.log" 2>&1
plain "SLVT share check fails on bad inputs" "$out/slvt_bad.log" $?

# Top: synthesized netlist for its early checks
make top-synth NUM_CORES=4 >"$out/top_synth.log" 2>&1
plain "top synthesis" "$out/top_synth.log" $?
signoff run signoff/nlpc_top.toml --early build/nlpc_top/results/asap7/nlpc_top/base/1_2_yosys.v \
  --out "$out/top_early" >"$out/top_early.log" 2>&1
judge "nlpc_top early" "$out/top_early.log" $?

wait $top_function
judge "nlpc_top function" "$out/top_function.log" $?
wait $tile_function
judge "nlpc_tile function" "$out/tile_function.log" $?

echo "ci: ${failures[*]:-no failures}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
