# Lusk-TDU

Lusk-TDU is the tile distribution unit of a GPU's binning rasterizer. Two
geometry pipes send binned primitive records over 44-bit valid/ready links,
eight bin slices store them per tile in SRAM, and a steal-and-retire scheduler
hands whole tiles to eight shader engines, which receive each tile's
primitive references in stamp order over credit-based ports. It is built in
ASAP7 at 900 MHz as a hardened slice, `tdu_slice` (8 copies, 5 SRAMs each),
under an L-shaped top, `lusk_tdu`.

![lusk_tdu, run 19b, routed](runs/lusk_tdu_r19.png)

*`lusk_tdu` after routing (run 19b): eight slices (grey) in the L, the top's
own logic in slot A2 and the column gap, pins on the south and west edges
and at the notch.*

## Status

**The slice is signed off; the top is not.** The RTL is frozen at commit
`30929fe`.

The slice, run r5 (`build/tdu_slice`, routing stage of commit `2f93636`), read
**SIGNOFF PASS** in a whole run with `--record` (28 checks passed, figures in
`runs/signoff.csv`). Run r5 cleared the two via rules that had kept run r4
open (V1.S.3 84 to 0, V1.M1.EN.1 44 to 0) with M2 end-caps on the rail vias
and a V1 enclosure rule given to the router (`runs/slice_r5_drc.rst`). The
project's own checks (`make DESIGN=tdu_slice checks`) all pass on run r5.

The top, run 19b (flow of commit `3857ad3` with the functional SDC of commit
`9c86e84`, on slice r5's views and GDS), was judged by a whole sign-off run
with `--record`: SIGNOFF FAIL, with 25 checks passed (among them structure,
equiv, rtl, drc, lvs, routing, ir, power, gatesim, mutants, levels and goals)
and four failed. Since run 13 it has the scan port gates out of
the netlist (structure, equivalence and RTL comparison pass), a buffer at
every port that meets logic, a clock tree balanced across both levels (flat
skew 77.7 ps at SS and 60.6 ps at FF, from 199.3 and 126.5), flat hold met
at both corners, and a grid with a bump over each slice's supply entry (IR
passes). Run 19's repair stage on the routed database stopped with
GRT-0703 on the database read back from its DEF, so these stay open in
`signoff/pending`: setup at four `scan_out`
outputs (-111.4 ps at `scan_out[14]` against the 550 ps port budget), slew
at three data pins (157 ps at SS), the scan input crossings, which the
configuration now lists, and a clock slew row of the pending list that had
nothing left under it. The project's own checks on run 19b
fail on clock slew at 26 leaf buffer inputs (123.5 ps at SS against 80),
flat setup (the same `scan_out` paths) and channel usage (no route guides in
a database read back from its DEF); the rest pass. Records:
`runs/top_r19_route.rst`.

The late change (the ECO revision) is written for the slice
(`eco/tdu_slice_eco.tcl`, `signoff/tdu_slice_eco.toml`): on the signed-off
slice it changed 75 instances (59 added, 13 resized, 3 moved, 0.2%), but its
detailed route of the touched nets stopped on pins without access points
(DRT-1231) and had not converged at this landing, so neither ECO revision is
routed or judged. The top's ECO script, the hand-off views of both revisions
and release 1.0 are open.

