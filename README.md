# Timberline-CSA

Timberline-CSA is the congestion signal aggregator of an 800G scale-out NIC.
It takes one acknowledgment event per core cycle from the transport engine,
filters it against the context's cumulative acknowledgment and selective
bitmap, accumulates marked and acknowledged bytes for 512 contexts, and at
each window close sends a rate update to the pacer and a spraying weight
vector to the path selector. It is one flat ASAP7 block, `csa`, with 16
`fakeregfile_128x64` macros and about 46,000 cells, at 900 MHz on
`clk_core` and 450 MHz on `clk_fabric` (AHB-Lite registers).

![Routed csa, closure1](runs/csa_routed.png)

The picture shows the routed layout of closure1: the record macros along
the north edge and the history macros along the south edge, four bank
columns with their slices in the middle band, ingress and registers to the
west, and the close merge, rate engine and weight lanes to the east. Cells
are coloured by unit: ingress teal, registers lime, counters magenta, queue
cyan, weight lanes orange, rate engine green, close merge pink, banks 0 to 3
blue, turquoise, dark magenta and brown, clock tree red, other cells grey.
The clock pin and the root buffer are marked in yellow.

**Status: not signed off.** The last layout, closure1 (runs/closure1.rst),
was built by `make signoff` from a clean clone of 86ec6d5, resumed once at
the ECO stage with the ECO plan of fc586b1. Its sign-off passed 25 checks
and left setup at the slow corner (-64.9 ps), 14 slew pins and the
record open. The close claim and replay change (design review C2) came
after it, so the layout has not been rebuilt with the current RTL. The
open items are listed in `signoff/pending` and below.

**RTL freeze.** The RTL is frozen at 2ba54ad. The changes after the first
freeze (8c7ca3e) are the four-level `behind` compare of the filter and the
close claim with replay units, each with its reason in runs/rtl_c2.rst.
The outline is fixed at a die of 210.060 x 105.030 um (22,062.6 um2,
2.000:1) with a core of 205.740 x 100.710 um, derived in the floorplan
document; the closure1 netlist filled it to 53.2%.

## Targets and measured results

Figures come from the run or test named beside them. Sign-off figures are
the `signoff` command's; the own figures are the project's scripts on the
final database with the flow's extracted parasitics.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Core clock | 1.111 ns | setup slack -64.9 ps (func, SS; missed), +158.9 ps TT, +226.7 ps FF | closure1, sign-off |
| Scan shift | 10 ns, scan_en timed | setup +4,133 ps, hold +11.5 ps | closure1, sign-off |
| Hold, SS, TT and FF, 5% OCV | no violation | +11.5 ps at FF, +21.8 ps at TT | closure1, sign-off |
| Events per cycle | at least 1.0 | 1.000 | bench, test=workload |
| Window closes per cycle | at least 1.0 | 1.000 | bench, test=workload |
| Acknowledgment to rate update | at most 22 cycles | 19 | bench, test=workload |
| Deferred close answered | bounds of specification 12 | within a+55, a+56+32j, a+4,376, a+16,664 | bench, test=contention, overflow, walk |
| Cells | about 50,000 | 46,562 at synthesis, 55,855 placed | closure1 |
| Outline | 2:1, 21,930 to 22,150 um2 | 210.060 x 105.030 um, 22,062.6 um2, 2.000:1 | closure1, sign-off goals |
| Starting utilization | 53% | 53.3% at the floorplan | closure1, own check |
| SLVT share of cells | at most 32% | 15.7% | closure1, own check |
| Scan | 16 chains, full scan | 16 chains of 405 to 406 flops, one lockup latch; shift simulation passes | closure1, own check |
| Clock skew, macro delay included | at most 80 ps | 53.8 ps slow, 41.3 ps fast | closure1, own check |
| Insertion delay | at most 350 ps | clk_core 294.3 ps slow, 200.5 ps fast; clk_fabric 263.0 ps slow | closure1, own check |
| Hold buffers | under 10% of cell area | 7.13% | closure1, own check |
| Static IR drop, fed at the bumps | at most 3% per rail | 1.93% VDD, 2.21% VSS | closure1, sign-off |
| Slew, capacitance, fanout | kit and SDC limits | 14 pins over 320 ps at SS, worst 375.1 ps (missed) | closure1, sign-off |
| Clock pin slew at TT | at most 60 ps (kit) | 38.4 ps | closure1, sign-off |
| Port register skew | 5% of the period (55.6 ps) | 30.3 ps | closure1, sign-off |
| Hand-off constraints read back | sign-off slack | within 0.03 ps in both modes at every corner | closure1, make handoff |
| Four-state reset, RTL and netlist | no unknown control output | 0 unknown samples | closure1, own check |
| Coverage | 90% lines and branches | 100% lines, 99.5% branches | closure1, sign-off |
| Mutants | 85% (70% control) | 86.7% (95.0%) on closure1; 90.0% (27 of 30) with the testbench of 99a5ca7 | sign-off |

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
| `make` | synthesis to GDS, the layout pictures and the hand-off views |
| `make macro-libs` | the macro timing views with D for slow, typical and fast (`build/macro`) |
| `make eco` | threshold swaps on the routed database (part of `make`) |
| `make route-image` | the routed picture, cells coloured by unit (needs ImageMagick) |
| `make handoff` | LEF, Liberty for each corner, GDS, netlist, SPEF, each mode's SDC per corner with resolved values, their read-back, and the clock arrival table in `build/handoff` |
| `make bench` | the fifteen bench runs under Verilator |
| `make model` | the two Murphi models (outside CI) |
| `make signoff` | rebuilds what the flow has, runs `signoff run signoff/csa.toml`, the hand-off with its read-back against the sign-off, and the own checks |
| `make own-checks` | the own figures: four-state reset, scan shift, skew and insertion, clock arrival table, SLVT share, hold-buffer area, floorplan utilization, clock slew |

