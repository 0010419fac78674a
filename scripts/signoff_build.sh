#!/usr/bin/env bash
# ============================================================================
# signoff_build.sh     The full sign-off build after the tile's views
# ============================================================================
#
# usage: scripts/signoff_build.sh   (run by 'make signoff', from the root)
#
# Runs the parts of the sign-off build that don't depend on each other side
# by side, each with its log in build/logs:
#
#   tile sign-off        signoff run signoff/nlpc_tile.toml
#   tile SLVT share      make check-slvt-tile on the tile's 6_final.odb
#   top                  make top-final top-bumps, the bump points compared
#                        with the committed ones, make check-slvt-top on the
#                        top's 6_final.odb, then, once the tile's sign-off,
#                        four-state check and scan shifts ended, side by side:
#     top sign-off       signoff run signoff/nlpc_top.toml
#     top scan shift     scripts/scan_shift.sh top, then with --four-state
#     flat timing        make flat-timing, make check-tile-liberty,
#                        make tile-handoff-views check-tile-liberty-handoff,
#                        then make handoff
#   four-state reset     make check-four-state (after the top's synthesis)
#   tile scan shift      scripts/scan_shift.sh tile, then with --four-state
#   IR sum, power        make check-ir-sum check-power-corners, once both
#                        sign-off runs ended
#
# Every part runs to its end whatever the others give; the script fails at
# the end if any part failed, and prints each part's time and last lines.
set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
logs=$root/build/logs
mkdir -p "$logs"
make=${MAKE:-make}
# Each part's make runs its own stages one after another
unset MAKEFLAGS MFLAGS MAKELEVEL

declare -A started ended status

# run NAME COMMAND...: runs the command with its output in build/logs/NAME.log
run() {
  local name=$1
  shift
  started[$name]=$(date +%s)
  echo "signoff_build: $name started at $(date +%H:%M:%S)"
  "$@" >"$logs/$name.log" 2>&1
  local rc=$?
  echo "signoff_build: $name ended at $(date +%H:%M:%S) with status $rc after $(( ($(date +%s) - started[$name]) / 60 )) min"
  echo "$rc" >"$logs/$name.status"
  return $rc
}

# wait_for NAME...: waits until each named part has ended
wait_for() {
  local name
  for name in "$@"; do
    while [ ! -f "$logs/$name.status" ]; do sleep 20; done
  done
}

top_branch() {
  run top_flow $make top-final top-bumps || return 1
  run top_bumps_committed git diff --exit-code signoff/nlpc_top.power.toml || return 1
  run slvt_top $make check-slvt-top
  # The top's sign-off, scan shift and flat timing take much memory
  # together. In a build from an empty folder the tile's parts have long
  # ended when the top's flow does, but where the top is already built
  # they would all start at once, and the out-of-memory killer stopped the
  # top's sign-off (run record 017, section 12). So the top's parts wait
  # for the tile's.
  wait_for signoff_tile four_state scan_tile scan_x_tile
  run signoff_top signoff run signoff/nlpc_top.toml --out build/signoff/nlpc_top &
  local p1=$!
  {
    run scan_top scripts/scan_shift.sh top build/verif/scan
    run scan_x_top scripts/scan_shift.sh --four-state top build/verif/scan_x_top
  } &
  local p2=$!
  {
    run flat_timing $make flat-timing
    run tile_liberty $make check-tile-liberty
    run tile_handoff_views $make tile-handoff-views
    run tile_liberty_handoff $make check-tile-liberty-handoff
    run handoff $make handoff
  } &
  local p3=$!
  wait $p1 $p2 $p3
}

rm -f "$logs"/*.status

# The top's synthesis first, so that the four-state check and the top's
# flow don't both start it
run top_synth $make top-synth

run slvt_tile $make check-slvt-tile
run signoff_tile signoff run signoff/nlpc_tile.toml --out build/signoff/nlpc_tile &
tile_signoff=$!
top_branch &
top=$!
run four_state $make check-four-state &
four=$!
{
  run scan_tile scripts/scan_shift.sh tile build/verif/scan_tile
  run scan_x_tile scripts/scan_shift.sh --four-state tile build/verif/scan_x_tile
} &
scan_tile=$!

wait $tile_signoff $top $four $scan_tile
run ir_sum $make check-ir-sum
run power_corners $make check-power-corners

# ----------------------------------------------------------------------------
# Summary
# ----------------------------------------------------------------------------

failed=0
echo
echo "signoff_build: summary"
for name in top_synth slvt_tile signoff_tile top_flow top_bumps_committed slvt_top signoff_top scan_top scan_x_top \
            flat_timing tile_liberty tile_handoff_views tile_liberty_handoff handoff \
            four_state scan_tile scan_x_tile ir_sum power_corners; do
  if [ ! -f "$logs/$name.status" ]; then
    echo "  $name: NOT RUN"
    failed=1
    continue
  fi
  rc=$(cat "$logs/$name.status")
  echo "  $name: status $rc"
  [ "$rc" = 0 ] || failed=1
done
echo
for name in signoff_tile signoff_top; do
  grep -E '^SIGNOFF ' "$logs/$name.log" 2>/dev/null | tail -1 | sed "s/^/  $name: /"
done
grep -E '^(FLAT|flat timing)' "$logs/flat_timing.log" 2>/dev/null | sed 's/^/  /'
grep -E '^(LIBERTY|tile liberty)' "$logs/tile_liberty.log" "$logs/tile_liberty_handoff.log" 2>/dev/null | sed 's/^/  /'
grep -E '^(SCAN|4STATE)' "$logs/scan_top.log" "$logs/scan_x_top.log" "$logs/scan_tile.log" \
  "$logs/scan_x_tile.log" "$logs/four_state.log" 2>/dev/null \
  | grep -E 'PASS$|FAIL' | sed 's/^/  /'
grep -H -E '^slvt_share: (PASS|FAIL)' "$logs/slvt_tile.log" "$logs/slvt_top.log" 2>/dev/null \
  | sed "s|^$logs/||; s/^/  /"
tail -3 "$logs/ir_sum.log" 2>/dev/null | sed 's/^/  /'
grep -E '^POWER' "$logs/power_corners.log" 2>/dev/null | sed 's/^/  /'
if [ $failed = 0 ]; then
  echo "signoff_build: PASS"
else
  echo "signoff_build: FAIL"
  exit 1
fi
