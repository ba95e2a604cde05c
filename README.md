# Timberline-CSA

Timberline-CSA is the congestion signal aggregator of an 800G scale-out NIC.
It takes one acknowledgment event per core cycle from the transport engine,
filters it against the context's cumulative acknowledgment and selective
bitmap, accumulates marked and acknowledged bytes for 512 contexts, and at
each window close sends a rate update to the pacer and a spraying weight
vector to the path selector. It is one flat ASAP7 block, `csa`, with 16
`fakeregfile_128x64` macros and about 46,000 cells, at 900 MHz on
`clk_core` and 450 MHz on `clk_fabric` (AHB-Lite registers).

![Routed csa, closure6](runs/csa_routed.png)

The picture shows the routed layout of closure6: the record macros along
the north edge and the history macros along the south edge, four bank
columns with their slices in the middle band, ingress and registers to the
west, and the close merge, rate engine and weight lanes to the east. Cells
are coloured by unit: ingress teal, registers lime, counters magenta, queue
cyan, weight lanes orange, rate engine green, close merge pink, banks 0 to 3
blue, turquoise, dark magenta and brown, clock tree red, other cells grey.
The clock pin and the first tree buffer below it are marked in yellow.

**Status: not signed off.** The last layout, closure6 (runs/closure6.rst),
was built by one `make signoff NUM_CORES=12` from a clean clone of f4662b5,
with no stage resumed (3 h 02 min). Its sign-off ended in SIGNOFF FAIL with
28 checks passed, `record` among them: setup +9.8 ps at SS, hold +9.9 ps at
FF, clock pin slew 38.8 ps at TT, IR drop, routing, DRC and LVS all met.
`electrical` failed on one data pin, 14.0 ps over the slew limit at SS,
behind a 124 um wire whose slew the global route read 28% low. Of the own
checks, the insertion delay of clk_core missed: 362.0 ps at the slow corner
against 350 ps, at a far register of bank 2 that the route stage's leaf
split put on a buffer of its own at the end of a 40 um wire. Every other
own check passed. Fixes for both misses are committed after the build and
were tried on closure6's databases (runs/route6.rst); they have not been
built clean. The hand-off views of `make handoff` come from closure6, the
best routed database so far, which is not signed off. The open items are
listed in `signoff/pending` and below.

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
| Core clock | 1.111 ns | setup slack +9.8 ps (func, SS), +176.4 ps TT, +259.5 ps FF | closure6, sign-off |
| Scan shift | 10 ns, scan_en timed | setup +4,179.5 ps, hold +9.9 ps | closure6, sign-off |
| Hold, SS, TT and FF, 5% OCV | no violation | +9.9 ps at FF, +16.5 ps at TT, +20.1 ps at SS | closure6, sign-off |
| Events per cycle | at least 1.0 | 1.000 | bench, test=workload |
| Window closes per cycle | at least 1.0 | 1.000 | bench, test=workload |
| Acknowledgment to rate update | at most 22 cycles | 19 | bench, test=workload |
| Deferred close answered | bounds of specification 12 | within a+55, a+56+32j, a+4,376, a+16,664 | bench, test=contention, overflow, walk |
| Cells | about 50,000 | 48,154 at synthesis, 58,045 placed | closure6, sign-off |
| Outline | 2:1, 21,930 to 22,150 um2 | 210.060 x 105.030 um, 22,062.6 um2, 2.000:1 | closure6, sign-off goals |
| Starting utilization | 53% | 54.2% at the floorplan | closure6, own check |
| SLVT share of cells | at most 32% | 13.59% | closure6, own check |
| Scan | 16 chains, full scan | 16 chains of 416 to 417 flops, one lockup latch; shift simulation passes | closure6, own check |
| Clock skew, macro delay included | at most 80 ps | 71.5 ps slow, 64.4 ps fast | closure6, own check |
| Insertion delay | at most 350 ps | clk_core 362.0 ps slow (missed), 253.1 ps fast; clk_fabric 282.8 ps slow | closure6, own check |
| Hold buffers | under 10% of cell area | 6.72% | closure6, own check |
| Static IR drop, fed at the bumps | at most 3% per rail | 1.94% VDD, 2.22% VSS | closure6, sign-off |
| Slew, capacitance, fanout | kit and SDC limits | 1 data pin over 320 ps at SS, 334.0 ps (missed) | closure6, sign-off |
| Clock pin slew at TT | at most 60 ps (kit) | 38.8 ps | closure6, sign-off |
| Port register skew | 5% of the period (55.6 ps) | 33.0 ps func, 52.9 ps shift | closure6, sign-off |
| Main figures against the record | within 2% of runs/signoff.csv (written by `signoff run --record` on closure5's build) | 21 of 21 | closure6, sign-off |
| Hand-off constraints read back | sign-off slack | within 0.044 ps in both modes at every corner | closure6, make handoff |
| Four-state reset, RTL and netlist | no unknown control output | 0 unknown samples | closure6, own check |
| Coverage | 90% lines and branches | 100% lines, 99.6% branches | closure6, sign-off |
| Mutants | 85% (70% control) | 96.7% (95.0%) | closure6, sign-off |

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
| `cts_post.tcl`, `cts_balance.tcl`, `cts_fabric.tcl`, `clock_sinks.tcl` | clock tree: builder delays removed, spread leaves split, registers on upper tree nets given a leaf buffer, branches balanced, macro trunk, buffer at the clock pin, fabric tree balanced, repair |
| `route_global.tcl`, `route_timing.tcl`, `route_clock.tcl`, `route_report.tcl` | routing: clock layers and root rule; after the stage's own repair on the global route: a slew pass, slow clock leaves split by tile (a far tile joins a near leaf of its tree; the check runs twice), setup pass at a margin for the detailed route, a slew pass at a wider margin, hold pass, a last slew pass; timing and electrical summary |
| `eco.tcl` | repair after routing: threshold swaps planned with extraction and made with odb |
| `final_corners.tcl`, `layer_rc.tcl` | finishing: each corner's parasitics, M8 and M9 resistance |
| `handoff_*.tcl` | hand-off: SDC per mode and corner, Liberty, LEF, read-back |
| `image.tcl` | layout pictures |

Flow stages rerun when the content of their inputs changes (hash stamps in
`build/flow/stamps`). `build/` may be a link to a cache folder.

## Open items

* One data pin, `u_rate_engine.g_stage[17].rate[10]$_DFF_P_/D`, stands
  14.0 ps over the 320 ps slew limit at SS on closure6 (334.0 ps). Its
  124 um wire read 241.3 ps on the global route, inside the route stage's
  20% margin; over every pin, extraction read up to 1.48 times the global
  route's slew. A slew pass at a 30% margin between the setup and hold
  passes is committed. Routed as a trial on closure6's global route, it
  left the pin at 114.4 ps and no pin over the limit, with setup +15.3 ps
  and hold +10.7 ps after extraction (runs/route6.rst). Not built clean.
* The insertion delay of clk_core missed its limit on closure6 (362.0 ps
  at the slow corner against 350 ps, own check) at bank 2's `stage_valid`,
  which the leaf split put on a twin buffer at the end of a 40 um input
  wire. The split now lets a far tile join a register leaf of the same
  tree within 25 um, and the leaf check runs twice, since a join made one
  leaf slow (78.5 ps) on closure6's tree database. With both, the latest
  clock pins on the global route are the queue registers at 351.4 ps
  (closure6: 371.8 ps at `stage_valid`), which closure6 routed at
  346.4 ps (runs/route6.rst). Not routed or built clean.
* Release 1.0 has not been made, since no layout has passed.
* Before any split, the insertion delay of clk_core was 341.2 ps at the
  slow corner on closure4, 8.8 ps under its limit, since the
  specification's BUFx2 at the clock pin and the builder's upper tree
  leave the latest leaf at 354 ps before the balance (runs/cts6.rst).
* The global route's wire estimate reads the slew of long wires up to 32%
  low against extraction (closure6). The layer parasitics are the
  platform's correlation values and were not fitted to this block's
  extraction; the wider slew margin stands in for that fit.
* Open points of the replay design are listed in the design review
  (C2.1 to C2.5), among them the slow tail after a list overflow, and the
  bench weaknesses in its section 3 (B1 to B4).
* `write_timing_model` leaves the timing derates out of the hand-off
  Liberty, so the model reads up to 43.8 ps more slack at the ports than
  the netlist (closure6, input setup at the slow corner).