The hook scripts in `flow/scripts` are, by stage:

| Script | Stage and job |
|---|---|
| `floorplan.tcl`, `scan_replace.tcl` | floorplan: scan flops, the fixed outline and its utilization |
| `pins.tcl`, `macros.tcl`, `blockages.tcl`, `taps.tcl`, `pdn.tcl` | floorplan: pins by edge, bank columns of macros, channel blockages, taps, power grid to the M9 mesh |
| `global_place.tcl`, `scan_stitch.tcl`, `resize.tcl` | placement: scan chains stitched by location, timing report |
| `cts_pre.tcl` | clock tree: macro pins off the tree, gate clones per tile, SLVT gates |
| `cts_post.tcl`, `cts_balance.tcl`, `cts_fabric.tcl` | clock tree: builder delays removed, spread leaves split, registers on upper tree nets given a leaf buffer, branches balanced, macro trunk, buffer at the clock pin, fabric tree balanced, repair |
| `route_global.tcl`, `route_timing.tcl`, `route_report.tcl` | routing: clock layers and root rule, repair margins, slew and hold passes after the stage's repair, timing and electrical summary |
| `eco.tcl` | repair after routing: threshold swaps planned with extraction and made with odb |
| `final_corners.tcl`, `layer_rc.tcl` | finishing: each corner's parasitics, M8 and M9 resistance |
| `handoff_*.tcl` | hand-off: SDC per mode and corner, Liberty, LEF, read-back |
| `image.tcl` | layout pictures |

Flow stages rerun when the content of their inputs changes (hash stamps in
`build/flow/stamps`). `build/` may be a link to a cache folder.

## Open items

* Setup at the slow corner misses by 64.9 ps on closure1, on the path from
  the rate engine's result context through the queue's entry compare into
  `u_queue.queue_count`. The current RTL registers that compare a cycle
  early; the layout has not been rebuilt with it.
* 14 pins over the 320 ps slew limit at SS on closure1, worst 375.1 ps at
  `place9001/A`, placement buffers on long nets that the route-stage repair
  left.
* The layout has not been rebuilt with the close claim and replay change,
  so no sign-off, hand-off or own figure covers it yet, and the outline's
  utilization with its 179 more flop bits is not measured.
* closure1 was resumed at the ECO stage with a changed ECO plan, so no
  single commit of the main line has yet been built by one `make signoff`
  from a clean clone (design review C5).
* `runs/signoff.csv` is not written yet, so the sign-off check `record`
  stays open.
* Open points of the replay design are listed in the design review
  (C2.1 to C2.5), among them the slow tail after a list overflow.
* `write_timing_model` leaves the timing derates out of the hand-off
  Liberty, so the model reads up to 53 ps more slack at the ports than the
  netlist (cts4b).
