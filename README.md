# Lusk-TDU

Lusk-TDU is the tile distribution unit of a GPU's binning rasterizer. Two
geometry pipes send binned primitive records over 44-bit valid/ready links,
eight bin slices store them per tile in SRAM, and a steal-and-retire scheduler
hands whole tiles to eight shader engines, which receive each tile's
primitive references in stamp order over credit-based ports. It is built in
ASAP7 at 900 MHz as a hardened slice, `tdu_slice` (8 copies, 5 SRAMs each),
under an L-shaped top, `lusk_tdu`.

![lusk_tdu, RTL of commit 5f56e90, final layout](runs/lusk_tdu_5f56e90_final.png)

*`lusk_tdu` on the RTL of commit `5f56e90` after the finish stage, in the
build of `3f65f66`: eight slices (grey) in the L, the top's own logic in
slot A2 and the column gap, pins on the south and west edges and at the
notch.*

## Status

**The RTL is frozen at commit `5f56e90`, and it is not signed off as a
whole: in `make signoff` from a clean clone of commit `3f65f66`
(`runs/rtl_5f56e90_build2.rst`), `tdu_slice`, `tdu_slice_eco` and
`lusk_tdu` are SIGNOFF PASS with `--record` and pass the project's
checks, and the top's late change, `lusk_tdu_eco`, has not been laid out
to its end; the next build, from a clean clone of commit `f7a6277`
(`runs/rtl_5f56e90_build3.rst`), repeated the slice's sign-off and the
top's route with the same figures and stopped before the late changes. The last layout finished and signed off in all four
revisions is release 1.1, commit `a0b5b88`, whose RTL is the one before
these mends.** Commit `5f56e90` mends two faults of the RTL of release
1.1: binning lost cycles of pipe 1 when both pipes needed a block in one
slice (the free list now gives two blocks per cycle and each pipe's pair
buffer holds four entries), and `STATUS.idle` read 1 between a batch's
markers and its drain. Commit `5675ff6` bounds `presetn` to the APB
outputs and its synchronizer by 1.111 ns from the pin in the constraints
of both top revisions. The bench's `dwell`, `next_batch`, `random` and
`errors` runs gained the cases that fail on the former RTL (Lusk-TDU
Specification, Tables 31 and 34), and `make check-reset-bound` judges the
reset bound (the reserved read bits, which synthesis ties low, pass as
constants traced to their tie cells).

The build of `3f65f66` ran every stage from synthesis in an empty build
folder, from 00:43 on 30 December, with `SIGNOFF_JOBS=3
SIGNOFF_CORES=10 SLICE_THREADS=14 SLICE_ECO_THREADS=4
TOP_LAYOUT_THREADS=12`. Its state:

| Revision | State in the build of `3f65f66` | Figures (sign-off) |
|---|---|---|
| `tdu_slice` | GDS and views; `signoff run --record`: **SIGNOFF PASS**, 28 checks; `make checks` all pass | setup +23.2 ps, hold +5.7 ps, IR 0.408%; clock slew 65.7 ps, skew 58.0 ps at SS (checks) |
| `tdu_slice_eco` | GDS and views; `signoff run --record`: **SIGNOFF PASS**, 29 checks; `make check-eco-changes` passes (186 of 39,291 instances, 0.47%); `make checks` all pass | setup +14.1 ps, hold +2.0 ps at 10 ps, IR 0.409%; clock slew 65.7 ps, skew 56.9 ps at SS, hold buffers 4.3% (checks) |
| `lusk_tdu` | GDS and views; `signoff run --record`: **SIGNOFF PASS**, 29 checks; `make checks` all pass, the reset bound among them | setup +41.6 ps at SS, hold +4.2 ps at FF, IR 0.833%, 32,017 cells, 4,334.9 um2; clock slew 59.2 ps at SS, flat skew 90.8 ps at SS and 63.5 ps at FF, flat setup +23.2 ps, flat hold +25.1 ps at SS and +4.2 ps at FF, hold buffers 4.2% (checks) |
| `lusk_tdu_eco` | not finished: the late change starts after the top's sign-off run and takes about two and a half hours, and its sign-off about one more | |

