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

**Signed off: the slice in both revisions, also by `make signoff` from a
clean checkout, and the top's base revision in run 22. The top's late
change (`lusk_tdu_eco`) is routed and judged on run 22 with one sign-off
item open. Release 1.0 is not made: the top has not yet come through
`make signoff` from a clean checkout.** The RTL is frozen at commit
`30929fe`. Each row names its run and the commit of its flow.

| Revision | Run | Sign-off (whole run, `--record`) | Project checks |
|---|---|---|---|
| `tdu_slice` | clean build (`make signoff`, commits `92c1e65` and `47615e1`; r5 before) | **SIGNOFF PASS**, 28 checks (setup +46.4 ps, hold +2.7 ps) | all pass |
| `tdu_slice_eco` | clean build, as above (r5 ECO third revision before) | **SIGNOFF PASS**, 29 checks (setup +49.9 ps, hold +1.4 ps at 10 ps) | all pass; 62 changed instances, 0.19% |
| `lusk_tdu` | 22 (run 20's route through the repair stage of `af8b27a`, GDS script of `4c6f279`) | **SIGNOFF PASS**, 29 checks (setup +13.7 ps, hold +18.3 ps) | clock slew and flat skew at SS fail (below) |
| `lusk_tdu` | clean build of `47615e1` | **SIGNOFF FAIL**, 28 checks passed, `electrical` failed on one output port (`scan_out[8]`, 316.8 ps against 150 ps); setup +19.5 ps, hold +18.3 ps, IR 0.889% | clock slew (100.3 ps at 9 pins) and flat skew at SS (120.8 ps) fail |
| `lusk_tdu_eco` | ECO revision 2 on run 22 (`fa98df1`) | **SIGNOFF OPEN**, 29 checks passed, `electrical` open (one clock-tree pin over 110 ps, listed); setup +13.3 ps, hold +8.2 ps at 10 ps | clock slew and flat skew at SS (114.8 ps) fail; 912 changed instances, 2.54% |

**Release 1.0.** `make signoff` was run from clean clones with an empty
build folder outside the repository (`runs/release_build.rst`). In the
build of commit `92c1e65` both slice revisions passed sign-off and their
checks, and the top's repair stage stopped in its detailed route: the
router found no access point on scan pins of kept registers (DRT-1231),
and its retries in the same session ended with 503 violations and
`scan_out[8]` open. The late change's scripts had met the same stop and
route every signal net again; the repair stage's first round now does
too (commit `47615e1`). In that build the top's repair stage routed clean
in both rounds (setup +19.5 ps, hold +18.3 ps on its own extraction), and
its whole sign-off run read SIGNOFF FAIL: 28 checks pass (DRC, LVS,
levels, macros, IR drop 0.889%) and `electrical` fails on one output
port, `scan_out[8]`, at 316.8 ps against 150 ps. Its project checks fail clock slew (9 leaf-buffer
inputs, up to 100.3 ps against 80 ps; run 22 had 11 pins up to 128.0 ps)
and the flat skew at SS (120.8 ps against 100 ps; FF 70.2 ps); flat setup
(+19.5 ps) and hold (+11.1 ps at SS, +2.7 ps at FF), scan, channels and
the other targets pass. The full reroute had taken `scan_out[8]` 266 um
round `u_slice0` (70 um in the routing stage), and `repair_design` leaves
output ports alone, so the port read 316.8 ps. Commit `754576b` has the
repair stage's second round buffer such ports halfway from their drivers,
as the top's late change does; its first run, on the same route in a
copy of the build folder, buffered 15 ports (`scan_out[8]` among them)
and had not ended when this session closed. No
release commit is named;
the next step is `make signoff` from a clean clone of the last commit
in the same build folder, where the slices' layouts and the top's up to
its route are kept: about five and a half hours with `SIGNOFF_JOBS=3`
(the top's repair stage 1.5 hours, its sign-off 1.2, its late change 1.5
and that sign-off 1, by this build's times and run 22's).

Open on the top:

- Clock slew at 11 tree pins of run 22, up to 128.0 ps at SS against
  80 ps (project check; sign-off's own clock checks pass), and at 9 pins
  up to 100.3 ps in the clean build of `47615e1`. Each net already has the
  strongest tree driver; the slew is that of long M5 to M7 wires that the
  tree's balancing hung leaves on. Four tries are recorded (driver
  upsizing, a repeater halfway, leaf moves, a second round of upsizing).
  In the late change, whose 110 ps limit binds every pin, one of them,
  `wire19568/A` (125.2 ps), fails sign-off's `electrical`; the late change
  keeps the tree's cells and places, so it is listed as pending.
- Flat clock skew at SS: 103.1 ps in run 22 (run 20: 99.4 ps), 120.8 ps in
  the clean build of `47615e1`, against 100 ps. In run 22 the repair
  stage's second round put the south edge's engine registers 3.5 ps
  earlier; in the clean build the top's own registers reach from 615.4 ps
  (mean 660.0 ps) against the slices' mean of 693.0 ps. Its cause there is
  not yet traced: the late change on run 22, which also routes every
  signal net again, raised the skew from 103.1 to 114.8 ps, and the clean
  build's repair stage now does so too. FF reads 61.8 ps
  and 70.2 ps. In the late change on run 22 114.8 ps at SS: every signal
  net of both levels is routed again beside the unchanged tree wires, and
  their coupling put the latest slice register 8.6 ps later.
- `scan_out[8]` in the clean build of `47615e1` (above).
- Release 1.0 (above).

Closed: the specification, interface and review tables; the protocol
models; the RTL, frozen; the testbench with all twelve runs; coverage and
mutants at both levels, in CI; the slice in both revisions, from a clean
checkout; on the top, every sign-off check in run 22 (SIGNOFF PASS), and
the project's flat setup and hold, channels, scan chains and targets but
the skew; in the top's late change, every sign-off check but one
clock-tree pin's slew, flat setup and hold at 10 ps of hold uncertainty,
and 2.54% changed instances.

| Target (specification) | Limit | Measured | Run |
|---|---|---|---|
| Setup at SS, 5% OCV, 30 ps uncertainty, slice | slack >= 0 | +46.4 ps (base), +49.9 ps (ECO); r5: +43.2, +51.6 ps | clean build of `47615e1`, slice r5, r5 ECO, sign-off |
| Hold at SS and FF, slice | slack >= 0 | +2.7 ps at 5 ps uncertainty (base), +1.4 ps at 10 ps (ECO); r5: +2.6, +1.6 ps | clean build of `47615e1`, slice r5, r5 ECO, sign-off |
| Setup, top | slack >= 0 | +13.7 ps (base), +13.3 ps (ECO) | top 22, top ECO 2, sign-off |
| Hold, top | slack >= 0 | +18.3 ps at 5 ps uncertainty (base), +8.2 ps at 10 ps (ECO), on the slices' views | top 22, top ECO 2, sign-off |
| Setup and hold across both levels (flat) | slack >= 0 | base: setup +13.7 ps at SS; hold +10.7 ps at SS, +2.6 ps at FF. ECO (10 ps hold uncertainty): setup +13.3 ps; hold +14.8 ps at SS, +1.6 ps at FF | top 22, top ECO 2, `make checks` |
| Data-net transition | 150 ps (110 ps ECO) | slice met in both revisions; top met in both (in the ECO every data pin and port; the 110 ps limit also binds the clock-tree pin `wire19568/A`, 125.2 ps, open) | slice r5, r5 ECO, top 22, top ECO 2, sign-off |
| Clock-net transition | 80 ps at every tree pin | slice 69.1 ps (base), 69.0 ps (ECO) in the clean build; top 128.0 ps at 11 pins (run 22, open), 100.3 ps at 9 pins (clean build, open), 125.2 ps at 13 pins (ECO on run 22, open) | clean build of `47615e1`, slice r5, top 22, top ECO 2, `make checks` |
| Core-clock skew across both levels | 100 ps | base 103.1 ps at SS (open), 61.8 ps at FF; clean build 120.8 ps at SS (open), 70.2 ps at FF; ECO 114.8 ps at SS (open), 64.6 ps at FF | top 22, clean build of `47615e1`, top ECO 2, `make checks` |
| Slice utilization | 54% | 53.9% at floorplan | slice r5 |
| Top channels | at most 12 um | 8.1 to 11.2 um | top 22, `make checks` |
| SLVT share | at most 32% of cells | 0.4% slice, 1.7% top | slice r5, top 22 |
| Hold buffers | under 10% of cell area | 4.4% slice (both revisions), 6.0% top (base), 5.9% top (ECO) | slice r5, r5 ECO, top 22, top ECO 2, `make checks` |
| Changed instances, late change | at most 3% | slice 0.19% (62 of 32,595, clean build), 0.23% (75, r5 ECO); top 2.54% (912 of 35,942: 838 added, 62 resized, 12 moved) | clean build of `47615e1`, r5 ECO, top ECO 2, `make check-eco-changes`, `make check-top-eco-changes` |
| Static IR drop, slice share | 1% | 0.364% (base), 0.366% (ECO) in the clean build; r5: 0.350% VDD, 0.365% VSS (base), 0.349%, 0.364% (ECO) | clean build of `47615e1`, slice r5, r5 ECO (third revision), sign-off |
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
| `make ci` | The test command (15 minutes for a clean clone here on commit 47615e1, beside a top layout run): bench, coverage and mutants at both levels, the slice flow to placement with its floorplan check, the ECO abstract check on its inputs in tests/cases, and early sign-off of both levels |
| `make DESIGN=tdu_slice synth floorplan pdn place cts route finish views` | The slice's stages, each from the previous database (`build/tdu_slice/`) |
| `make top-synth ... top-route top-eco top-finish` | The same for the top (`build/lusk_tdu/`); `top-eco` repairs clock slew, slew, setup and hold on the routed database |
| `make slice-eco slice-eco-views` | The late change on a copy of the routed slice (`build/tdu_slice_eco/`), with its views |
| `make top-late-eco top-late-eco-views` | The late change on a copy of the routed top, on the ECO slice's views (`build/lusk_tdu_eco/`) |
| `make check-eco-changes`, `make check-top-eco-changes` | Changed instances of each ECO revision against 3%, from sign-off's frozen figures |
| `make model` | Both protocol models (outside CI) |
| `make checks` | The project's own checks of what sign-off does not judge (`DESIGN=` the level) |
| `make signoff` | All four layouts (slice, slice ECO, top, top ECO) from a clean checkout, each judged by `signoff run --record`, `make checks` and, for an ECO, its changed-instance count; fails on a miss that `signoff/pending` does not list (keys `REVISION/STEP` for the project's own steps). `SIGNOFF_JOBS=N` runs steps side by side (sign-off runs take turns); about 7.5 hours with 3 from an empty build folder, 11 in sequence; stages whose inputs' content is unchanged are kept |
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
