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
and the top (run record 013), each with SIGNOFF PASS from the full run of
the sign-off command in both modes at every corner, and the project's own checks pass,
flat timing among them with the clock skew across the tile boundary at
27.2 ps at most (30 ps allowed; run record 013). The top holds more cells
than planned (see the open items). The RTL is frozen at 4e06a93. Top
figures come from the databases written by the flow of commit ff45cba on
2026-12-26 (route stage and first two ECO passes those of run record 011,
three crossing passes and the final stage of ff45cba) and the sign-off run
on them; the flow of b827a95, run again, gives the same databases byte for
byte (run record 013, section 6). Tile figures from run record 005, repeated at 41902bb.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Throughput | 16 symbols per cycle | 16 | bench, workload run |
| Latency | constant, at most 12 cycles | 9 | bench, workload run |
| Pair count | 14 to 28, nearest 413,000 cells | 17 | run record 001 |
| Tile cells | about 25,000 | 24,951 synthesized, 25,144 routed | run record 004 |
| Top cells | about 13,000 | 25,525 placed (9,472 synthesized; hold, clock balance, leaf clock gates and ECO buffers) | top sign-off, run record 013 |
| Total cells | about 413,000 | 427,829 placed (16 x 25,144 + 25,525); 382,992 logic cells by the sign-off count | run records 004, 013 |
| Tile utilization | 58% | 58.1% placed, 60.1% final | run record 004 |
| Tile sign-off | SIGNOFF PASS | SIGNOFF PASS (setup +24.6 ps SS, hold +4.4 ps FF, IR 0.34%) | run record 005, repeated at 41902bb |
| Die aspect | 2:1 | 2.0000 (534.6 x 267.3 um) | top sign-off, goals |
| Top setup, func, SS / TT / FF | met | +32.0 / +166.7 / +240.4 ps | top sign-off, run record 013 |
| Top setup, shift, SS / TT / FF | met | +788.7 / +857.9 / +891.5 ps | top sign-off, run record 013 |
| Top hold, func and shift, SS / TT / FF | met | +25.2 / +17.5 / +8.7 ps | top sign-off, run record 013 |
| Top port skew | at most 50 ps | 40.3 ps at SS (the input capture's earliest registers), 32.4 ps TT, 28.9 ps FF | top sign-off, run record 013 |
| Top clock-pin slew | at most 60 ps at TT | 36.7 ps | top sign-off, run record 013 |
| Top slew | at most 320 ps | 309.3 ps at SS at most (`u_output_capture/place6334/A`), 274.1 ps TT, 258.4 ps FF | top sign-off, run record 013 |
| Top DRC, LVS, routing, placement, crossings, equivalence, gate simulation, mutants | pass | pass (0 DRC of 258 rules, 0 router violations, 0 opens, every well tapped) | top sign-off, run record 013 |
| Top IR drop | 2.5% per rail | VDD 1.323%, VSS 1.395% | top sign-off, run record 013 |
| SLVT share | at most 25% per level | top 0.0% (10 of 25,542 cells), tile 0.2% | `scripts/slvt_share.py` on the routed databases |
| IR drop, top plus tile | 3% per rail | VDD 1.661%, VSS 1.724% | `make check-ir-sum`, run record 013 |
| Flat timing, SS and FF | met | setup +27.3 ps SS; hold +7.8 ps FF (func and shift) | `make flat-timing`, run record 013 |
| Clock skew of top and tile registers on crossing paths | at most 30 ps | 27.2 ps at SS and 24.8 ps at FF at most (7,760 pairs out of the top, 640 back); 64.3 ps before the crossing passes | `make flat-timing`, run record 013 |
| Four-state reset, scan shift on routed netlists | pass | 4STATE PASS; SCAN PASS through the tile chain (run record 011) and all 19 top chains of this top (0 wrong bits) | `scripts/four_state.sh`, `scripts/scan_shift.sh`, run records 011 and 013 |
| Top sign-off | SIGNOFF PASS | SIGNOFF PASS, 29 checks pass, 5 with nothing to judge; figures recorded in `runs/signoff.csv` | full run with `--record`, run record 013 |

## Open items

- Small margins at the top: the worst slew is 309.3 ps at SS (limit
  320 ps), hold at FF is +8.7 ps at the top and +7.8 ps in flat timing,
  and the crossing registers' worst pair is 27.2 ps apart at SS (limit
  30 ps). The crossing passes route only what they change and moved the
  clock arrivals elsewhere by at most 3.9 ps (run record 013); a pass that
  routes the block again moves setup, hold and slew by up to about 30 ps
  (run records 010 and 013), more than these margins.
- The crossing step of the ECO also chains groups of registers that are
  already within 30 ps of their partners when a chain brings them nearer
  (11 groups in the second and third passes); a margin on its trigger
  would leave those cells out (run record 013).
- The crossing registers' windows, from the tile's view session, read up
  to 1.7 ps short of flat timing on three lane reset registers; the final
  stage aims at 26 ps to cover that (run record 013).
- The flow times `scan_en` and `test_mode` at 1 ns (its reports show
  -889.9 ps of setup on those nets) so that it buffers them; a budget at
  the shift period would let the flow's repair work on the real paths.
- The top has more cells than planned (25,525 against 13,000): hold
  buffers of the global-route stage and of the ECO (3,113 in its second
  pass), clock balance and delay buffers, 168 leaf clock gates, slew and
  length buffers, and the crossing passes' 324 delay buffers.
- In the build folder of these figures, the top's stage stamps from
  placement to routing were written with a thread-count variable that
  `flow/common/stage.py` no longer counts, and the place stamp is missing,
  so a plain `make top-final` there would run the top again from
  placement; the second ECO pass's stamp also predates its output's new
  name (`5_4_eco2.odb`). The crossing passes and the final stage were run
  in a scratch work folder from the signed-off second ECO pass of run
  record 011 (`make -o top-eco top-final`) and copied in with their stamps.
  A rebuild of the top from synthesis in an empty folder gave the same
  final DEF, netlist and parasitics as run record 010's (run record 011,
  section 7), and the first two ECO passes of commit 0b53763 gave the
  databases of run record 011 byte for byte (run record 012, section 6);
  the ECO script has since changed only in its incremental route mode and
  its crossing step, which those two passes do not use (they were not run
  again).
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
two ECO passes of `make top-eco` on the extracted routed database, the
three crossing passes of `make top-cross`, which set the registers on
paths across the tile boundary against their tile partners and route only
the nets they change, and same-footprint threshold-voltage swaps in the
final stage; `NLPC_TOP_CROSS=0` leaves the crossing passes out and gives
the flow of run record 011), and
`make handoff` collects the
hand-off views in `build/handoff`. `make signoff` rebuilds every level from
a clean checkout and runs the sign-off command and the project's own checks
(flat timing, IR sum, four-state reset, scan shift). Stages run again only
when the content of their inputs changes. `build/` may be a link to a cache
folder. `signoff run signoff/nlpc_top.toml -D top_work=FOLDER` judges a
top built in another work folder.

The test command, which CI runs (8 minutes 8 seconds, 6 passed and 0
failed, on a fresh clone of b827a95 with an empty HOME):

```
make ci
```
