# Scilly-NLPC

Scilly-NLPC is the fiber nonlinearity precompensator of a coherent transponder
DSP. It corrects one 16-symbol quarter of a 64 GBd DP-16QAM transmitter word
by a first-order perturbation sum over 17 retained symbol pairs, one word per
cycle of a 1.0 GHz clock, with a constant latency of 9 cycles. It is built as
an ASAP7 hard macro from 16 copies of a hardened lane tile (`nlpc_tile`)
inside a top level (`nlpc_top`) that holds the window network, an AHB-Lite
slave with its clock crossing, the coefficient SRAM and its loader.

![Routed nlpc_top](doc/images/nlpc_top_routed.png)

*The routed top level of clean build 5 (run record 019), drawn by the
recipe of `make top-picture` from the final database of its second run
(commit 0f809f1): 534.6 x 267.3 um, lanes 0 to 15 in two rows of eight,
the SRAM at the east edge, M1 to M7 shown. The placed top of release 1.0
is in `doc/images/nlpc_top_placed.png` and the routed tile in
`doc/images/nlpc_tile_routed.png`.*

## Status

The figures below come from commit 0f809f1 (clean build 5, second run,
run record 019); the commits after it change documents and
`runs/signoff.csv` alone.

The RTL was mended after release 1.1 at commit 65a1e1a: the armed state
now ends at the edge that accepts a marker, so that no STATUS read shows
ARMED with SWAP_PENDING (interface, section 3.3; run record 019, section
1). The testbench checks every STATUS read for it and sweeps a marker
across a STATUS read, and fails on the RTL before the mend. `make
signoff` also judges the SLVT share on both levels' final databases
(run record 019, section 2). Release 1.1's layout is of the RTL before
the mend, so the block was laid out again by a full run of the flow,
clean build 5. The flow holds no ECO script or patch bound to one
layout, so none was set aside.

**The mended RTL is signed off at commit 0f809f1**: `make signoff` on
clean build 5's folder ended with `signoff_build: PASS`, SIGNOFF PASS at
`nlpc_tile` (28 passed) and at `nlpc_top` (30 passed, `record` among
them), and every own check passed: flat timing, the tile views and the
hand-off's tile views against flat timing, the scan shift in both
simulators, the four-state reset, the SLVT share of both levels, the IR
sum, power by corner and the hand-off (run record 019, section 3.3). The
first run of clean build 5, at de18b3c, had failed `record` at the top
on setup slack alone (+3.4 ps at SS, 20.8 ps below release 1.1's
figure, where 20 ps is allowed). Commit 0f809f1 added a setup step to
the final stage's same-footprint flavor swaps, RVT to LVT on the data
cells of paths under 20 ps of setup at SS while hold through each cell
stays at 10 ps; it swapped 21 cells on the loader's broadcast and reset
paths to lane 0 and gave +21.0 ps at SS. `runs/signoff.csv` was then
recorded from this build (run record 019, section 4). No release was
cut from it: release 1.1 remains the last release.

**Release 1.1** is commit cc25549, signed off on clean build 2 of commit
97cfe76: SIGNOFF PASS at `nlpc_tile` (28 passed) and `nlpc_top` (30
passed) in the recording and release runs, and every own check passed
(run record 017, sections 6 to 8). Clean builds 3 and 4 rebuilt release
1.1's design and flow from empty folders and gave the same databases
byte for byte, with SIGNOFF PASS at both levels (run records 017,
section 11, and 018, section 4). Release 1.1 rebuilt the top's clock
around a designed spine (specification, section 6.1); run records 016
and 017 hold the trials and builds.

**Release 1.0** is commit 24bd22d, signed off on a clean build at commit
6bee54c (run record 014). Releases stay buildable from their commits,
with their own integration notes there. The repository holds no release
tag.

