# Lusk-TDU

Lusk-TDU is the tile distribution unit of a GPU's binning rasterizer. Two
geometry pipes send binned primitive records over 44-bit valid/ready links,
eight bin slices store them per tile in SRAM, and a steal-and-retire scheduler
hands whole tiles to eight shader engines, which receive each tile's
primitive references in stamp order over credit-based ports. It is built in
ASAP7 at 900 MHz as a hardened slice, `tdu_slice` (8 copies, 5 SRAMs each),
under an L-shaped top, `lusk_tdu`.

![lusk_tdu, run 20, routed](runs/lusk_tdu_r20.png)

*`lusk_tdu` after routing (run 20): eight slices (grey) in the L, the top's
own logic in slot A2 and the column gap, pins on the south and west edges
and at the notch.*

## Status

**Signed off: the slice in both revisions. Not signed off: the top.** The
RTL is frozen at commit `30929fe`. The figures below are from the runs named
in each row, on the flow of commit `e39865e` unless a row says otherwise.

| Revision | Run | Sign-off (whole run, `--record`) | Project checks |
|---|---|---|---|
| `tdu_slice` | r5 (routing stage of `2f93636`) | **SIGNOFF PASS**, 28 checks | all pass |
| `tdu_slice_eco` | r5 ECO (`f682cb6`, `ECO_REROUTE=all`) | **SIGNOFF PASS**, 29 checks | all pass; 75 changed instances, 0.23% |
| `lusk_tdu` | 20 (make alone, synthesis to GDS, on slice r5) | **SIGNOFF OPEN**, 28 checks passed; open: electrical (slew, listed in `signoff/pending`) | clock slew and flat hold fail (below) |
| `lusk_tdu_eco` | 20 ECO, detailed route unfinished (DRT-1231 once; a memory stop in the first try) | none | none |

