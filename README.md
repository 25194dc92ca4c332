# Lusk-TDU

Lusk-TDU is the tile distribution unit of a GPU's binning rasterizer. Two
geometry pipes send binned primitive records over 44-bit valid/ready links,
eight bin slices store them per tile in SRAM, and a steal-and-retire scheduler
hands whole tiles to eight shader engines, which receive each tile's
primitive references in stamp order over credit-based ports. It is built in
ASAP7 at 900 MHz as a hardened slice, `tdu_slice` (8 copies, 5 SRAMs each),
under an L-shaped top, `lusk_tdu`.

![tdu_slice, run 3, routed](runs/tdu_slice_r3.png)

*`tdu_slice` after routing (run r3): SRAM row on the south edge, ports on the
north edge; free list west, writer in the middle, tile reader east.*

## Status

**Not signed off.** No level has a SIGNOFF PASS. The RTL is frozen at commit
`30929fe`. Both levels are routed to GDS and have had a whole sign-off run.

The slice (run r4, flow of commit `10660c2`) is OPEN: 26 checks pass, and two
via rules of DRC (V1.S.3, V1.M1.EN.1, which the router's technology LEF does
not state) stand in `signoff/pending`. Run r4 closed the slice's static drop
(0.350% VDD, 0.365% VSS against 1%) with M5 straps at 2.16 um.

The top (run 13, flow of commit `1da7903`, on the slice's run-r3 views and
GDS) is routed with no router violation and streamed to GDS, and its whole
sign-off run reads FAIL: 21 checks pass, and setup (-32.3 ps at SS, 8
endpoints), slew on the APB outputs and the scan nets, port buffers, the
scan ports' gates in structure, equivalence and RTL comparison, IR drop
(3.32% VDD, 3.39% VSS against 2%, each slice one node), the slice's via
rules, the levels check and the unrecorded run miss; every miss
stands in `signoff/pending` with its figure and cause. The net naming
fault behind the loops is fixed in `finish.tcl`. Slew repair with `scan_en`
free and long wires split at 100 um now runs in the routing stage ahead of
the global route (`route.tcl`); a repair stage on the routed database
(`flow/eco.tcl`, `make top-eco`) repairs setup and hold. Two tries at port
buffers failed: in the repair stage (run 14) the detailed router stopped on
a port without an access point (DRT-1231), and ahead of the global route
(run 15) a buffer on every port left 18 overflows; port buffers stay open.
Run 16 repeats run 13 from its clock tree with the new routing stage; its
global route converged with no overflow; after its repair at global-route
parasitics it read setup +8.1 ps, hold +25.1 ps (SS) and +2.6 ps (FF), and 52
slew misses of up to 279 ps (run 13 there: 1.63 ns at worst). It was in
detailed routing at this landing.
Records are in `runs/`.

