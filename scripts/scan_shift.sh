#!/usr/bin/env bash
# ============================================================================
# scan_shift.sh        Scan shift simulation through every chain
# ============================================================================
#
# usage: scripts/scan_shift.sh [--four-state] [--break|--x-leak] [tile|top|both] [OUT]
#
# Each level's newest scan database (TILE_ODB and TOP_ODB override it) is
# written out as Verilog, built with Verilator and shifted. The top links
# the tile's netlist under it. --break leaves one flop out of chain 0 of the
# tile, or chain 16 of the top, in a copy of the netlist, so that the check
# can be seen to fail. --x-leak puts that flop's scan enable on the level's
# rst_n instead. SCAN_SEED (1 by default) seeds the random bits and the
# random start state. --four-state shifts in Icarus instead, with unknown
# inputs and flops.
set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
four_state=0
bad_input=none
while [ $# -gt 0 ]; do
  case $1 in
    --four-state) four_state=1 ;;
    --break)      bad_input=break ;;
    --x-leak)     bad_input=leak ;;
    *)            break ;;
  esac
  shift
done
levels=${1:-both}
out=${2:-$root/build/verif/scan}
[ $four_state = 1 ] && out=${2:-$root/build/verif/scan_x}
mkdir -p "$out"
cd "$root"

fail() {
  echo "SCAN FAIL: $*"
  exit 1
}

case $levels in
  tile) run_tile=1 ;;
  top)  run_tile=0 ;;
  both) run_tile=1; levels="tile top" ;;
  *)    fail "unknown level $levels" ;;
esac
[ $bad_input != none ] && [[ $levels == *top* ]] && run_tile=0

newest_odb() {
  local base=build/$1/results/asap7/$1/base
  for stage in 6_final 5_route 4_cts 3_place; do
    if [ -f "$base/$stage.odb" ]; then
      echo "$base/$stage.odb"
      return
    fi
  done
}

# ----------------------------------------------------------------------------
# Netlists and chains
# ----------------------------------------------------------------------------

write_netlist() {
  local odb=$1 netlist=$2
  [ -f "$odb" ] || fail "missing database ${odb:-of $(basename "$netlist" .v) under build/}"
  cat >"$out/write_$(basename "$netlist" .v).tcl" <<EOF
read_db $odb
write_verilog $netlist
EOF
  openroad -exit -no_init -threads 1 -no_splash "$out/write_$(basename "$netlist" .v).tcl" \
    >"$out/write_$(basename "$netlist" .v).log" 2>&1 || fail "write_verilog of $odb"
  [ -s "$netlist" ] || fail "no netlist from $odb"
  echo "scan_shift: $odb written as $netlist"
}

tile_odb=${TILE_ODB:-$(newest_odb nlpc_tile)}
write_netlist "$tile_odb" "$out/nlpc_tile.v"
python3 tests/scan/scan_chains.py "$out/nlpc_tile.v" nlpc_tile 1 "$out/nlpc_tile.hex" \
  || fail "tile chain trace"
tile_netlist=$out/nlpc_tile.v

if [[ $levels == *top* ]]; then
  top_odb=${TOP_ODB:-$(newest_odb nlpc_top)}
  write_netlist "$top_odb" "$out/nlpc_top.v"
  python3 tests/scan/scan_chains.py "$out/nlpc_top.v" nlpc_top 19 "$out/nlpc_top.hex" --tile "$out/nlpc_tile.hex" \
    --tiles "$out/nlpc_top.tiles.hex" || fail "top chain trace"
  [ "$(grep -c '^ *nlpc_tile ' "$out/nlpc_top.v")" = 16 ] || fail "the top netlist does not hold 16 tiles"
fi

case $bad_input in
  break) top_change=(--skip 16);       tile_change=(--skip 0) ;;
  leak)  top_change=(--leak 16 rst_n); tile_change=(--leak 0 rst_n) ;;
