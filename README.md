# Scilly-NLPC

Scilly-NLPC is the fiber nonlinearity precompensator of a coherent transponder
DSP. It corrects one 16-symbol quarter of a 64 GBd DP-16QAM transmitter word
by a first-order perturbation sum over 17 retained symbol pairs, one word per
cycle of a 1.0 GHz clock, with a constant latency of 9 cycles. It is built as
an ASAP7 hard macro from 16 copies of a hardened lane tile (`nlpc_tile`)
inside a top level (`nlpc_top`) that holds the window network, an AHB-Lite
slave with its clock crossing, the coefficient SRAM and its loader.

![Routed nlpc_top](doc/images/nlpc_top_routed.png)

*The routed top level: 534.6 x 267.3 um, lanes 0 to 15 in two rows of eight,
the SRAM at the east edge, M1 to M7 shown (`make doc-images`). The placed
top is in `doc/images/nlpc_top_placed.png` and the routed tile in
`doc/images/nlpc_tile_routed.png`.*

## Status

Both levels are signed off: the tile (run record 005, repeated at 41902bb)
and the top (run record 011), each with SIGNOFF PASS from the full run of
the sign-off command in both modes at every corner. One target of the
specification that sign-off does not measure is **not met**: top and tile
registers on the crossing paths are up to 64.3 ps apart in their clock
arrival (at most 30 ps), though balanced on average and with setup and
hold met across the boundary, so the project's flat-timing check fails
(run record 011, section 6); three trials of closing it by ECO missed it
too (run record 012). The RTL is frozen at
4e06a93. Top figures come from the databases written by the flow of commit
9a3e539 (route stage of 4f10297, both ECO passes of 78cbecd as in run
record 010, and the final stage of 9a3e539 with its threshold-voltage
swaps; 2026-12-25 14:44) and the sign-off run on them; the flow of this
commit, with its crossing step off, gives the same databases byte for byte
(run record 012, section 6). Tile figures from run record 005, repeated at
41902bb.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Throughput | 16 symbols per cycle | 16 | bench, workload run |
| Latency | constant, at most 12 cycles | 9 | bench, workload run |
| Pair count | 14 to 28, nearest 413,000 cells | 17 | run record 001 |
| Tile cells | about 25,000 | 24,951 synthesized, 25,144 routed | run record 004 |
| Top cells | about 13,000 | 25,194 placed (9,472 synthesized; hold, clock balance, leaf clock gates and ECO buffers) | top sign-off, run record 011 |
| Total cells | about 413,000 | 427,498 placed (16 x 25,144 + 25,194); 382,992 logic cells by the sign-off count | run records 004, 010 |
| Tile utilization | 58% | 58.1% placed, 60.1% final | run record 004 |
| Tile sign-off | SIGNOFF PASS | SIGNOFF PASS (setup +24.6 ps SS, hold +4.4 ps FF, IR 0.34%) | run record 005, repeated at 41902bb |
| Die aspect | 2:1 | 2.0000 (534.6 x 267.3 um) | top sign-off, goals |
| Top setup, func, SS / TT / FF | met | +16.3 / +172.1 / +245.0 ps | top sign-off, run record 011 |
| Top setup, shift, SS / TT / FF | met | +788.1 / +857.5 / +891.8 ps | top sign-off, run record 011 |
| Top hold, func and shift, SS / TT / FF | met | +30.8 / +23.4 / +13.9 ps | top sign-off, run record 011 |
| Top port skew | at most 50 ps | 46.1 ps at SS (the output capture's earliest registers), 35.6 ps TT, 32.6 ps FF | top sign-off, run record 011 |
| Top clock-pin slew | at most 60 ps at TT | 35.2 ps | top sign-off, run record 011 |
| Top slew | at most 320 ps | 309.7 ps at SS at most (`u_output_capture/place6334/A`), 228.9 ps TT, 188.7 ps FF | top sign-off, run record 011 |
| Top DRC, LVS, routing, placement, crossings, equivalence, gate simulation, mutants | pass | pass (0 DRC of 258 rules, 0 router violations, 0 opens, every well tapped) | top sign-off, run record 011 |
| Top IR drop | 2.5% per rail | VDD 1.323%, VSS 1.393% | top sign-off, run record 011 |
| SLVT share | at most 25% per level | top 0.0% (2 of 25,211 cells), tile 0.2% | `scripts/slvt_share.py` on the routed databases |
| IR drop, top plus tile | 3% per rail | VDD 1.660%, VSS 1.722% | `make check-ir-sum` |
| Flat timing, SS and FF | met | setup +16.3 ps SS; hold +5.9 ps FF (func and shift) | `make flat-timing`, run record 011 |
| Clock skew of top and tile registers on crossing paths | at most 30 ps | **not met**: up to 64.3 ps at SS and 48.1 ps at FF (means +6.6 and -10.1 ps); three ECO trials reached 49.4 ps at best, with setup and slew misses, and were not taken | `make flat-timing`, run records 011 and 012 |
| Four-state reset, scan shift on routed netlists | pass | 4STATE PASS; SCAN PASS through the tile chain and all 19 top chains (0 wrong bits) | `scripts/four_state.sh`, `scripts/scan_shift.sh`, run record 011 |
| Top sign-off | SIGNOFF PASS | SIGNOFF PASS, 29 checks pass, 5 with nothing to judge; figures recorded in `runs/signoff.csv` | full run with `--record`, run record 011 |

## Open items

- Clock skew across the tile boundary: single pairs of a top register and
  a tile register on a crossing path are up to 64.3 ps apart at SS (the
  specification allows 30 ps), from lane 3's `coef_data` to the tile's
  gated coefficient shadow registers and from lane 15's `res_data` to the
  output capture. The tile's own registers spread over 42.5 ps and the
  top's port registers over 85.8 ps at SS, while the means agree within
  10.1 ps (run record 011, section 6). Three trials set the crossing
  registers against their tile partners in the ECO passes, from clock
  windows that the tile's view session now writes for each port; the best
  reached 49.4 ps, on a database that missed setup (-24.2 ps) and slew,
  because every ECO pass routes the clock nets again and moves arrivals by
  20 to 35 ps (run record 012). The step is in the flow but off
  (`NLPC_TOP_CROSS=1` turns it on); the signed-off layout stands.
- Small margins at the top: the earliest port registers lead the mean
  clock arrival by 46.1 ps at SS (limit 50 ps), the worst slew is 309.7 ps
  (limit 320 ps) and setup at SS is +16.3 ps. The last two misses of run
  record 010 were closed by threshold-voltage swaps in the final stage,
  which move no cell or wire; an ECO pass that routes the block again moves
  setup, hold and slew by up to about 30 ps (run record 010), more than
  these margins.
- The flow times `scan_en` and `test_mode` at 1 ns (its reports show
  -889.9 ps of setup on those nets) so that it buffers them; a budget at
  the shift period would let the flow's repair work on the real paths.
- The top has more cells than planned (25,194 against 13,000): hold
  buffers of the global-route stage and of the ECO (3,113 in its second
  pass), clock balance and delay buffers, 168 leaf clock gates, and slew
  and length buffers.
- In the build folder of these figures, the top's stage stamps from
  placement to routing were written with a thread-count variable that
  `flow/common/stage.py` no longer counts, and the place stamp is missing,
  so a plain `make top-final` there would run the top again from placement;
  the ECO and final stamps also predate the crossing step's code (off by
  default). A rebuild of the top from synthesis in an empty folder gave the
  same final DEF, netlist and parasitics (run record 011, section 7), and
  the ECO passes and final stage of the current flow, run again from the
  route stage, gave the same databases byte for byte (run record 012,
  section 6).
