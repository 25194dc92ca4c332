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
The top's late change (`lusk_tdu_eco`) is routed and judged, with one
sign-off item open. No release.** The RTL is frozen at commit `30929fe`.
Each row names its run and the commit of its flow.

| Revision | Run | Sign-off (whole run, `--record`) | Project checks |
|---|---|---|---|
| `tdu_slice` | r5 (routing stage of `2f93636`) | **SIGNOFF PASS**, 28 checks | all pass |
| `tdu_slice_eco` | r5 ECO, third revision (`2eed65c`) | **SIGNOFF PASS**, 29 checks | all pass; 75 changed instances, 0.23% |
| `lusk_tdu` | 22 (run 20's route through the repair stage of `af8b27a`, GDS script of `4c6f279`) | **SIGNOFF PASS**, 29 checks (setup +13.7 ps, hold +18.3 ps) | clock slew and flat skew at SS fail (below) |
| `lusk_tdu_eco` | ECO revision 2 on run 22 (`fa98df1`) | **SIGNOFF OPEN**, 29 checks passed, `electrical` open (one clock-tree pin over 110 ps, listed); setup +13.3 ps, hold +8.2 ps at 10 ps | clock slew and flat skew at SS (114.8 ps) fail; 912 changed instances, 2.54% |

The top's late change ran on run 22 this session (`runs/top_eco_r22.rst`).
Its first revision failed sign-off on two causes, both mended: the ECO
slice, routed again, had a wire under the lower edge of the base
abstract's obstruction box, so its abstract differed from the one the top
was made with (`macros`); and `repair_design` leaves output ports alone,
so four ports stayed over 110 ps (`electrical`). The slice's late change
now routes inside the base's boxes and keeps the base's abstract (third
revision, SIGNOFF PASS), and the top's second round buffers slow output
ports. The second revision changes 912 of the top's 35,942 instances (2.54% by
sign-off's frozen figures), and its whole sign-off run reads SIGNOFF OPEN:
29 checks pass and `electrical` fails only on the listed clock-tree pin.
Open on the top:

- Clock slew at 11 tree pins of the base, up to 128.0 ps at SS against
  80 ps (project check; sign-off's own clock checks pass). Each net already
  has the strongest tree driver; the slew is that of 70 to 205 um of M5 and
  M7 that the tree's balancing hung leaves on. Four tries are recorded
  (driver upsizing, a repeater halfway, leaf moves, a second round of
  upsizing). In the late change, whose 110 ps limit binds every pin, one of
  them, `wire19568/A` (125.2 ps), fails sign-off's `electrical`; the late
  change keeps the tree's cells and places, so it is listed as pending.
- Flat clock skew at SS 103.1 ps against 100 ps (run 22; run 20: 99.4 ps).
  The repair stage's second round put the south edge's engine registers
  3.5 ps earlier. FF reads 61.8 ps. In the late change 114.8 ps at SS: every
  signal net of both levels is routed again beside the unchanged tree
  wires, and their coupling put the latest slice register 8.6 ps later.
- Release 1.0 (below).

**Release 1.0 is not made.** `make signoff` rebuilds all four layouts and
judges each: about eleven hours in sequence on this machine, more than one
working session. This session started it in a clean clone of commit
`3c2894d` with an empty build folder kept outside the repository; it
rebuilt the slice (its sign-off read SIGNOFF PASS, 28 checks; its route is
not byte-equal to run r5's) and the top through its detailed route, and was
then stopped: its slice ECO by hand, since the ECO script was being
mended, and its top repair stage by the machine's memory limit beside this
session's top ECO. No release commit is named. Each layout step of
`make signoff` now runs on the thread count of the run that signed it off
(slice 5, slice ECO 4, top and top ECO 10).

Closed: the specification, interface and review tables; the protocol
models; the RTL, frozen; the testbench with all twelve runs; coverage and
mutants at both levels, in CI; the slice in both revisions; on the top,
every sign-off check in run 22 (SIGNOFF PASS), and the project's flat setup
and hold, channels, scan chains and targets but the skew; in the top's late
change, every sign-off check but one clock-tree pin's slew, flat setup and
hold at 10 ps of hold uncertainty, and 2.54% changed instances.

| Target (specification) | Limit | Measured | Run |
|---|---|---|---|
| Setup at SS, 5% OCV, 30 ps uncertainty, slice | slack >= 0 | +43.2 ps (base), +51.6 ps (ECO) | slice r5, r5 ECO, sign-off |
| Hold at SS and FF, slice | slack >= 0 | +2.6 ps at 5 ps uncertainty (base), +1.6 ps at 10 ps (ECO) | slice r5, r5 ECO, sign-off |
| Setup, top | slack >= 0 | +13.7 ps (base), +13.3 ps (ECO) | top 22, top ECO 2, sign-off |
| Hold, top | slack >= 0 | +18.3 ps at 5 ps uncertainty (base), +8.2 ps at 10 ps (ECO), on the slices' views | top 22, top ECO 2, sign-off |
| Setup and hold across both levels (flat) | slack >= 0 | base: setup +13.7 ps at SS; hold +10.7 ps at SS, +2.6 ps at FF. ECO (10 ps hold uncertainty): setup +13.3 ps; hold +14.8 ps at SS, +1.6 ps at FF | top 22, top ECO 2, `make checks` |
| Data-net transition | 150 ps (110 ps ECO) | slice met in both revisions; top met in both (in the ECO every data pin and port; the 110 ps limit also binds the clock-tree pin `wire19568/A`, 125.2 ps, open) | slice r5, r5 ECO, top 22, top ECO 2, sign-off |
| Clock-net transition | 80 ps at every tree pin | slice 68.4 ps (base), 68.2 ps (ECO); top 128.0 ps at 11 pins (base, open), 125.2 ps at 13 pins (ECO, open) | slice r5, r5 ECO, top 22, top ECO 2, `make checks` |
| Core-clock skew across both levels | 100 ps | base 103.1 ps at SS (open), 61.8 ps at FF; ECO 114.8 ps at SS (open), 64.6 ps at FF | top 22, top ECO 2, `make checks` |
| Slice utilization | 54% | 53.9% at floorplan | slice r5 |
| Top channels | at most 12 um | 8.1 to 11.2 um | top 22, `make checks` |
| SLVT share | at most 32% of cells | 0.4% slice, 1.7% top | slice r5, top 22 |
| Hold buffers | under 10% of cell area | 4.4% slice (both revisions), 6.0% top (base), 5.9% top (ECO) | slice r5, r5 ECO, top 22, top ECO 2, `make checks` |
| Changed instances, late change | at most 3% | slice 0.23% (75 of 32,595); top 2.54% (912 of 35,942: 838 added, 62 resized, 12 moved) | r5 ECO, top ECO 2, `make check-eco-changes`, `make check-top-eco-changes` |
| Static IR drop, slice share | 1% | 0.350% VDD, 0.365% VSS (base); 0.349%, 0.364% (ECO) | slice r5, r5 ECO (third revision), sign-off |
| Static IR drop, top share | 2% | 0.832% VDD (5.24 mV at `u_slice0`), 0.815% VSS (base); 0.832% VDD, 0.812% VSS (ECO) | top 22, top ECO 2, sign-off |
| DRC | no class beyond a stock block's | none at either level, in either revision | slice r5, r5 ECO, top 22, top ECO 2, sign-off |
| `drain_refs_per_cycle` | at least 7.0 | 7.946 | bench, workload |
| `bin_stall_cycles` | 0 | 0 | bench, workload |
| `first_ref_cycles` | at most 10 | 9 | bench, latency |
| Slice cells | 48,000 in the limits | 27,089 synthesized with buffers | slice r5, sign-off |
| Top cells | 30,000 in the limits | 22,906 synthesized, 35,942 routed (base), 36,780 (ECO) | top 22, top ECO 2 |

## Tools

The project needs the installed tools and nothing else: the `signoff`
command (the project's sign-off), Yosys with `read_slang`, OpenROAD,
Verilator, Icarus Verilog, KLayout, and the ASAP7 platform of the installed
OpenROAD flow (`$FLOW_HOME/platforms/asap7`). `make model` also needs the
Debian package `rumur`.

## Use

| Command | Does |
|---|---|
| `make ci` | The test command (14 minutes for a clean clone here on commit 594d6c4, beside a sign-off run): bench, coverage and mutants at both levels, the slice flow to placement with its floorplan check, the ECO abstract check on its inputs in tests/cases, and early sign-off of both levels |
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