| Target (specification) | Limit | Measured | Run |
|---|---|---|---|
| Setup at SS, 5% OCV, 30 ps uncertainty, slice | slack >= 0 | +43.2 ps | slice r5, sign-off |
| Hold at SS and FF, 5 ps uncertainty, slice | slack >= 0 | +2.6 ps | slice r5, sign-off |
| Setup, top | slack >= 0 | -111.4 ps at `scan_out[14]`, 4 of 351 output endpoints (open); every register endpoint met | top r19b, sign-off |
| Hold, top | slack >= 0 | +9.4 ps | top r19b, sign-off |
| Setup and hold across both levels (flat) | slack >= 0 | setup -93.1 ps at SS (two `scan_out` paths), +160.6 ps at FF; hold +10.7 ps at SS, +2.1 ps at FF | top r19b, `make checks` |
| Data-net transition | 150 ps | slice met; top 3 pins over, worst 157.1 ps at SS | slice r5, top r19b, sign-off |
| Clock-net transition | 80 ps at every tree pin | slice 68.4 ps; top 123.5 ps at 26 leaf buffer inputs (open); sign-off's own clock check passes | slice r5, top r19b, `make checks` |
| Core-clock skew across both levels | 100 ps | 77.7 ps at SS, 60.6 ps at FF | top r19b, `make checks` |
| Slice utilization | 54% | 53.9% at floorplan | slice r5 |
| Top channels | at most 12 um | 8.1, 10.8 and 11.2 um | top r19b, `make checks` |
| SLVT share | at most 32% of cells | 0.4% slice (r4), 1.5% top | slice r5, top r19b |
| Static IR drop, slice share | 1% | 0.350% VDD, 0.365% VSS | slice r5, sign-off |
| Static IR drop, top share | 2% | 0.832% VDD (5.24 mV at `u_slice0`), 0.799% VSS | top r19b, sign-off |
| DRC | no class beyond a stock block's | slice: none; top: none on 429 of 2,142 windows | slice r5, top r19b, sign-off |
| `drain_refs_per_cycle` | at least 7.0 | 7.946 | bench, workload |
| `bin_stall_cycles` | 0 | 0 | bench, workload |
| `first_ref_cycles` | at most 10 | 9 | bench, latency |
| Slice cells | 48,000 in the limits | 27,089 synthesized with buffers | slice r5, sign-off |
| Top cells | 30,000 in the limits | 22,906 synthesized, 34,387 routed | top r19b |

Closed: the specification, interface and review tables; the protocol
models; the RTL, frozen; the testbench with all twelve runs; coverage and
mutants at both levels, in CI; the slice, signed off; on the top, sign-off's
structure, equivalence, RTL comparison, IR drop, port buffers and the slice
level, and the project's flat skew and flat hold; scan chains at both
levels, all 18 of the top shifted on its routed netlist, with the scan check
now failing on a port or net with two drivers.
Open: on the top, the `scan_out` output paths, three data-net slews and the
clock slew at 26 leaf buffer inputs, all for the repair stage on the routed
database, which stopped with GRT-0703 on run 19's database read back from
its DEF. The stage now repairs on placement estimates and routes globally
once after; on a copy (run 19c) it closed the `scan_out` outputs at estimate
(+10.0 ps), and its detailed route was unfinished at this landing; the late-change ECO on both levels; hand-off views of the ECO
revisions; release 1.0. Open sign-off items stand in `signoff/pending` with
their figures.

## Tools

The project needs the installed tools and nothing else: the `signoff`
command (the project's sign-off), Yosys with `read_slang`, OpenROAD,
Verilator, Icarus Verilog, KLayout, and the ASAP7 platform of the installed
OpenROAD flow (`$FLOW_HOME/platforms/asap7`). `make model` also needs the
Debian package `rumur`.

## Use

| Command | Does |
|---|---|
| `make ci` | The test command (20 minutes for a clean clone here on commit a646972, beside other runs): bench, coverage and mutants at both levels, the slice flow to placement with its floorplan check, and early sign-off of both levels |
| `make DESIGN=tdu_slice synth floorplan pdn place cts route finish views` | The slice's stages, each from the previous database (`build/tdu_slice/`) |
| `make top-synth ... top-route top-eco top-finish` | The same for the top (`build/lusk_tdu/`); `top-eco` repairs clock slew, slew, setup and hold on the routed database |
| `make slice-eco` | The late change on a copy of the routed slice (`build/tdu_slice_eco/`) |
| `make model` | Both protocol models (outside CI) |
| `make checks` | The project's own checks of what sign-off does not judge (`DESIGN=` the level) |
| `make signoff` | Both levels from RTL to GDS, the slice first, each judged by `signoff run` and `make checks` |
| `make views` | The hand-off views of both levels (GDS, LEF, Liberty by corner, netlist, SPEF, SDC) in `build/handoff/` |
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
| `scripts/`, `tests/` | The project's own checks and their bad inputs |
| `signoff/` | Sign-off configurations, locked limits, pending items |
| `doc/` | Specification, interface, design review, integration notes |
| `runs/` | Run table and records |