- One mutant survives: `scan_en` stuck at 0 in the top's test enable, which
  shows only in a state the specification leaves undefined (run record
  007).
- The locked limits give planned cell counts of 50,000 (tile) and 26,000
  (top), twice the specification's 25,000 and 13,000. This is listed in
  `signoff/pending`.

## Repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file; `nlpc_pkg.sv` holds the sizes and the pair table |
| `tb/` | top-level self-checking testbench |
| `model/` | Python reference model |
| `tests/cases/` | vectors generated by `tests/cases/gen_vectors.py` |
| `tests/four_state/`, `tests/scan/` | benches of the four-state reset and scan shift simulations |
| `constraints/` | SDC of each level, modes `func` and `shift` |
| `flow/` | OpenROAD-flow-scripts configuration and Tcl hooks per level |
| `signoff/` | sign-off configuration and locked limits |
| `scripts/` | the project's own checks |
| `doc/` | specification, interface, plan review, integration notes |
| `runs/` | run table and run records |

## Tools

The project needs the `signoff` command installed on the machine, which is
the project's sign-off: only its SIGNOFF PASS counts as signed off. It also
needs OpenROAD-flow-scripts in `$FLOW_HOME` with its ASAP7 platform, Yosys
with `read_slang`, OpenROAD, OpenSTA, Verilator, Icarus Verilog, KLayout,
ImageMagick and Python 3.

## Build and test

`make tile-final tile-views` builds the tile to GDS and writes its views
(and the clock windows of its ports for the top's crossing step),
`make top-final` builds the top to GDS (through `make top-route`, the
two ECO passes of `make top-eco` on the extracted routed database, and
same-footprint threshold-voltage swaps in the final stage; with
`NLPC_TOP_CROSS=1` the ECO passes and the final stage also set the
crossing registers against their tile partners, which run record 012
tried and did not take), and
`make handoff` collects the
hand-off views in `build/handoff`. `make signoff` rebuilds every level from
a clean checkout and runs the sign-off command and the project's own checks
(flat timing, IR sum, four-state reset, scan shift). Stages run again only
when the content of their inputs changes. `build/` may be a link to a cache
folder. `signoff run signoff/nlpc_top.toml -D top_work=FOLDER` judges a
top built in another work folder.

The test command, which CI runs (7 minutes 25 seconds, 6 passed and 0
failed, on a fresh clone of 0b53763 with an empty HOME):

```
make ci
```
