#!/usr/bin/env bash
# ============================================================================
# four_state.sh        Icarus four-state reset check on the netlists
# ============================================================================
#
# usage: scripts/four_state.sh [--cut-reset] [OUT]
#
# --cut-reset ties the AHB slave's hresetn pin high in a copy of the top
# netlist, so that the check can be seen to fail. TILE_NETLIST and
# TOP_NETLIST name other netlists than the synthesized ones, such as the
# routed 6_final.v of each level.
set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cut_reset=0
if [ "${1:-}" = "--cut-reset" ]; then
  cut_reset=1
  shift
fi
out=${1:-$root/build/verif/four_state}
mkdir -p "$out"
cd "$root"

fail() {
  echo "4STATE FAIL: $*"
  exit 1
}

# ----------------------------------------------------------------------------
# Netlists and models
# ----------------------------------------------------------------------------

tile_netlist=${TILE_NETLIST:-build/nlpc_tile/results/asap7/nlpc_tile/base/1_2_yosys.v}
top_netlist=${TOP_NETLIST:-build/nlpc_top/results/asap7/nlpc_top/base/1_2_yosys.v}
for file in "$tile_netlist" "$top_netlist"; do
  [ -f "$file" ] || fail "missing $file"
done
grep -q '^module nlpc_tile *(' "$tile_netlist" || fail "no module nlpc_tile in $tile_netlist"
grep -q '^module nlpc_top *(' "$top_netlist" || fail "no module nlpc_top in $top_netlist"
grep -q '^module nlpc_tile\b' "$top_netlist" && fail "the top netlist defines nlpc_tile itself"
[ "$(grep -c '^ *nlpc_tile ' "$top_netlist")" = 16 ] || fail "the top netlist does not hold 16 tiles"

if [ $cut_reset = 1 ]; then
  cut=$out/nlpc_top_cut.v
  awk '/^  \\nlpc_ahb_slave\$nlpc_top\.u_ahb_slave  u_ahb_slave \(/ { inside = 1 }
       inside && /\.hresetn\(hresetn\)/ { sub(/\.hresetn\(hresetn\)/, ".hresetn(1'"'"'b1)"); cuts++ }
       inside && /\);/ { inside = 0 }
       { print }
       END { if (cuts != 1) exit 1 }' "$top_netlist" >"$cut" || fail "hresetn of u_ahb_slave not found to cut"
  top_netlist=$cut
  echo "four_state: hresetn of u_ahb_slave tied high in $cut"
fi

libraries=(
  "$FLOW_HOME"/platforms/asap7/lib/NLDM/asap7sc7p5t_*_LVT_TT_*.lib*
  "$FLOW_HOME"/platforms/asap7/lib/NLDM/asap7sc7p5t_*_RVT_TT_*.lib*
  "$FLOW_HOME"/platforms/asap7/lib/NLDM/asap7sc7p5t_*_SLVT_TT_*.lib*
)
python3 tests/four_state/liberty_models.py "$out/cells.v" "$tile_netlist" "$top_netlist" -- "${libraries[@]}" \
  || fail "cell models"

# Run-time copy of the kit's SRAM model: Icarus rejects its specify block, and
# its write ORs into the old word where the macro overwrites it
kit_ram=$FLOW_HOME/platforms/asap7/verilog/fakeram_256x128.v
[ -f "$kit_ram" ] || fail "missing $kit_ram"
ram_model=$out/fakeram_256x128.v
sed -e '/^ *specify/,/^ *endspecify/d' \
    -e 's/(wd_in) | (mem\[addr_in\])/wd_in/' "$kit_ram" >"$ram_model"
grep -q 'mem\[addr_in\] <= wd_in;' "$ram_model" || fail "SRAM model not corrected"

# ----------------------------------------------------------------------------
# Build and run
# ----------------------------------------------------------------------------

iverilog -g2012 -o "$out/sim" -s nlpc_x_reset_tb \
  "$out/cells.v" "$ram_model" "$tile_netlist" "$top_netlist" tests/four_state/nlpc_x_reset_tb.sv \
  >"$out/build.log" 2>&1 || { tail -20 "$out/build.log"; fail "build"; }

timeout 1200 vvp -n "$out/sim" >"$out/sim.log" 2>&1
status=$?
grep '^4STATE' "$out/sim.log" | head -20
[ $status = 0 ] || fail "vvp ended with status $status"
if grep -q '^4STATE FAIL' "$out/sim.log" || ! grep -q '^4STATE PASS$' "$out/sim.log"; then
  fail "see $out/sim.log"
fi
echo "4STATE PASS"