esac
if [ $bad_input != none ]; then
  if [[ $levels == *top* ]]; then
    python3 tests/scan/scan_chains.py "$out/nlpc_top.v" nlpc_top 19 "$out/broken.hex" --tile "$out/nlpc_tile.hex" \
      "${top_change[@]}" "$out/nlpc_top_broken.v" | grep -v ' stages, ' || fail "breaking chain 16"
  else
    python3 tests/scan/scan_chains.py "$out/nlpc_tile.v" nlpc_tile 1 "$out/broken.hex" \
      "${tile_change[@]}" "$out/nlpc_tile_broken.v" | grep -v ' stages, ' || fail "breaking the tile chain"
    tile_netlist=$out/nlpc_tile_broken.v
  fi
fi

# ----------------------------------------------------------------------------
# Models
# ----------------------------------------------------------------------------

libraries=(
  "$FLOW_HOME"/platforms/asap7/lib/NLDM/asap7sc7p5t_*_LVT_TT_*.lib*
  "$FLOW_HOME"/platforms/asap7/lib/NLDM/asap7sc7p5t_*_RVT_TT_*.lib*
  "$FLOW_HOME"/platforms/asap7/lib/NLDM/asap7sc7p5t_*_SLVT_TT_*.lib*
)
netlists=("$out/nlpc_tile.v")
[[ $levels == *top* ]] && netlists+=("$out/nlpc_top.v")
python3 tests/four_state/liberty_models.py "$out/cells.v" "${netlists[@]}" -- "${libraries[@]}" \
  || fail "cell models"

# Run-time copy of the kit's SRAM model without its specify block. The SRAM
# is not scanned.
kit_ram=$FLOW_HOME/platforms/asap7/verilog/fakeram_256x128.v
[ -f "$kit_ram" ] || fail "missing $kit_ram"
sed -e '/^ *specify/,/^ *endspecify/d' "$kit_ram" >"$out/fakeram_256x128.v"

# ----------------------------------------------------------------------------
# Shift
# ----------------------------------------------------------------------------

run_level() {
  local level=$1 top_netlist=$2
  local sources=("$out/cells.v" "$tile_netlist")
  local defines=()
  if [ "$level" = top ]; then
    sources+=("$out/fakeram_256x128.v" "$top_netlist")
    defines=(-DSCAN_TOP)
  fi
  rm -rf "$out/$level.obj"

  # Clock load cells leave their outputs open, so PINMISSING is let pass.
  # Every other warning stops the build, because a net with two drivers
  # shows only as a warning (MULTIDRIVEN) in two-state simulation.
  # The shift itself takes seconds, so the build skips Verilator's DFG pass
  # and C++ optimization, which took over half of the top's build.
  timeout 1800 verilator --binary --timing -j 2 "${defines[@]}" \
    --x-initial unique --x-assign unique -Wno-PINMISSING \
    -fno-dfg -MAKEFLAGS OPT_FAST=-O0 -MAKEFLAGS OPT_GLOBAL=-O0 \
    --top-module nlpc_scan_tb --Mdir "$out/$level.obj" -o "$level.sim" \
    "${sources[@]}" tests/scan/nlpc_scan_tb.sv >"$out/$level.build.log" 2>&1
  local status=$?
  [ $status = 0 ] || { tail -20 "$out/$level.build.log"; fail "$level build ended with status $status"; }

  timeout 1800 "$out/$level.obj/$level.sim" +chains="$out/nlpc_$level.hex" \
    +verilator+seed+${SCAN_SEED:-1} +verilator+rand+reset+2 >"$out/$level.sim.log" 2>&1
  status=$?
  grep '^SCAN' "$out/$level.sim.log" | tail -25
  [ $status = 0 ] || fail "$level simulation ended with status $status"
  grep -q '^SCAN FAIL' "$out/$level.sim.log" && fail "$level, see $out/$level.sim.log"
  grep -q '^SCAN PASS$' "$out/$level.sim.log" || fail "$level gave no verdict"
}