| Target (specification) | Limit | Measured | Run |
|---|---|---|---|
| Core clock, setup at SS, 5% OCV, 30 ps uncertainty, slice | 1.111 ns, slack >= 0 | +48.2 ps | slice r4, sign-off |
| Hold at SS and FF, 5 ps uncertainty, slice | slack >= 0 | +3.0 ps | slice r4, sign-off |
| Setup, top, routed | slack >= 0 | -32.3 ps, 8 endpoints (open; +1.7 at global route) | top r13, sign-off |
| Hold, top, routed | slack >= 0 | +3.6 ps | top r13, sign-off |
| Data-net transition | 150 ps | slice met (r4, sign-off); top 1.493 ns at worst, 227 pins at SS (open) | slice r4, top r13, sign-off |
| Clock-net transition | 80 ps | 66.2 ps slice (r4), 65.2 ps top (r13), every tree pin by `make checks` | slice r4, top r13 |
| Core-clock skew across both levels | 100 ps | slice alone 37.9 ps at SS, 27.1 ps at FF (r4); across both levels 199.3 ps at SS, 126.5 ps at FF (open): clock pins from 583 to 782 ps at SS, mean 643 ps; flat hold -10.2 ps at FF on slice-to-top paths (open) | slice r4; top r13 with slice r3; `make checks` |
| Slice utilization | 54% | 53.9% at floorplan, 58.9% routed | slice r4 |
| Top channels | at most 12 um | 8.1, 10.8 and 11.2 um | top r9 floorplan |
| SLVT share | at most 32% of cells | 0.4% slice, 4.0% top | slice r4, top r13 |
| Hold buffers (after the ECO) | under 10% of cell area | 4.4% slice (r4), top 1.3% (r13), before any late-change ECO | `make checks` |
| Static IR drop, slice share | 1% | 0.350% VDD, 0.365% VSS | slice r4, sign-off |
| Static IR drop, top share | 2% | 3.32% VDD, 3.39% VSS with each slice one node at its centre; worst top cell 1.85% (open) | top r13, sign-off |
| DRC | no class beyond a stock block's | slice: 84 V1.S.3, 44 V1.M1.EN.1 on 36 of 160 windows; top: 131 and 90 on 429 of 2,142 windows, all inside the slices (open) | slice r4, top r13, sign-off |
| `drain_refs_per_cycle` | at least 7.0 | 7.946 | bench, workload |
| `bin_stall_cycles` | 0 | 0 | bench, workload |
| `first_ref_cycles` | at most 10 | 9 | bench, latency |
| Slice cells | 48,000 in the limits | 24,706 logic cells synthesized (27,089 with buffers), 32,595 routed | slice r4, sign-off |
| Top cells | 30,000 in the limits | 22,906 synthesized, 35,486 routed | top r13, sign-off |
| Mutants, top: all / control | 85% / 70% | 93% (28 of 30) / 75% (15 of 20) | top mutant run on commit e11b787 |

Closed: the specification, interface and review table; the protocol models;
the full RTL, now frozen; the testbench with all twelve runs passing;
coverage and mutants at both levels, in CI; both levels routed to GDS with
no router violation and judged by a whole sign-off run; the slice's setup,
hold, slew and static drop, with 26 sign-off checks passing; on the top, 21
sign-off checks passing (bench, coverage, mutants, gate simulation,
crossings, clocks, LVS, routing, power and others); scan chains at both
levels, all 18 of the top shifted on its routed netlist; the project's own
checks on the routed top: clock slew at every tree pin (65.2 ps), four-state
reset, scan shift, SLVT share, hold-buffer share, channel widths and usage;
`make signoff` and `make views`.
Open: the two via rules (slice and top); on the top, setup (-32.3 ps), slew
and port buffers, the scan port gates that the RTL does not have (equivalence
and RTL comparison), the netlist loops (fixed in `finish.tcl`, not yet in a
judged layout), IR drop, and, by the project's flat timing across both
levels, core-clock skew (199.3 ps at SS against 100) and hold at FF
(-10.2 ps on paths from slice outputs to top registers, which the slice's
timing view does not show); the top's run with the new routing and repair stages (run 16);
and the late-change ECO. Weakness found: the project's scan shift check
passed run 13's netlist, in which each scan_out port also had the chain's
last net as a second driver; it does not look for a port with two drivers.
Open sign-off items stand in `signoff/pending` with their figures.

## Tools

The project needs the installed tools and nothing else: the `signoff`
command (the project's sign-off), Yosys with `read_slang`, OpenROAD,
Verilator, Icarus Verilog, KLayout, and the ASAP7 platform of the installed
OpenROAD flow (`$FLOW_HOME/platforms/asap7`). `make model` also needs the
Debian package `rumur`.

## Use

| Command | Does |
|---|---|
| `make ci` | The test command (19 minutes for a clean clone here on commit 0b5bee2, beside a 12-thread routing run): bench, coverage and mutants at both levels, the slice flow to placement with its floorplan check, and early sign-off of both levels |
| `make DESIGN=tdu_slice synth floorplan pdn place cts route finish views` | The slice's stages, each from the previous database (`build/tdu_slice/`) |
| `make top-synth ... top-route top-eco top-finish` | The same for the top (`build/lusk_tdu/`); `top-eco` repairs setup and hold on the routed database |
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