| Figure | Specification or 1.1 target | Release 1.0 | Release 1.1: clean build 2 (97cfe76) | Clean build 5, second run (0f809f1) |
|---|---|---|---|---|
| `clk` mean arrival at the top's registers, SS / FF | at most 450 / 280 ps | 742.4 / 449.5 ps | 415.6 / 254.7 ps | 412.8 / 252.4 ps |
| Hold buffers at the top | at most 3,500 | 8,636 | 616 | 681 |
| Placed cells at the top | at most 20,000 | 25,525 | 17,109 | 17,204 |
| Clock tree buffers at the top | | 1,849 | 1,759 | 1,842 |
| Workload power at TT: top's cells / of it clock / block | all lower than 1.0 | 24.47 / 9.40 / 233.5 mW | 19.37 / 7.24 / 228.4 mW | 19.77 / 7.66 / 228.8 mW |
| Top setup, func, SS / TT / FF | met | +32.0 / +166.7 / +240.4 ps | +24.2 / +196.7 / +272.6 ps | +21.0 / +163.4 / +219.9 ps |
| Top hold, both modes, SS / TT / FF | met | +25.2 / +17.5 / +8.7 ps | +26.0 / +18.0 / +10.2 ps | +26.4 / +14.9 / +7.8 ps |
| Top port skew | at most 50 ps | 40.3 ps | 25.3 ps | 17.1 ps |
| Top clock-pin slew | at most 60 ps at TT | 36.7 ps | 37.3 ps | 47.5 ps |
| Top slew | at most 320 ps | 309.3 ps SS | 301.3 ps SS | 308.5 ps SS |
| Flat timing, setup SS / hold FF | met | +27.3 / +7.8 ps | +23.8 / +5.3 ps | +21.6 / +5.0 ps |
| Crossing-register skew, SS / FF | at most 30 ps | 27.2 / 24.8 ps | 27.3 / 22.5 ps | 28.8 / 22.9 ps |
| IR drop at the top | at most 2.5% | 1.395% | 1.388% | 1.390% |
| SLVT share, tile / top | at most 25% at each level | 0.2% / 0.0% | not measured on the final databases | 0.2% / 0.0% (41 of 25,144; 3 of 17,204 cells) |
| Scan shift of the top | pass, under its time-out | PASS, 69 min (Icarus) | PASS, 6 min (Verilator) | PASS, 6 min 23 s (Verilator); four-state PASS, 1 min 35 s |
| Sign-off of the top | SIGNOFF PASS | SIGNOFF PASS | SIGNOFF PASS in the recording and release runs | SIGNOFF PASS (30 passed, with `record`), and in the recording run |
| Sign-off of the tile | SIGNOFF PASS | SIGNOFF PASS | SIGNOFF PASS, and in the release run | SIGNOFF PASS, and in the recording run |

Clean build 5's second run meets every target of release 1.1 and every
limit. Against release 1.1 it has 3.2 ps less setup margin at SS
(+21.0 ps), 2.4 ps less hold margin at FF (+7.8 ps), 65 hold buffers
more, and 1.2 ps of room in the crossing skew at SS. Its first run, at
de18b3c, had the same figures but for setup (+3.4 ps at SS, +2.9 ps
flat) and the parts that it did not run (run record 019, section 3.1).
Release 1.0's SLVT share is that of run record 014.

