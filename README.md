# Timberline-CSA

Timberline-CSA is the congestion signal aggregator of an 800G scale-out NIC.
It takes one acknowledgment event per core cycle from the transport engine,
filters it against the context's cumulative acknowledgment and selective
bitmap, accumulates marked and acknowledged bytes for 512 contexts, and at
each window close sends a rate update to the pacer and a spraying weight
vector to the path selector. It is one flat ASAP7 block, `csa`, with 16
`fakeregfile_128x64` macros and about 48,000 cells, at 900 MHz on
`clk_core` and 450 MHz on `clk_fabric` (AHB-Lite registers).

![Routed csa, closure7 (release 1.0)](runs/csa_routed.png)

The picture shows the routed layout of closure7: the record macros along
the north edge and the history macros along the south edge, four bank
columns with their slices in the middle band, ingress and registers to the
west, and the close merge, rate engine and weight lanes to the east. Cells
are coloured by unit: ingress teal, registers lime, counters magenta, queue
cyan, weight lanes orange, rate engine green, close merge pink, banks 0 to 3
blue, turquoise, dark magenta and brown, clock tree red, other cells grey.
The clock pin and the first tree buffer below it are marked in yellow.

**Release 1.0: signed off.** Release 1.0 is commit 0a1636c. Its release
run, closure7 (runs/closure7.rst), was one `make signoff NUM_CORES=12`
from a clean clone of that commit, with no stage resumed (3 h 04 min). The
sign-off ended in `SIGNOFF PASS csa: 29 passed; not applicable: frozen,
antenna, rebuilt, levels, faults`, and `signoff run signoff/csa.toml
--release` on the same build ended in `SIGNOFF PASS` as well (14 min).
The commit is tagged `release-1.0`. Every own check with a limit passed
(`clock_slew` has none to measure, see Open items), and `make signoff`
ended with exit status 0. The hand-off views of `make
handoff` come from that build. `signoff/pending` is empty; the weaknesses
that remain are listed under Open items.

**RTL freeze.** The RTL is frozen at 2ba54ad. The changes after the first
freeze (8c7ca3e) are the four-level `behind` compare of the filter and the
close claim with replay units, each with its reason in runs/rtl_c2.rst.
The outline is fixed at a die of 210.060 x 105.030 um (22,062.6 um2,
2.000:1) with a core of 205.740 x 100.710 um, derived in the floorplan
document; the netlist of 2ba54ad fills it to 54.0%.

## Targets and measured results

