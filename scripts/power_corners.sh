#!/usr/bin/env bash
# ============================================================================
# power_corners.sh     Workload power and supply current by corner
# ============================================================================
#
# usage: scripts/power_corners.sh [OUT]
#
# POWER_BUILD names another build folder than build/, POWER_THREADS the
# threads of each openroad session (2).
set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
out=${1:-$root/build/power}
build=${POWER_BUILD:-$root/build}
threads=${POWER_THREADS:-2}
flow_home=${FLOW_HOME:-/opt/orfs/flow}
mkdir -p "$out"
cd "$root"

fail() {
  echo "POWER FAIL: $*" >&2
  exit 1
}

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

tile_results=$build/nlpc_tile/results/asap7/nlpc_tile/base
top_results=$build/nlpc_top/results/asap7/nlpc_top/base
tile_views=${POWER_TILE_VIEWS:-$build/nlpc_tile/views}
for file in \
    "$tile_results"/6_final.{odb,spef,v} "$top_results"/6_final.{odb,spef,v} \
    "$tile_views"/nlpc_tile_{slow,typical,fast}.lib \
    "$build"/signoff/nlpc_{tile,top}/activity/activity.tcl "$build"/signoff/nlpc_{tile,top}/report.json \
    constraints/nlpc_{tile,top}.sdc; do
  [ -s "$file" ] || fail "missing $file"
done
command -v openroad >/dev/null || fail "no openroad on the path"

tiles=$(grep -c '^ *nlpc_tile ' "$top_results/6_final.v")
srams=$(grep -c '^ *fakeram_256x128 ' "$top_results/6_final.v")
[ "$tiles" -gt 0 ] && [ "$srams" -gt 0 ] || fail "no tile or no SRAM in $top_results/6_final.v"

# The specification's assumption for each SRAM, since the kit's model is a
# typical view alone
sram_mw=4.0

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------

# The flow's own lists, asked from both levels' settings: the top's lists
# hold no SLVT cells, and the top uses a few.
flow_print() {
  MAKEFLAGS= make --no-print-directory -s -C "$flow_home" \
    DESIGN_CONFIG="$root/flow/$1/config.mk" "print-$2" | sed 's/^[^:]*://'
}

sram_lib=$(flow_print nlpc_top NLPC_SRAM_LIB | tr -d ' ')
[ -s "$sram_lib" ] || fail "missing SRAM view '$sram_lib'"

corners="SS TT FF"
declare -A list=([SS]=WC [TT]=TC [FF]=BC)
declare -A view=([SS]=slow [TT]=typical [FF]=fast)
declare -A volts
for corner in $corners; do
  libraries=$out/libraries_$corner.txt
  { flow_print nlpc_tile "${list[$corner]}_NLDM_LIB_FILES"
    flow_print nlpc_top "${list[$corner]}_NLDM_LIB_FILES"; } \
    | tr ' ' '\n' | awk 'NF && !seen[$0]++' >"$libraries"
  for flavor in LVT RVT SLVT; do
    count=$(grep -c "_${flavor}_${corner}_nldm_" "$libraries")
    [ "$count" = 5 ] || fail "$count $flavor libraries at $corner in $libraries, 5 expected"
  done
  [ "$(grep -c . "$libraries")" = 15 ] || fail "other libraries than ASAP7 $corner in $libraries"

  # Supply voltage from the Liberty headers, the same in every library
  values=$(while read -r library; do
             [ -s "$library" ] || { echo "missing $library"; continue; }
             zcat -f "$library" | grep -m1 -o 'nom_voltage *: *[0-9.]*' | sed 's/.*: *//'
           done <"$libraries" | sort -u)
  [[ $values =~ ^[0-9.]+$ ]] || fail "no single supply voltage at $corner: $(echo $values)"
  volts[$corner]=$values
done

# ----------------------------------------------------------------------------
# Sessions
# ----------------------------------------------------------------------------

figure() {
  local value
  value=$(grep -o " $2=[-0-9.e+]*" "$1" | head -1 | cut -d= -f2)
  [[ $value =~ ^-?[0-9]+(\.[0-9]+)?(e[-+]?[0-9]+)?$ ]] || fail "no figure $2 in $1"
  echo "$value"
}

# One session at a time, tile first
declare -A power
for level in nlpc_tile nlpc_top; do
  if [ $level = nlpc_tile ]; then
    results=$tile_results
  else
    results=$top_results
  fi
  for corner in $corners; do
    run=$out/${level}_$corner
    rm -rf "$run"
    mkdir -p "$run"
    macro_libraries=""
    if [ $level = nlpc_top ]; then
      macro_libraries="$sram_lib $tile_views/nlpc_tile_${view[$corner]}.lib"
    fi
    echo "power: $level $corner started at $(date +%H:%M:%S)"
    POWER_LEVEL=$level POWER_CORNER=$corner POWER_OUT=$run \
      POWER_LIBRARIES=$out/libraries_$corner.txt POWER_MACRO_LIBRARIES="$macro_libraries" \
      POWER_ODB=$results/6_final.odb POWER_SPEF=$results/6_final.spef \
      POWER_SDC=$root/constraints/$level.sdc \
      POWER_ACTIVITY=$build/signoff/$level/activity/activity.tcl \
      timeout 1h openroad -no_splash -no_init -threads "$threads" -exit scripts/power_corners.tcl \
      >"$run/power.log" 2>&1
    status=$?
    grep '^POWER' "$run/power.log"
    [ $status = 0 ] || fail "$level $corner session ended with status $status (see $run/power.log)"
    [ -s "$run/summary.txt" ] || fail "$level $corner left no summary (see $run/power.log)"
    for key in total_mw internal_mw switching_mw leakage_mw clock_mw macro_mw; do
      power[$level,$corner,$key]=$(figure "$run/summary.txt" $key) || exit 1
    done
  done
