# Lusk-TDU

Lusk-TDU is the tile distribution unit of a GPU's binning rasterizer. Two
geometry pipes send binned primitive records over 44-bit valid/ready links,
eight bin slices store them per tile in SRAM, and a steal-and-retire scheduler
hands whole tiles to eight shader engines, which receive each tile's
primitive references in stamp order over credit-based ports. It is built in
ASAP7 at 900 MHz as a hardened slice, `tdu_slice` (8 copies, 5 SRAMs each),
under an L-shaped top, `lusk_tdu`.

![lusk_tdu, run 22, routed](runs/lusk_tdu_r22.png)

*`lusk_tdu` after routing (run 22): eight slices (grey) in the L, the top's
own logic in slot A2 and the column gap, pins on the south and west edges
and at the notch.*

## Status

**Signed off: the slice in both revisions and the top's base revision (run 22).
Not signed off: the top's late change; no release.** The RTL is frozen at commit
`30929fe`. Each row names its run and the commit of its flow.

| Revision | Run | Sign-off (whole run, `--record`) | Project checks |
|---|---|---|---|
| `tdu_slice` | r5 (routing stage of `2f93636`) | **SIGNOFF PASS**, 28 checks | all pass |
| `tdu_slice_eco` | r5 ECO (`f682cb6`, `ECO_REROUTE=all`) | **SIGNOFF PASS**, 29 checks | all pass; 75 changed instances, 0.23% |
| `lusk_tdu` | 22 (run 20's route through the repair stage of `af8b27a`, GDS script of `4c6f279`) | **SIGNOFF PASS**, 29 checks (setup +13.7 ps, hold +18.3 ps) | clock slew and flat skew at SS fail (below) |
| `lusk_tdu_eco` | none routed: two tries on run 20 stopped in their detailed routes (`runs/top_eco_r20.rst`) | none | none |

Run 22 took run 20's routed top through a repair stage of two rounds: the
second repairs slew, hold and clock drivers again on the first route's own
extraction and splits nets that `repair_design` leaves slow, and both time
the slices' clock-to-output arcs early at 0.87, since the slice's view
keeps only the latest arrival and had hidden hold misses at the top. Its
records are in `runs/top_r22_repair.rst`. Against run 20: no data pin over
150 ps (was 403 ps), flat hold at FF +2.6 ps (was -11.0 ps), the idle tree
repeater gone. Open on the top:

- Clock slew at 11 tree pins, up to 128.0 ps at SS against 80 ps (project
  check; sign-off's own clock checks pass). Each net already has the
  strongest tree driver; the slew is that of 70 to 205 um of M5 and M7 that
  the tree's balancing hung leaves on. Four tries are recorded (driver
  upsizing, a repeater halfway, leaf moves, a second round of upsizing);
  a try that routes these nets on M6 and M7 alone was stopped before its
  route ended, to keep the machine's memory for run 21.
- Flat clock skew at SS 103.1 ps against 100 ps (run 20: 99.4 ps). The
  second round's clock changes put the south edge's engine registers 3.5
  ps earlier. FF reads 61.8 ps.
- The late change of the top: two tries on run 20 stopped in their
  detailed routes (DRT-1231 at `u_xbar.queue[219]_reg/SE`, retried by the
  script; the retry of this session's try was stopped by the machine's
  memory limit beside run 22's sign-off), and one on run 21 stopped on a
  wire that had lost its patches, so `lusk_tdu_eco` has no layout, views or
  sign-off. Its repair changed 1.83% of the top's instances before
  routing. It must now start from run 22.
- Release 1.0 (below).

Found and mended this session: the repair stage's extraction had taken the
router's patches off the wires (run 21, 24,824 minimum-area markers at
sign-off), so the first route is extracted in a process of its own; the
GDS script lost 6 nm at seven wire ends whose last segment lay inside the
extension before it (run 21, five lvs items), so it mends such ends (on
the slice's signed-off layouts it changes nothing); the top's stages did
not hash the slice's views and the finish stage did not hash the GDS
script. With those stamps fixed at commit `5d5d4dd`, the next make of the
top rebuilds it from its floorplan and the next make of the slice its
finish stage; the layouts above were built before that commit.

**Release 1.0 is not made.** `make signoff` rebuilds all four layouts and
judges each: about eleven hours in sequence on this machine, about seven
and a half with `SIGNOFF_JOBS=3` (slice layout, top layout, the top's late
change and its sign-off in a row), more than one working session. No run
from a clean clone has been made, and no release commit is named.

Closed: the specification, interface and review tables; the protocol
models; the RTL, frozen; the testbench with all twelve runs; coverage and
mutants at both levels, in CI; the slice in both revisions; on the top,
every sign-off check in run 22 (SIGNOFF PASS), and the project's flat setup
and hold, channels, scan chains and targets but the skew.

| Target (specification) | Limit | Measured | Run |
|---|---|---|---|
| Setup at SS, 5% OCV, 30 ps uncertainty, slice | slack >= 0 | +43.2 ps (base), +51.6 ps (ECO) | slice r5, r5 ECO, sign-off |
| Hold at SS and FF, slice | slack >= 0 | +2.6 ps at 5 ps uncertainty (base), +1.6 ps at 10 ps (ECO) | slice r5, r5 ECO, sign-off |
| Setup, top | slack >= 0 | +13.7 ps | top 22, sign-off |
| Hold, top | slack >= 0 | +18.3 ps (on the slices' views) | top 22, sign-off |
| Setup and hold across both levels (flat) | slack >= 0 | setup +13.7 ps at SS; hold +10.7 ps at SS, +2.6 ps at FF | top 22, `make checks` |
| Data-net transition | 150 ps (110 ps ECO) | slice met in both revisions; top met | slice r5, r5 ECO, top 22, sign-off |
| Clock-net transition | 80 ps at every tree pin | slice 68.4 ps (base), 68.3 ps (ECO); top 128.0 ps at 11 pins (open) | slice r5, r5 ECO, top 22, `make checks` |
| Core-clock skew across both levels | 100 ps | 103.1 ps at SS (open), 61.8 ps at FF | top 22, `make checks` |
| Slice utilization | 54% | 53.9% at floorplan | slice r5 |
| Top channels | at most 12 um | 8.1 to 11.2 um | top 22, `make checks` |
| SLVT share | at most 32% of cells | 0.4% slice, 1.7% top | slice r5, top 22 |
| Hold buffers | under 10% of cell area | 4.4% slice (both revisions), 6.0% top | slice r5, r5 ECO, top 22, `make checks` |
| Changed instances, late change | at most 3% | slice 0.23% (75 of 32,595); top not routed (1.83% by the script before routing, on run 20) | r5 ECO, `make check-eco-changes`; top ECO try |
| Static IR drop, slice share | 1% | 0.350% VDD, 0.365% VSS (base); 0.349%, 0.364% (ECO) | slice r5, r5 ECO, sign-off |
| Static IR drop, top share | 2% | 0.832% VDD (5.24 mV at `u_slice0`), 0.815% VSS | top 22, sign-off |
| DRC | no class beyond a stock block's | none at either level | slice r5, r5 ECO, top 22, sign-off |
| `drain_refs_per_cycle` | at least 7.0 | 7.946 | bench, workload |
| `bin_stall_cycles` | 0 | 0 | bench, workload |
| `first_ref_cycles` | at most 10 | 9 | bench, latency |
| Slice cells | 48,000 in the limits | 27,089 synthesized with buffers | slice r5, sign-off |
| Top cells | 30,000 in the limits | 22,906 synthesized, 35,942 routed | top 22 |

## Tools

The project needs the installed tools and nothing else: the `signoff`
command (the project's sign-off), Yosys with `read_slang`, OpenROAD,
Verilator, Icarus Verilog, KLayout, and the ASAP7 platform of the installed
OpenROAD flow (`$FLOW_HOME/platforms/asap7`). `make model` also needs the
Debian package `rumur`.

## Use

| Command | Does |
|---|---|
| `make ci` | The test command (15 minutes for a clean clone here on commit 5d5d4dd): bench, coverage and mutants at both levels, the slice flow to placement with its floorplan check, and early sign-off of both levels |
| `make DESIGN=tdu_slice synth floorplan pdn place cts route finish views` | The slice's stages, each from the previous database (`build/tdu_slice/`) |
| `make top-synth ... top-route top-eco top-finish` | The same for the top (`build/lusk_tdu/`); `top-eco` repairs clock slew, slew, setup and hold on the routed database |
| `make slice-eco slice-eco-views` | The late change on a copy of the routed slice (`build/tdu_slice_eco/`), with its views |
| `make top-late-eco top-late-eco-views` | The late change on a copy of the routed top, on the ECO slice's views (`build/lusk_tdu_eco/`) |
| `make check-eco-changes`, `make check-top-eco-changes` | Changed instances of each ECO revision against 3%, from sign-off's frozen figures |
| `make model` | Both protocol models (outside CI) |
| `make checks` | The project's own checks of what sign-off does not judge (`DESIGN=` the level) |
| `make signoff` | All four layouts (slice, slice ECO, top, top ECO) from a clean checkout, each judged by `signoff run --record`, `make checks` and, for an ECO, its changed-instance count; fails on a miss that `signoff/pending` does not list (keys `REVISION/STEP` for the project's own steps). `SIGNOFF_JOBS=N` runs steps side by side (sign-off runs take turns); about 7.5 hours with 3, 11 in sequence |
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