Top run 20 is the first top that make built alone from synthesis to GDS,
with the scan ports' budgets from placement, the tree balanced across both
levels, and the repair stage on the routed database. Its sign-off passes
setup (+10.7 ps, the `scan_out` outputs included), hold (+4.5 ps at FF on
the slice's views), clocks, IR, LVS, DRC and the levels. Open on the top:

- Slew at five data pins (403 ps at `_22555_/A` at SS), on one net that the
  repair stage routed again; the stage repairs before its route and only
  reports after it. Listed in `signoff/pending`.
- Clock slew at 11 tree pins, up to 128.3 ps at SS against 80 ps (project
  check; sign-off's own clock checks pass). The pins sit at the ends of long
  tree wires left by the balancing at the south edge. Driver upsizing took
  them from 20 pins and 158.6 ps; a repeater halfway to each load took them
  to one pin but put the engine output registers 58 ps early, and was taken
  out (`runs/top_r20_route.rst`).
- Flat hold at FF, -11.0 ps from `u_slice7` outputs into
  `u_scheduler.bin_entries_q` registers, whose clock comes 80 ps after the
  slice's registers there. Sign-off, which times the slices by their views,
  reads +4.5 ps. Flat setup +10.7 ps, flat skew 99.4 ps at SS and 61.7 ps at
  FF (limit 100).

The top's late change (`eco/lusk_tdu_eco.tcl`) reads run 20's layout and
its extraction: at 10 ps of hold uncertainty and 110 ps of data slew, 76
nets were over 110 ps at SS and two hold endpoints short at FF. Its repair
changed 593 of 35,656 cells (1.66% by the script's own count) and left, at
estimate, four nets over 110 ps at SS and hold +8.0 ps at FF. Its detailed
route stopped once on a scan flip-flop's pin without an access point
(DRT-1231), as the slice's had; the script's second attempt was running at
this landing, so the top's ECO revision is not routed or judged
(`runs/top_eco_r20.rst`).

Closed: the specification, interface and review tables; the protocol
models; the RTL, frozen; the testbench with all twelve runs; coverage and
mutants at both levels, in CI; the slice in both revisions; on the top,
sign-off's setup, hold, structure, equivalence, RTL comparison, crossings,
clocks, IR drop, DRC, LVS and the slice level, and the project's flat skew
and channels; scan chains at both levels. Open: the top's items above;
release 1.0 (no `make signoff` from a clean clone has run, so no release
commit is named).

| Target (specification) | Limit | Measured | Run |
|---|---|---|---|
| Setup at SS, 5% OCV, 30 ps uncertainty, slice | slack >= 0 | +43.2 ps (base), +51.6 ps (ECO) | slice r5, r5 ECO, sign-off |
| Hold at SS and FF, slice | slack >= 0 | +2.6 ps at 5 ps uncertainty (base), +1.6 ps at 10 ps (ECO) | slice r5, r5 ECO, sign-off |
| Setup, top | slack >= 0 | +10.7 ps | top 20, sign-off |
| Hold, top | slack >= 0 | +4.5 ps at FF | top 20, sign-off |
| Setup and hold across both levels (flat) | slack >= 0 | setup +10.7 ps at SS; hold +10.7 ps at SS, -11.0 ps at FF (open) | top 20, `make checks` |
| Data-net transition | 150 ps (110 ps ECO) | slice met in both revisions; top 5 pins over, worst 403 ps at SS (open) | slice r5, r5 ECO, top 20, sign-off |
| Clock-net transition | 80 ps at every tree pin | slice 68.4 ps (base), 68.3 ps (ECO); top 128.3 ps at 11 pins (open) | slice r5, r5 ECO, top 20, `make checks` |
| Core-clock skew across both levels | 100 ps | 99.4 ps at SS, 61.7 ps at FF | top 20, `make checks` |
| Slice utilization | 54% | 53.9% at floorplan | slice r5 |
| Top channels | at most 12 um | 8.1 to 11.2 um | top 20, `make checks` |
| SLVT share | at most 32% of cells | 0.4% slice, 1.7% top | slice r5, top 20 |
| Hold buffers | under 10% of cell area | 4.4% slice (both revisions), 5.6% top | slice r5, r5 ECO, top 20, `make checks` |
| Changed instances, late change | at most 3% | slice 0.23% (75 of 32,595); top 1.66% by the ECO script (593 of 35,656), sign-off not yet run | r5 ECO, top 20 ECO try, `make check-eco-changes` |
| Static IR drop, slice share | 1% | 0.350% VDD, 0.365% VSS (base); 0.349%, 0.364% (ECO) | slice r5, r5 ECO, sign-off |
| Static IR drop, top share | 2% | 0.832% VDD (5.24 mV at `u_slice0`), 0.815% VSS | top 20, sign-off |
| DRC | no class beyond a stock block's | none at either level | slice r5, r5 ECO, top 20, sign-off |
| `drain_refs_per_cycle` | at least 7.0 | 7.946 | bench, workload |
| `bin_stall_cycles` | 0 | 0 | bench, workload |
| `first_ref_cycles` | at most 10 | 9 | bench, latency |
| Slice cells | 48,000 in the limits | 27,089 synthesized with buffers | slice r5, sign-off |
| Top cells | 30,000 in the limits | 22,906 synthesized, 35,656 routed | top 20 |

## Tools

The project needs the installed tools and nothing else: the `signoff`
command (the project's sign-off), Yosys with `read_slang`, OpenROAD,
Verilator, Icarus Verilog, KLayout, and the ASAP7 platform of the installed
OpenROAD flow (`$FLOW_HOME/platforms/asap7`). `make model` also needs the
Debian package `rumur`.

## Use

| Command | Does |
|---|---|
| `make ci` | The test command (18 minutes for a clean clone here on commit e1c1b08, beside a detailed route): bench, coverage and mutants at both levels, the slice flow to placement with its floorplan check, and early sign-off of both levels |
| `make DESIGN=tdu_slice synth floorplan pdn place cts route finish views` | The slice's stages, each from the previous database (`build/tdu_slice/`) |
| `make top-synth ... top-route top-eco top-finish` | The same for the top (`build/lusk_tdu/`); `top-eco` repairs clock slew, slew, setup and hold on the routed database |
| `make slice-eco slice-eco-views` | The late change on a copy of the routed slice (`build/tdu_slice_eco/`), with its views |
| `make top-late-eco top-late-eco-views` | The late change on a copy of the routed top, on the ECO slice's views (`build/lusk_tdu_eco/`) |
| `make check-eco-changes`, `make check-top-eco-changes` | Changed instances of each ECO revision against 3%, from sign-off's frozen figures |
| `make model` | Both protocol models (outside CI) |
| `make checks` | The project's own checks of what sign-off does not judge (`DESIGN=` the level) |
| `make signoff` | All four layouts (slice, slice ECO, top, top ECO) from a clean checkout, each judged by `signoff run --record`, `make checks` and, for an ECO, its changed-instance count; fails on a miss that `signoff/pending` does not list (keys `REVISION/STEP` for the project's own steps) |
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