top_netlist=$out/nlpc_top.v
[ $bad_input != none ] && top_netlist=$out/nlpc_top_broken.v

if [ $four_state = 0 ]; then
  [ $run_tile = 1 ] && run_level tile ""
  [[ $levels == *top* ]] && run_level top "$top_netlist"
  echo "SCAN PASS"
  exit 0
fi

# ----------------------------------------------------------------------------
# Four-state shift
# ----------------------------------------------------------------------------

# The top's run replaces each tile by a stub with the tile's ports and
# unknown outputs, because Icarus took about an hour with the tiles inside.
# Chains through a tile are then left to the Verilator run, and only the
# top's own chains are checked. Each stub still fails the run where the top
# gives its tile an unknown clock or scan input, which the tile's own run
# holds known.
stub_tile() {
  local stub=$out/nlpc_tile_stub.v
  awk -v unknown="'x" 'BEGIN { print "`timescale 1ns/1ps" }
       /^module nlpc_tile *\(/ { inside = 1 }
       inside && /^ *$/ { exit }
       inside { print }
       inside && /^ *output/ { name = $NF; sub(/;$/, "", name); outputs[++count] = name }
       END {
         for (number = 1; number <= count; number++)
           print " assign " outputs[number] " = " unknown ";"
       }' "$out/nlpc_tile.v" >"$stub"
  grep -q 'assign scan_out = ' "$stub" || fail "no scan_out in the tile stub"
  cat >>"$stub" <<'EOF'

 // Scan inputs at each clock edge. Each port is tested alone, because in
 // Icarus an unknown test of their concatenation fired on known ports.
 reg reported = 1'b0;
 always @(posedge clk)
   if (!reported && ($isunknown(clk) || $isunknown(scan_en) || $isunknown(test_mode) || $isunknown(scan_in))) begin
     reported = 1'b1;
     nlpc_scan_x_tb.unknown_tile_inputs = nlpc_scan_x_tb.unknown_tile_inputs + 1;
     $display("SCAN %m: clk %b, scan_en %b, test_mode %b, scan_in %b at %0d ns",
              clk, scan_en, test_mode, scan_in, $time);
   end
endmodule
EOF
}

run_level_x() {
  local level=$1 top_netlist=$2
  local sources=("$out/cells.v")
  local defines=()
  local chains=(+chains="$out/nlpc_$level.hex")
  if [ "$level" = top ]; then
    stub_tile
    sources+=("$out/nlpc_tile_stub.v" "$out/fakeram_256x128.v" "$top_netlist")
    defines=(-DSCAN_TOP)
    chains+=(+tiles="$out/nlpc_top.tiles.hex")
  else
    sources+=("$tile_netlist")
  fi

  timeout 900 iverilog -g2012 "${defines[@]}" -o "$out/$level.x.sim" -s nlpc_scan_x_tb \
    "${sources[@]}" tests/scan/nlpc_scan_x_tb.sv >"$out/$level.x.build.log" 2>&1
  local status=$?
  [ $status = 0 ] || { tail -20 "$out/$level.x.build.log"; fail "$level four-state build ended with status $status"; }

  timeout 900 vvp -n "$out/$level.x.sim" "${chains[@]}" >"$out/$level.x.sim.log" 2>&1
  status=$?
  grep '^SCAN' "$out/$level.x.sim.log" | tail -60
  [ $status = 0 ] || fail "$level four-state simulation ended with status $status"
  grep -q '^SCAN FAIL' "$out/$level.x.sim.log" && fail "$level four-state, see $out/$level.x.sim.log"
  grep -q '^SCAN X PASS$' "$out/$level.x.sim.log" || fail "$level four-state gave no verdict"
}

[ $run_tile = 1 ] && run_level_x tile ""
[[ $levels == *top* ]] && run_level_x top "$top_netlist"
echo "SCAN X PASS"