Figures that rest on estimates: everything on the SRAM's paths and power,
whose kit view is typical only (derated by 10% for timing, and counted at
4 mW, or 6.8 mW in sign-off's power); power at SS and FF, which uses the
nominal RC extraction and the typical-corner activity.

## Hand-off

`make handoff` collects in `build/handoff`, with their SHA-256 sums: GDS,
LEF, routed netlists and SPEF of both levels; the tile's Liberty at SS and
FF with its comparison against flat timing; the top's constraints of modes
`func` and `shift` at SS and FF with every figure resolved, and the clock
arrivals they rest on; the pin order; and the flat timing reports.
`doc/integration.rst` tells how to place, clock, power and time the macro,
with the figures of clean build 5's second run (run record 019), whose
`make signoff` wrote the hand-off in its build folder.

## Open items

Sign-off's pending list (`signoff/pending`) has no row. The following are
open or listed as weaknesses.

- Setup margin: the loader's coefficient broadcast from the east column
  to lane 0 crosses the die on repeaters that placement and repair
  sized. The ECO repairs setup to 25 ps on global-route parasitics, and
  the routes and the three crossing passes after it move wires and clock
  arrivals. In clean build 5 this path kept +3.4 ps at SS (+2.9 ps flat)
  before the final stage's setup swaps and +21.0 ps (+21.6 ps flat) after
  them. The swaps are bounded by the LVT cells' speed and by hold through
  each cell; a path that they cannot bring to 20 ps is left as it is, and
  only `record` and the slack itself then judge it.
- The stage stamps count every project file named in a sourced Tcl
  file's text, comments included. `flow/nlpc_top/cross.tcl`, which the
  clock-tree stage sources, names `vt.tcl` in a comment, so a change to
  the final stage's script runs the top's flow again from the clock tree
  (about 2 hours 20 minutes). Narrowing the rule would change every
  stamp and rebuild both levels once; it was not done.

- A clean build's length depends on the machine: 4 hours 17 minutes for
  clean build 4, about six hours for clean build 3 on a slower one, and
  about 3 hours 35 minutes from the tile's synthesis to the end of the
  top's sign-off in clean build 5's first run (the top's flow 141
  minutes), and 2 hours 50 minutes for its second run from the top's
  clock tree.
  The largest share is the detailed router's work over the whole die in
  each of the top's five ECO and crossing passes, however few nets a
  pass changes (run record 017, section 12; run record 018, sections 3
  and 4). Bounding it would change the routing and needs a full build to
  judge; none was started.
- Crossing skew: closed in clean build 2 (27.3 ps at SS, 22.5 ps at FF,
  limit 30 ps), with 2.7 ps of room at SS, and in clean build 5 with
  1.2 ps (28.8 ps at SS). Builds A, B and clean build 1
  missed it (48.6, 35.1 and 40.6 ps); the cause and the fix are in run
  record 017, section 5. The flow's own estimate ran 2.6 to 4.0 ps below
  flat timing in every build.
- Delay chains: of the 801 balance buffers of build 1's clock stage, 667
  stand above registers on paths across the tile boundary and 65 above
  port registers alone, which the crossing and port skews need; 69 stand
  above registers with neither kind of path (run record 017, section 1).
  Trial H after the release took the chains off the 44 leaves with
  neither and was routed: 70 cells fewer, but setup at SS fell from
  +24.2 to +9.8 ps, because the loader's leaf then ran 70 ps ahead of its
  lane partners and hold repair padded the shared start of its nets (run
  record 017, section 10). The chains stay.
- The framer's inputs still take most of the hold cells (274 of 616 in
  clean build 2). Their hold need was read again (run record 017, section 3):
  the shorter insertion took 19 ps off the derates' share at FF, but the
  input capture's registers now sit 29.6 ps after the register that the
  input budget refers to (10.3 ps in release 1.0), because the balance sets
  them against the latest tile while the budget counts from the mean of
  all registers. Trial G after the release balanced the capture leaves to
  the mean: they came 12 ps nearer it at global route, and the framer's
  hold buffers fell only from 250 to 233, because the derates and the
  flow's hold margin alone exceed the pins' short data paths (run record
  017, section 9). The rule was not kept.
- The bound on `scan_en` and `test_mode` by the shift period in the flow's
  constraints has a written reason but no proof or testbench assertion,
  because the tester drives both pins; sign-off's constraints do not carry
  it.
- The four-state scan shift covers the tile's chain and the top's own
  three chains. The top-level buffers between the scan ports and the
  tiles on chains 0 to 15 are shifted only in the two-state Verilator run
  (run record 018).