The `tdu_slice`, `tdu_slice_eco` and `lusk_tdu` rows of
`runs/signoff.csv` are this build's `--record` rows; the
`lusk_tdu_eco` rows there are still release 1.1's.

The bound of `presetn` is met on the top's layout: sign-off's slack item
passes with it in the constraints, and `make check-reset-bound` reads a
worst slack of 251.5 ps (at `apb_rdata[7]`) against 1.111 ns from the
pin over the 19 APB outputs with a path from `presetn` and 1,097.4 ps at
its synchronizer; the 16 reserved read bits are tied low and have no
path. `rst_n` is met to its outputs and synchronizer with at least
234.8 ps.

The die-area goals of the locked limits are those of this RTL freeze:
16,400 um2 for the slice, whose die at the specification's 54% utilization
is 205.2 x 79.92 um (16,399.6 um2), and 233,000 um2 for the top, whose L
is 426.4 x 528.4 um (225,300 um2). Both are met, and `signoff/pending` is
empty.

The slice's late change splits, in later rounds, the data nets and output
ports still over the margin's limit on each route's extraction, as the
top's does: on this slice the second round split ten nets and the third
found none.

Open:

- **Top's late change of the RTL of `5f56e90`**: not laid out to its end
  in any build that still exists, so `lusk_tdu_eco` has no sign-off and
  the present RTL is not signed off. It was started at 05:50 in the
  build of `3f65f66`; `make signoff` in that build folder, if the folder
  is kept, keeps the three finished revisions by content and runs it
  again with its sign-off (about three and a half hours).
- **Late-change stamp name**: `make checks` run with `OUT` set to a late
  change's folder warns "overriding recipe" for `stamps/eco.hash` and
  `7_final.odb`, since the flow's own repair stage and finish stage name
  their stamp and database the same; the checks build neither, so no
  recipe runs, but the names clash.
- **Third repair round of the base**: it found no slow net in any build,
  that of `3f65f66` among them, so its split has run in no build (design
  review P22).
- **Slice pins' delay steps**: a delay cell at a slice clock pin adds 29
  to 35 ps (a 33 ps step), so the balance can leave a slice's pin up to
  about 16 ps from its target. A finer step (resizing the branch's last
  cell) is not written.
