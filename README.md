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
`30929fe`. The slice is routed to GDS (run r3, built by the flow of commit
`c210ca4`; the routing stage has changed since for the top, and now names
the detailed router's layers, so a rebuild may differ in detail) and its whole sign-off run is OPEN: 26 checks pass, and the static
drop (1.008% VDD, 1.094% VSS against 1%) and two via rules of DRC stand in
`signoff/pending`. The top is placed and clock-tree built with timing met on
the placement estimate (run 9). Its global routes (runs 8 and 9) sent nets
that cross a slice round by the die's edges, because the global router gives
its top layer no path over a hardened block; at those parasitics the top
missed setup by 143 ps and hold by 171 ps after repair. The routing stage now
gives the router M8 with no capacity above M7, which on run 9's clock tree
brought the misses before repair to -12.6 ps setup and -11.4 ps hold, and the
global route from 12.9 to 2 minutes. Run 11, with that fix, met setup
(+8.5 ps) and hold (+6.9 ps) after repair at global-route parasitics, then
stopped on a deprecated option of the detailed router, now corrected. Run 12
repeats it and was still before detailed routing when this README was
written, so the top has no routed layout, GDS, whole sign-off run or flat
timing yet. Records are in `runs/`.

| Target (specification) | Limit | Measured | Run |
|---|---|---|---|
| Core clock, setup at SS, 5% OCV, 30 ps uncertainty, slice | 1.111 ns, slack >= 0 | +39.4 ps | slice r3, sign-off |
| Hold at SS and FF, 5 ps uncertainty, slice | slack >= 0 | +3.4 ps | slice r3, sign-off |
| Setup / hold, top, at the clock tree, placement estimate | slack >= 0 | +6.9 / +9.3 ps | top r9 |
| Setup / hold, top, global-route estimate | slack >= 0 | +8.5 / +6.9 ps after repair (run 11; run 9 before the routing fix: -143.2 / -170.8) | top r11 |
| Data-net transition, slice | 150 ps | met | slice r3, sign-off |
| Clock-net transition | 80 ps | 65.4 ps slice (every tree pin, `make checks`); 75.2 ps top at the tree | slice r3, top r9 |
| Core-clock skew across both levels | 100 ps | slice alone 41.7 ps at SS, 31.8 ps at FF (flat timing of the slice, `make checks`); across both levels not measured, since the top is not routed | slice r3 |
| Slice utilization | 54% | 53.9% at floorplan, 58.9% routed | slice r3 |
| Top channels | at most 12 um | 8.1, 10.8 and 11.2 um | top r9 floorplan |
| SLVT share | at most 32% of cells | 0.4% slice, 3.7% top at the tree | slice r3, top r9 |
| Hold buffers (after the ECO) | under 10% of cell area | 4.4% slice, before any ECO | slice r3, `make checks` |
| Static IR drop, slice share | 1% | 1.008% VDD, 1.094% VSS (open) | slice r3, sign-off |
| Static IR drop, top share | 2% | 5.5% VDD, 5.9% VSS estimate with each slice's power at one node (open) | top r8 tree, `make top-ir` |
| DRC | no class beyond a stock block's | 50 V1.S.3, 40 V1.M1.EN.1 on 36 of 160 windows (open) | slice r3, sign-off |
| `drain_refs_per_cycle` | at least 7.0 | 7.946 | bench, workload |
| `bin_stall_cycles` | 0 | 0 | bench, workload |
| `first_ref_cycles` | at most 10 | 9 | bench, latency |
| Slice cells | 48,000 in the limits | 24,706 logic cells synthesized (27,089 with buffers), 32,606 routed | slice r3, sign-off |
| Top cells | 30,000 in the limits | 22,906 synthesized, 34,128 at the clock tree | top r9 |
| Mutants, top: all / control | 85% / 70% | 93% (28 of 30) / 75% (15 of 20) | top mutant run on commit e11b787 |

Closed: the specification, interface and review table; the protocol models;
the full RTL, now frozen; the testbench with all twelve runs passing;
coverage and mutants at both levels, in CI; the slice routed to GDS with
setup, hold and slew met, passing 26 sign-off checks including equivalence,
gate simulation, crossings, LVS and its recorded figures; the project's own
checks on the slice (scan shift through both chains, four-state reset, clock
slew at every tree pin, targets, flat timing of the slice alone); scan
chains at both levels, with the top's ports gated by `scan_en` and shifted
through all 18 chains on the placed top; `make signoff` and `make views`.
Open: the slice's drop and two via rules; the top's routing, GDS, whole
sign-off, flat timing and skew across both levels; the
top's IR drop; and the late-change ECO. Open sign-off items
stand in `signoff/pending` with their figures.

## Tools

The project needs the installed tools and nothing else: the `signoff`
command (the project's sign-off), Yosys with `read_slang`, OpenROAD,
Verilator, Icarus Verilog, KLayout, and the ASAP7 platform of the installed
OpenROAD flow (`$FLOW_HOME/platforms/asap7`). `make model` also needs the
Debian package `rumur`.

## Use

| Command | Does |
|---|---|
| `make ci` | The test command (15 minutes for a clean clone here, on commit b905bee): bench, coverage and mutants at both levels, the slice flow to placement with its floorplan check, and early sign-off of both levels |
| `make DESIGN=tdu_slice synth floorplan pdn place cts route finish views` | The slice's stages, each from the previous database (`build/tdu_slice/`) |
| `make top-synth ... top-finish` | The same for the top (`build/lusk_tdu/`) |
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