- Mutants that survive: at the top, `scan_en` stuck at 0 in the clock
  gates' test enable, which shows only in a state that the specification
  leaves undefined (run record 007); in the tile, three control mutants
  (the valid flags' reset, `valid[3]` in the codes' copy enable and the
  reset term of the scale's gate enable), each of which by reasoning
  cannot reach the block's outputs, because the swap flags are reset with
  the valid flags, the top forwards a swap only with a valid word, and
  reset codes give a zero correction whatever the scale.

## Repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file; `nlpc_pkg.sv` holds the sizes and the pair table |
| `tb/` | top-level self-checking testbench |
| `model/` | Python reference model |
| `tests/cases/` | vectors generated by `tests/cases/gen_vectors.py`, and the SLVT check's bad input |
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
with `read_slang`, OpenROAD, OpenSTA, Verilator with g++, Icarus Verilog,
KLayout, ImageMagick and Python 3.

## Build and test

`make tile-final tile-views` builds the tile to GDS and writes the views
that the top's flow reads, with the clock windows of its ports.
`make top-final` builds the top to GDS: route, the two ECO passes of `make
top-eco` on the extracted routed database, the three crossing passes of
`make top-cross`, which set the registers on paths across the tile boundary
against their tile partners and route only the nets they change, and
same-footprint threshold-voltage swaps in the final stage. `make handoff`
collects the hand-off views in `build/handoff`, after `make flat-timing`
and `make tile-handoff-views check-tile-liberty-handoff`.

`make signoff` rebuilds every level from a clean checkout and runs, side by
side where they are independent (`scripts/signoff_build.sh`, logs in
`build/logs`), the sign-off command at both levels and the project's own
checks: flat timing, the tile views against flat timing, the IR sum, the
four-state reset, the scan shift through every chain, the four-state
shift of the tile's and the top's own chains, the SLVT share of both
levels' final databases (`make check-slvt-tile check-slvt-top`, at most
25%), workload power by corner, and the hand-off. It took 3 hours 18
and 3 hours 23 minutes at 8 threads for clean builds 1 and 2 of release
1.1 (run record 017), 4 hours 17 minutes for clean build 4 (run record
018), about six hours for clean build 3 on a slower machine, and about
five hours for release 1.0 (run record 014). Stages run again only when
the content of their inputs changes, and their stamps count paths from
the checkout, so a checkout laid anew at another path keeps them (builds stamped before commit 33ec624
run once more). `build/` may be a link to a cache folder. `make top-hold-report`
writes the top's cells by origin and its hold buffers by group.

The scan shift (`make check-scan`, `scripts/scan_shift.sh tile|top`)
writes each level's newest database as a netlist, traces its chains and
shifts random bits through every one of them from end to end, half of the
cycles with `test_mode` low. The top's netlist links the tile's under it,
so the 16 tile chains are shifted inside the top. The netlists run in
Verilator, which has two states, on cell models built from the kit's
Liberty functions. Functional inputs therefore take new random values every
cycle and every flip-flop starts at a random value, so that a chain output
that depends on anything else reads wrong bits. Nearly all of the top's run is Verilator's
build of the model, and the shift itself takes seconds. `--break` leaves one
flop out of a chain, and the check then fails.

The four-state scan shift (`make check-scan-x`, `scripts/scan_shift.sh
--four-state tile|top`), which `make check-scan` runs first, shifts the same
netlists in Icarus with every functional input and every flip-flop
unknown, so that nothing but the chain can give a known bit at a scan
output. A chain passes only if its first known bit comes out exactly its
length after the first bit shifted in and every later bit is the bit
sent. The tile's run shifts its one chain. The top's run replaces each
tile by a stub whose outputs are unknown, because Icarus took about an
hour with the tiles inside, and shifts the top's own three chains; the
16 chains through a tile are left to the Verilator run, and each stub
fails the run where the top gives its tile an unknown clock or scan
input. The two runs take about two and a half and one and a half
minutes. `--break` and `--x-leak` (one flop's scan enable moved to
`rst_n`) make it fail.

The test command, which CI runs (7 passed and 0 failed on a fresh clone of 285c863 with an empty HOME, in 8 minutes 28 seconds on an otherwise idle machine; later commits change documents alone):

```
make ci
```
