#!/usr/bin/env bash
# ============================================================================
# flat_excerpt.sh      Short excerpt of the flat timing reports
# ============================================================================
#
# usage: scripts/flat_excerpt.sh [FLAT_WORK]
#
# Prints each run's summary, the worst setup and hold path of each run
# (start, end and slack), and the crossing skew and boundary lines.
set -euo pipefail

flat=${1:-build/flat}
echo "# Excerpt of the flat timing reports in $flat, written by scripts/flat_excerpt.sh"
for run in func_slow func_fast shift_slow shift_fast; do
  dir=$flat/$run
  for file in summary.txt setup.rpt hold.rpt crossing_skew.txt boundary.txt; do
    [ -s "$dir/$file" ] || { echo "flat_excerpt: no $dir/$file" >&2; exit 1; }
  done
  echo
  echo "## $run"
  cat "$dir/summary.txt"
  for check in setup hold; do
    start=$(grep -m1 '^Startpoint:' "$dir/$check.rpt")
    end=$(grep -m1 '^Endpoint:' "$dir/$check.rpt")
    slack=$(grep -m1 'slack (' "$dir/$check.rpt" | awk '{print $1, $2, $3}')
    [ -n "$start" ] && [ -n "$end" ] && [ -n "$slack" ] || { echo "flat_excerpt: no path in $dir/$check.rpt" >&2; exit 1; }
    echo "$check: $start; $end; $slack"
  done
  cat "$dir/crossing_skew.txt" "$dir/boundary.txt"
done