- **Mutant survivor compared, not proved**: `tdu_free_list` line 122
  changes no output in any cycle of the bench's runs by `make
  mutant-outputs` on the RTL of `5f56e90` (all seven listed mutants equal
  the RTL in every cycle of 30 runs; `CHECK PASS`), but no proof covers it.

## Release 1.1

**Release 1.1 was commit `a0b5b88`**, the last release signed off. Its
RTL is that of commit `30929fe`, before the mends of commit `5f56e90`, and
its constraints bound `presetn` to its synchronizer only, so its figures
below describe that design and not the present one. It was built by `make signoff
SIGNOFF_JOBS=3 SIGNOFF_CORES=10` from a clean clone of that commit
(`runs/release13_build.rst`, 4 h 25 min), which ended "signoff: every
step passed": all four revisions SIGNOFF PASS (`signoff run --record`)
with every project check, and both top revisions meet the two clock
targets that release 1.0 missed. `signoff/pending` is empty. Release 1.0
(commit `729239c`, below) signed off all four revisions with those two
targets open.

Stages kept by content in the build of `a0b5b88`: its build folder,
outside the repository, was the one of the builds of `24e32de` and
`a359b79`. The slice's layout and views and the top's stages from
synthesis through the repair stage, finish and views were kept, since the
content of their inputs was unchanged (built there by the build of
`24e32de` and, for the top's stages through detailed route, by run 25,
commit `ebc1e96`). The slice's late change was kept from the build of
`a359b79`: its content stamp is new in `a0b5b88`, so it was written in
the clone before the build, from the inputs at that commit, none of
which changed since `a359b79` (`runs/release13_build.rst` says how). The
top's late change, every sign-off run, every project check and the
hand-off folders ran in the build. `runs/signoff.csv` holds that build's
`--record` rows.

| Revision | Sign-off (whole run, `--record`), build of `a0b5b88` | Project checks |
|---|---|---|
| `tdu_slice` | **SIGNOFF PASS**, 28 checks (setup +46.4 ps, hold +2.7 ps, IR 0.364%) | all pass |
| `tdu_slice_eco` | **SIGNOFF PASS**, 29 checks (setup +49.9 ps, hold +1.4 ps at 10 ps, IR 0.366%) | all pass; 62 changed instances, 0.19% |
| `lusk_tdu` | **SIGNOFF PASS**, 29 checks (setup +18.7 ps, hold +18.2 ps, IR 0.879%) | all pass (clock slew 57.1 ps, flat skew 59.6 ps at SS) |
| `lusk_tdu_eco` | **SIGNOFF PASS**, 30 checks (setup +6.4 ps, hold +9.1 ps at 10 ps, data-net slew 101.1 ps, IR 0.864%) | all pass (clock slew 56.4 ps, flat skew 60.5 ps at SS); 698 changed instances, 2.08% |

**What changed since release 1.0.** The top's clock tree is built to a
plan (Lusk-TDU Specification, section 4.6): a `BUFx16f` at the `clk` pin
drives a slice trunk down and up the column gap and along the channels,
with repeaters at planned places (every 60 um on the spine, 45 um on the
branches, from the clock layers' resistance and capacitance and 65 ps at
SS), and a register root that holds the top's registers back to the
slices' internal delay; the south engine ports get a tree of their own
below a spine. The tree is balanced on global-route parasitics at the
tree stage and again on extracted wires in the repair stage; the old
leaf moves are gone. Sign-off's clock-slew item at TT led to a 60 um wire
split in the tree stage, and a repair-stage detour to a third repair
round for slow data nets (runs 24 and 24b, `runs/top_r24_route.rst`).
The top's late change splits slow data nets in rounds, each on the
extraction of the route before it, until one finds nothing to split
(four rounds split in the build of `a0b5b88`, the fifth found nothing).
The slice and both slice revisions are unchanged. The mutant survivors of
release 1.0 have new bench checks, proofs or an output comparison
(specification, section 9.2).

![lusk_tdu core clock tree at the tree stage, run 25](runs/lusk_tdu_r25_tree.png)

*The core clock tree at the tree stage of run 25, the build of
`24e32de`: trunk red, the tree builder's register tree green, the south
tree orange, balance cells blue, slices grey.*

The figures below come from the build of commit `a0b5b88` (release
1.1); the slice's revisions and the top's base read the same in the
builds of `24e32de` and `a359b79`.

| Target (specification) | Limit | Measured | Run |
|---|---|---|---|
| Setup at SS, 5% OCV, 30 ps uncertainty, slice | slack >= 0 | +46.4 ps (base), +49.9 ps (ECO) | build of `a0b5b88`, sign-off |
| Hold at SS and FF, slice | slack >= 0 | +2.7 ps at 5 ps uncertainty (base), +1.4 ps at 10 ps (ECO) | build of `a0b5b88`, sign-off |
| Setup, top | slack >= 0 | +18.7 ps (base), +6.4 ps (ECO) | build of `a0b5b88`, sign-off |
| Hold, top | slack >= 0 | +18.2 ps at 5 ps uncertainty (base), +9.1 ps at 10 ps (ECO), on the slices' views | build of `a0b5b88`, sign-off |
| Setup and hold across both levels (flat) | slack >= 0 | base: setup +18.7 ps at SS; hold +11.1 ps at SS, +2.7 ps at FF. ECO (10 ps hold uncertainty): setup +6.4 ps at SS; hold +17.1 ps at SS, +2.2 ps at FF | build of `a0b5b88`, `make checks` |
| Data-net transition | 150 ps (110 ps ECO) | slice: worst 109.4 ps at SS in the ECO; top: 116.5 ps at SS (base), 101.1 ps at SS at `_29945_/B` (ECO; 122.6 ps on one net in the build of `a359b79`, 176.9 ps on four in the build of `24e32de`) | build of `a0b5b88`, sign-off |
| Clock-net transition | 80 ps at every tree pin | slice 69.1 ps (base), 69.0 ps (ECO); top 57.1 ps at SS and 48.3 ps at FF (base), 56.4 ps at SS and 49.9 ps at FF (ECO) | build of `a0b5b88`, `make checks` |
| Core-clock skew across both levels | 100 ps | slice alone 36.9 ps (base), 37.1 ps (ECO); top 59.6 ps at SS and 47.2 ps at FF (base), 60.5 ps at SS and 47.7 ps at FF (ECO) | build of `a0b5b88`, `make checks` |
| Slice utilization | 54% | 53.9% at floorplan | build of `a0b5b88`, `make checks` |
| Top channels | at most 12 um | 8.1 to 11.2 um | build of `a0b5b88`, `make checks` |
| SLVT share | at most 32% of cells | 0.4% slice (both revisions), 1.4% top (base), 1.6% top (ECO) | build of `a0b5b88`, `make checks` |
| Hold buffers | under 10% of cell area | 4.4% slice (both revisions), 3.4% top (both revisions) | build of `a0b5b88`, `make checks` |
| Changed instances, late change | at most 3% | slice 0.19% (62 of 32,595: 45 added, 14 resized, 3 moved); top 2.08% (698 of 33,512: 645 added, 42 resized, 11 moved) | build of `a0b5b88`, sign-off's frozen figures |
| Static IR drop, slice share | 1% | 0.349% VDD, 0.364% VSS (base); 0.350%, 0.366% (ECO) | build of `a0b5b88`, sign-off |
| Static IR drop, top share | 2% | 0.832% VDD (5.24 mV at `u_slice0`), 0.879% VSS (base); 0.832% VDD, 0.864% VSS (ECO) | build of `a0b5b88`, sign-off |
| DRC | no class beyond a stock block's | none in any of the four revisions | build of `a0b5b88`, sign-off |
| `drain_refs_per_cycle` | at least 7.0 | 7.946 | build of `a0b5b88`, bench, workload |
| `bin_stall_cycles` | 0 | 0 | build of `a0b5b88`, bench, workload |
| `first_ref_cycles` | at most 10 | 9 | build of `a0b5b88`, bench, latency |
| Slice cells | 48,000 in the limits | 27,089 synthesized with buffers, 32,595 placed (base), 32,640 (ECO) | build of `a0b5b88`, sign-off |
| Top cells | 30,000 in the limits | 22,906 synthesized, 33,512 placed (base), 34,157 (ECO) | build of `a0b5b88`, sign-off |
| Mutants caught, all logic and control | 85% and 70% | slice 27 of 30 and 18 of 20; top 29 of 30 and 16 of 20 | build of `a0b5b88`, sign-off |

## Release 1.0

**Release 1.0 was commit `729239c`**, built the same way
(`runs/release_build.rst`, section 6). It signed off all four revisions,
and `make signoff` ended "not signed off, 6 open items": the project's
clock-slew, flat-skew and targets checks of both top revisions, which
the build of commit `24e32de` passes. Its figures, for comparison:

| Revision | Sign-off (whole run, `--record`), release 1.0 | Project checks, release 1.0 |
|---|---|---|
| `tdu_slice` | **SIGNOFF PASS**, 28 checks (setup +46.4 ps, hold +2.7 ps, IR 0.364%) | all pass |
| `tdu_slice_eco` | **SIGNOFF PASS**, 29 checks (setup +49.9 ps, hold +1.4 ps at 10 ps, IR 0.366%) | all pass; 62 changed instances, 0.19% |
| `lusk_tdu` | **SIGNOFF PASS**, 29 checks (setup +21.0 ps, hold +18.0 ps, IR 0.888%) | clock slew 100.3 ps at 9 pins and flat skew 120.8 ps at SS fail; hold buffers 5.8% |
| `lusk_tdu_eco` | **SIGNOFF PASS**, 30 checks (setup +11.8 ps, hold +9.6 ps at 10 ps, IR 0.879%) | clock slew 105.9 ps at 10 pins and flat skew 115.9 ps at SS fail; 594 changed instances, 1.66% |

## Tools

The project needs the installed tools and nothing else: the `signoff`
command (the project's sign-off), Yosys with `read_slang`, SymbiYosys
with Z3, OpenROAD, Verilator, Icarus Verilog, KLayout, and the ASAP7
platform of the installed OpenROAD flow (`$FLOW_HOME/platforms/asap7`). `make model` also needs the
Debian package `rumur`.

## Use

| Command | Does |
|---|---|
| `make ci` | The test command (920 s for a clean clone of commit 24e32de here, beside the layout build of that commit): bench, coverage and mutants at both levels, the slice flow to placement with its floorplan check, the ECO abstract check on its inputs in tests/cases, and early sign-off of both levels |
| `make DESIGN=tdu_slice synth floorplan pdn place cts route finish views` | The slice's stages, each from the previous database (`build/tdu_slice/`) |
| `make top-synth ... top-route top-eco top-finish` | The same for the top (`build/lusk_tdu/`); `top-eco` repairs clock slew, slew, setup and hold on the routed database |
| `make slice-eco slice-eco-views` | The late change on a copy of the routed slice (`build/tdu_slice_eco/`), with its views |
| `make top-late-eco top-late-eco-views` | The late change on a copy of the routed top, on the ECO slice's views (`build/lusk_tdu_eco/`) |
| `make check-eco-changes`, `make check-top-eco-changes` | Changed instances of each ECO revision against 3%, from sign-off's frozen figures |
| `make model` | Both protocol models (outside CI) |
| `make mutant-proofs`, `make mutant-outputs` | SBY proofs (4 minutes) and a port-trace comparison of RTL and mutant over every bench run (about an hour on 4 cores) for the mutant survivors that change no output; each has a `-bad` target that must fail (outside CI) |
| `make checks` | The project's own checks of what sign-off does not judge (`DESIGN=` the level) |
| `make signoff` | All four layouts (slice, slice ECO, top, top ECO) from a clean checkout, each judged by `signoff run --record`, `make checks` and, for an ECO, its changed-instance count; fails on a miss that `signoff/pending` does not list (keys `REVISION/STEP` for the project's own steps). `SIGNOFF_JOBS=N` runs steps side by side (sign-off runs take turns); about 7.5 hours with 3 from an empty build folder, 11 in sequence, on the RTL of release 1.1 (on the RTL of `5f56e90`, the build of `3f65f66` had the slice's revisions and the top's base signed off 5 h 7 min after its start, and the top's late change and its sign-off take about 3.5 hours more); stages whose inputs' content is unchanged are kept (release 1.0, with the layouts through the top's repair stage kept: 3 h 54 min; the build of `24e32de`, with the slice's layout and the top's through its detailed route kept: 5 h 33 min; the build of `a359b79`, with both layouts kept and the late changes run: 4 h 34 min; release 1.1, the build of `a0b5b88`, with both layouts and the slice's late change kept: 4 h 25 min). `SIGNOFF_CORES` (default 5) sets each sign-off run's cores |
| `make views` | The hand-off views of all four revisions (GDS, LEF, Liberty by corner, netlist, SPEF by corner from sign-off, SDC by mode, scan chains) in `build/handoff/REVISION/`; needs each revision's sign-off run |
| `signoff run signoff/tdu_slice.toml` | Sign-off of the slice, then `signoff/lusk_tdu.toml` for the top |

## Contents

| Folder | Holds |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `sim/` | Behavioural models of the two SRAM macros |
| `tb/` | Testbench, engine model and reference model |
| `model/` | Murphi protocol models |
| `constraints/` | SDC by level and mode |
| `flow/` | Yosys and OpenROAD scripts by stage, make fragments |
| `eco/` | The late change's scripts, one for each level |
| `scripts/`, `tests/` | The project's own checks and their bad inputs |
| `signoff/` | Sign-off configurations, locked limits, pending items |
| `doc/` | Specification, interface, design review, integration notes |
| `runs/` | Run table and records |
