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

The tile is signed off. The top level is routed to GDS but **not signed
off**, so the block as a whole is not signed off. The RTL is frozen at
4e06a93. Top figures come from the rebuilt top of run record 009 (flow of
commit 4f10297, ECO of the commits that follow it; databases of
2026-12-25 07:30), tile figures from run record 005, repeated at 41902bb.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Throughput | 16 symbols per cycle | 16 | bench, workload run |
| Latency | constant, at most 12 cycles | 9 | bench, workload run |
| Pair count | 14 to 28, nearest 413,000 cells | 17 | run record 001 |
| Tile cells | about 25,000 | 24,951 synthesized, 25,144 routed | run record 004 |
| Top cells | about 13,000 | 21,688 placed (9,472 synthesized; hold, clock balance and ECO buffers) | top sign-off, run record 009 |
| Total cells | about 413,000 | 423,992 placed (16 x 25,144 + 21,688); 382,992 logic cells by the sign-off count | run records 004, 009 |
| Tile utilization | 58% | 58.1% placed, 60.1% final | run record 004 |
| Tile sign-off | SIGNOFF PASS | SIGNOFF PASS (setup +24.6 ps SS, hold +4.4 ps FF, IR 0.34%) | run record 005, repeated at 41902bb |
| Die aspect | 2:1 | 2.0000 (534.6 x 267.3 um) | top sign-off, goals |
| Top setup, func, SS / TT / FF | met | -125.6 / +10.2 / +90.3 ps (in_valid to the input capture's clock-gate enables) | top sign-off, run record 009 |
| Top hold, SS / TT / FF | met | func +18.1 / +16.7 / +9.6 ps; shift -5.1 ps at FF (scan_in[0] to lane 0) | top sign-off, run record 009 |
| Top port skew | at most 50 ps | 33.0 ps at SS | top sign-off, run record 009 |
| Top clock-pin slew | at most 60 ps at TT | 50.9 ps | top sign-off, run record 009 |
| Top slew | at most 320 ps | 15 pins over at SS (worst 369.5 ps), 2 at TT | top sign-off, run record 009 |
| Top DRC, LVS, routing, crossings, equivalence, gate simulation, mutants | pass | pass (0 DRC, 0 router violations) | top sign-off |
| Top IR drop | 2.5% per rail | VDD 1.320%, VSS 1.387% | top sign-off |
| SLVT share | at most 25% per level | top 0.0% (of 21,705 cells), tile 0.2% | `scripts/slvt_share.py` on the routed databases |
| IR drop, top plus tile | 3% per rail | VDD 1.658%, VSS 1.716% | `make check-ir-sum` |
| Flat timing, SS and FF | met | setup -141.0 ps SS; hold -0.8 ps (func) and -7.5 ps (shift) at FF, at tile inputs | `make flat-timing`, run record 009 |
| Four-state reset, scan shift on routed netlists | pass | 4STATE PASS; SCAN PASS on the tile chain and all 19 top chains | `scripts/four_state.sh`, `scripts/scan_shift.sh`, run record 009 |
| Top sign-off | SIGNOFF PASS | SIGNOFF FAIL, 25 checks pass; with the pending list of this commit, clocks and ir pass and slack, electrical and record are open | full run and a run of those five checks, run record 009 |

## Open items

- Top setup at SS, -125.6 ps on 8 endpoints: `in_valid` to the enables of
  the input capture's ten clock gates. Splitting that gate along the south
  strip (which mended the port skew and the clock-pin slew) puts gates up
  to 280 um from the port, above their subtrees. Gates at the leaves, below
  the delay chains, would give the enable about 190 ps more; this needs the
  tree stage again (run record 009).
- Top hold in shift mode, -5.1 ps at FF on `scan_in[0]` to lane 0's tile:
  the ECO repairs hold in the functional mode only, in which the scan ports
  are false paths.
- Slew on 15 data pins at SS (2 at TT), nets that the ECO's second pass
  routed again after repairing them.
- Flat timing fails on the same setup paths and, at FF, by 0.8 ps (func)
  and 7.5 ps (shift) at two tile inputs; the tile views read them as met.
- The flow times `scan_en` and `test_mode` at 1 ns (its reports show
  -889.9 ps of setup on those nets) so that it buffers them; a budget at
  the shift period would let the flow's repair work on the real paths.
- The ECO routes every net again, since routing only the changed nets beside
  the old wires did not converge (run record 009).
- The top has more cells than planned (21,688 against 13,000), mostly hold
  buffers on the input ports, clock balance buffers and ECO buffers.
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

`make tile-final tile-views` builds the tile to GDS and writes its views,
`make top-final` builds the top to GDS (through `make top-route` and the
two ECO passes of `make top-eco` on the extracted routed database), and
`make handoff` collects the
hand-off views in `build/handoff`. `make signoff` rebuilds every level from
a clean checkout and runs the sign-off command and the project's own checks
(flat timing, IR sum, four-state reset, scan shift). Stages run again only
when the content of their inputs changes. `build/` may be a link to a cache
folder. `signoff run signoff/nlpc_top.toml -D top_work=FOLDER` judges a
top built in another work folder.

The test command, which CI runs (7 minutes 43 seconds on a fresh clone of
8bde129 with an empty HOME):

```
make ci
```