done

# ----------------------------------------------------------------------------
# Block
# ----------------------------------------------------------------------------

# Each level's figures are of its own cells. The top's macros count apart,
# each tile with its own run and each SRAM at the assumed figure.
table=$out/power_corners.txt
{
  echo "Own cells of each level, without macros"
  printf '%-6s %-9s %9s %9s %9s %9s %9s %7s\n' corner level total_mw internal switching leakage clock_mw clock_%
  for corner in $corners; do
    for level in nlpc_tile nlpc_top; do
      awk -v corner=$corner -v level=$level -v total="${power[$level,$corner,total_mw]}" \
          -v internal="${power[$level,$corner,internal_mw]}" -v switching="${power[$level,$corner,switching_mw]}" \
          -v leakage="${power[$level,$corner,leakage_mw]}" -v clock="${power[$level,$corner,clock_mw]}" 'BEGIN {
        printf "%-6s %-9s %9.3f %9.3f %9.3f %9.3f %9.3f %7.1f\n", corner, level, total, internal, switching, leakage, clock, 100 * clock / total
      }'
    done
  done
  echo
  printf '%-6s %6s %9s %9s %9s %9s %9s %7s %9s\n' corner volts tile_mw top_cells sram_mw block_mw clock_mw clock_% block_mA
  for corner in $corners; do
    awk -v corner=$corner -v volts="${volts[$corner]}" -v tiles=$tiles -v srams=$srams -v sram_mw=$sram_mw \
        -v tile="${power[nlpc_tile,$corner,total_mw]}" -v tile_clock="${power[nlpc_tile,$corner,clock_mw]}" \
        -v cells="${power[nlpc_top,$corner,total_mw]}" -v top_clock="${power[nlpc_top,$corner,clock_mw]}" 'BEGIN {
      sram = srams * sram_mw
      block = cells + tiles * tile + sram
      clock = top_clock + tiles * tile_clock
      printf "%-6s %6.2f %9.3f %9.3f %9.3f %9.2f %9.2f %7.1f %9.1f\n", corner, volts, tile, cells, sram, block, clock, 100 * clock / block, block / volts
    }'
  done
  echo
  echo "block = top cells + $tiles x tile + $srams x SRAM at $sram_mw mW (an estimate), on VDD at the corner's voltage"
} >"$table"

# ----------------------------------------------------------------------------
# Typical corner against sign-off
# ----------------------------------------------------------------------------

signoff_figure() {
  python3 -c 'import json, sys; print(float(json.load(open(sys.argv[1]))["figures"][sys.argv[2]]))' "$1" "$2" \
    || fail "no $2 in $1"
}
tile_signoff=$(signoff_figure "$build/signoff/nlpc_tile/report.json" power_mw) || exit 1
top_signoff=$(signoff_figure "$build/signoff/nlpc_top/report.json" power_mw) || exit 1
top_macros=$(signoff_figure "$build/signoff/nlpc_top/report.json" macro_power_mw) || exit 1

# Sign-off counts each SRAM at its view's power as well as at the assumed
# figure, so the last line adds the view's power back.
{
  echo
  awk -v tile="${power[nlpc_tile,TT,total_mw]}" -v top="${power[nlpc_top,TT,total_mw]}" \
      -v macro="${power[nlpc_top,TT,macro_mw]}" -v tiles=$tiles -v srams=$srams -v sram_mw=$sram_mw \
      -v tile_signoff="$tile_signoff" -v top_signoff="$top_signoff" -v top_macros="$top_macros" 'BEGIN {
    block = top + tiles * tile + srams * sram_mw
    cells_signoff = top_signoff - top_macros
    printf "TT tile       %8.3f mW, sign-off %8.3f mW (%+.2f%%)\n", tile, tile_signoff, 100 * (tile / tile_signoff - 1)
    printf "TT top cells  %8.3f mW, sign-off %8.3f mW (%+.2f%%)\n", top, cells_signoff, 100 * (top / cells_signoff - 1)
    printf "TT block      %8.3f mW, sign-off %8.3f mW (%+.2f%%)\n", block, top_signoff, 100 * (block / top_signoff - 1)
    printf "TT block      %8.3f mW with the SRAM view'"'"'s %.3f mW, sign-off %8.3f mW (%+.2f%%)\n", block + macro, macro, top_signoff, 100 * ((block + macro) / top_signoff - 1)
  }'
} >>"$table"

cat "$table"
echo "POWER DONE: $table"