Figures come from the run or test named beside them. Sign-off figures are
the `signoff` command's; the own figures are the project's scripts on the
final database with the flow's extracted parasitics.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Core clock | 1.111 ns | setup slack +12.8 ps (func, SS), +154.6 ps TT, +238.9 ps FF | closure7, sign-off |
| Scan shift | 10 ns, scan_en timed | setup +4,180.9 ps, hold +9.1 ps | closure7, sign-off |
| Hold, SS, TT and FF, 5% OCV | no violation | +9.1 ps at FF, +14.9 ps at TT, +17.8 ps at SS | closure7, sign-off |
| Events per cycle | at least 1.0 | 1.000 | bench, test=workload |
| Window closes per cycle | at least 1.0 | 1.000 | bench, test=workload |
| Acknowledgment to rate update | at most 22 cycles | 19 | bench, test=workload |
| Deferred close answered | bounds of specification 12 | within a+55, a+56+32j, a+4,376, a+16,664 | bench, test=contention, overflow, walk |
| Cells | about 50,000 | 48,154 at synthesis, 58,206 placed | closure7, sign-off |
| Outline | 2:1, 21,930 to 22,150 um2 | 210.060 x 105.030 um, 22,062.6 um2, 2.000:1 | closure7, sign-off goals |
| Starting utilization | 53% | 54.2% at the floorplan | closure7, own check |
| SLVT share of cells | at most 32% | 13.59% | closure7, own check |
| Scan | 16 chains, full scan | 16 chains of 416 to 417 flops, one lockup latch; shift simulation passes | closure7, own check |
| Clock skew, macro delay included | at most 80 ps | 50.5 ps slow, 48.6 ps fast | closure7, own check |
| Insertion delay | at most 350 ps | clk_core 341.8 ps slow, 237.4 ps fast; clk_fabric 283.0 ps slow | closure7, own check |
| Hold buffers | under 10% of cell area | 6.71% | closure7, own check |
| Static IR drop, fed at the bumps | at most 3% per rail | 1.94% VDD, 2.22% VSS | closure7, sign-off |
| Slew, capacitance, fanout | kit and SDC limits | no pin over; worst slew 291.2 ps at SS against 320 ps | closure7, sign-off |
| Clock pin slew at TT | at most 60 ps (kit) | 41.4 ps | closure7, sign-off |
| Port register skew | 5% of the period (55.6 ps) | 31.1 ps func, 32.3 ps shift | closure7, sign-off |
| Main figures against the record | within 2% of runs/signoff.csv (written by `signoff run --record` on closure5's build) | 21 of 21 | closure7, sign-off |
| Hand-off constraints read back | sign-off slack | within 0.048 ps in both modes at every corner | closure7, make handoff |
| Four-state reset, RTL and netlist | no unknown control output | 0 unknown samples | closure7, own check |
| Coverage | 90% lines and branches | 100% lines, 99.6% branches | closure7, sign-off |
| Mutants | 85% (70% control) | 96.7% (95.0%) | closure7, sign-off |
| Power, workload at TT | not limited | 41.8 mW (26.1 mW of it the macros at 1.5 mW each) | closure7, sign-off |

The acknowledgment-to-rate latency, throughputs, bench, mutants and coverage
are judged by the sign-off command, which CI also runs (`signoff run
signoff/csa.toml --only lock,design,bench,mutants,coverage`). The bench
figures are those of the current RTL.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file, top `csa` |
| `sim/` | simulation models of the macro and the clock gate, benches of the own checks |
| `model/` | reference model used by the testbench |
| `tb/` | self-checking top-level testbench (twelve runs) |
| `murphi/` | protocol models of the filter and of the slice, queue and engine pipeline |
| `constraints/` | SDC by mode: `func.sdc`, `shift.sdc`, and `flow.sdc` for the flow |
| `flow/` | OpenROAD-flow-scripts configuration and the project's Tcl hooks |
| `scripts/` | CI checks of the placed design and the own sign-off figures |
| `signoff/` | sign-off configuration, locked limits and the pending list |
| `doc/` | specification, interface, floorplan and clocking, review, integration notes, models |
| `runs/` | run table, records of deciding runs, layout picture |
| `tests/` | fault tests of the project's own checks |

## Tools and commands

The project needs the installed EDA tools (Yosys with `read_slang`,
OpenROAD and OpenROAD-flow-scripts in `$FLOW_HOME`, Verilator, Icarus
Verilog, KLayout), ImageMagick for the layout pictures, `rumur` for `make model`, and the sign-off command
`signoff`, which is the project's sign-off. Only a `SIGNOFF PASS` from it
counts as signed off.

| Command | What it does |
|---|---|
| `bash .ci/run` | the test command of CI: macro views, bench, mutants and coverage by `signoff`, the three replay runs, flow to global placement, checks of the placed design and their fault tests, early sign-off |
| `make` | synthesis to GDS and the layout pictures |
| `make macro-libs` | the macro timing views with D for slow, typical and fast (`build/macro`) |
| `make eco` | threshold swaps on the routed database (part of `make`) |
| `make route-image` | the routed picture, cells coloured by unit (needs ImageMagick) |
| `make handoff` | after the sign-off: LEF, a late and an early Liberty view for each corner with the flat timing's OCV, GDS, netlist, SPEF, each mode's SDC per corner with resolved values, their read-back against the sign-off report, the views' check against the flat netlist in both modes, and the clock arrival table in `build/handoff` |
| `make handoff-tests` | faults that the hand-off must catch, on the views of the last `make handoff` |
| `make macro-whatif` | what-if timing of the final layout with the macro's arcs scaled to each corner (`build/whatif`), and `make macro-whatif-faults` for its bad inputs |
| `make bench` | the fifteen bench runs under Verilator |
| `make model` | the two Murphi models (outside CI) |
| `make signoff` | rebuilds what the flow has, runs `signoff run signoff/csa.toml`, the hand-off with its read-back against the sign-off, and the own checks |
| `make own-checks` | the own figures: four-state reset, scan shift, skew and insertion, clock arrival table, SLVT share, hold-buffer area, floorplan utilization, clock-tree slew |
| `make own-checks-tests` | bad inputs that each own check must fail on |

The hook scripts in `flow/scripts` are, by stage:

| Script | Stage and job |
|---|---|
| `floorplan.tcl`, `scan_replace.tcl` | floorplan: scan flops, the fixed outline and its utilization |
| `pins.tcl`, `macros.tcl`, `blockages.tcl`, `taps.tcl`, `pdn.tcl` | floorplan: pins by edge, bank columns of macros, channel blockages, taps, power grid to the M9 mesh |
| `global_place.tcl`, `scan_stitch.tcl`, `resize.tcl` | placement: scan chains stitched by location, timing report |
| `cts_pre.tcl` | clock tree: macro pins off the tree, gate clones per tile, SLVT gates |
| `cts_post.tcl`, `cts_balance.tcl`, `cts_fabric.tcl`, `clock_sinks.tcl` | clock tree: builder delays removed, spread leaves split, registers on upper tree nets given a leaf buffer, far cells of slow upper nets buffered, branches balanced, macro trunk, buffer at the clock pin, fabric tree balanced, repair |
| `route_global.tcl`, `route_timing.tcl`, `route_clock.tcl`, `route_report.tcl` | routing: clock layers and root rule; after the stage's own repair on the global route: a slew pass, slow clock leaves split by tile (a far tile joins a near leaf of its tree; the check runs twice), setup pass at a margin for the detailed route, a slew pass at a wider margin, hold pass, a last slew pass; timing and electrical summary |
| `eco.tcl` | repair after routing: threshold swaps planned with extraction and made with odb |
| `final_corners.tcl`, `layer_rc.tcl` | finishing: each corner's parasitics, M8 and M9 resistance |
| `handoff_*.tcl` | hand-off: SDC per mode and corner, raw timing model and its port slack, LEF, read-back, view check |
| `image.tcl` | layout pictures |

Flow stages rerun when the content of their inputs changes (hash stamps in
`build/flow/stamps`). `build/` may be a link to a cache folder.

## Open items

Nothing is open against a target: `signoff/pending` is empty. The
weaknesses below are listed plainly.

* The own `clock_slew` script prints PASS with no figure, because no
  constraint file sets `set_max_transition -clock_path`; there is no such
  limit to measure. The clock pin slew is judged by the sign-off's
  `clocks` check (41.4 ps at TT, closure7).
* The insertion delay of clk_core meets its limit by 8.2 ps (341.8 ps at
  the slow corner, closure7). The padded leaves of the register tree set
  it, since the tree stage pads them on the placement estimate and the
  global route reads the upper tree nets slower. A route-stage step that
  shortens such balance chains (branch `balance-trim`, 5f824c7) took the
  latest pin from 351.4 to 336.7 ps on the global route; its clean build
  was stopped when closure7 passed, and it is not in release 1.0
  (runs/closure7.rst, section 5).
* The global route's wire estimate reads the slew of long wires up to 32%
  low against extraction (closure6). The layer parasitics are the
  platform's correlation values and were not fitted to this block's
  extraction; the route stage's 30% slew margin stands in for that fit.
* Open points of the replay design are listed in the design review
  (C2.1 to C2.5), among them the slow tail after a list overflow, and the
  bench weaknesses in its section 3 (B1 to B4).
* `write_timing_model` leaves the timing derates out of the hand-off
  Liberty, so the model reads up to 43.9 ps more slack at the ports than
  the netlist (closure7, input setup at the slow corner).
