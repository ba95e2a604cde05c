# Timberline-CSA

Timberline-CSA is the congestion signal aggregator of an 800G scale-out NIC.
It takes one acknowledgment event per core cycle from the transport engine,
filters it against the context's cumulative acknowledgment and selective
bitmap, accumulates marked and acknowledged bytes for 512 contexts, and at
each window close sends a rate update to the pacer and a spraying weight
vector to the path selector. It is one flat ASAP7 block, `csa`, with 16
`fakeregfile_128x64` macros and about 48,000 cells, at 900 MHz on
`clk_core` and 450 MHz on `clk_fabric` (AHB-Lite registers).

![Routed csa, closure14 (release 1.1)](runs/csa_routed.png)

The picture shows the routed layout of closure14: the record macros along
the north edge and the history macros along the south edge, four bank
columns with their slices in the middle band, ingress and registers to the
west, and the close merge, rate engine and weight lanes to the east. Cells
are coloured by unit: ingress teal, registers lime, counters magenta, queue
cyan, weight lanes orange, rate engine green, close merge pink, banks 0 to 3
blue, turquoise, dark magenta and brown, clock tree red, other cells grey.
The clock pin and the first tree buffer below it are marked in yellow.

**Release 1.1 is the signed-off release.** Release 1.1 is commit 0f488c7.
Its release run, closure14 (runs/closure14.rst), was one `make signoff
NUM_CORES=12` from a clean clone of that commit, with no stage resumed
(1 h 57 min for the flow, sign-off, hand-off and own checks). The sign-off
ended in `SIGNOFF PASS csa: 29 passed; not applicable: frozen, antenna,
rebuilt, levels, faults`, every own check passed, and `signoff run
signoff/csa.toml --release` on the same build ended in `SIGNOFF PASS` as
well. Release 1.0 (0a1636c, closure7) stays buildable at its commit.
Releases are named by their commit in the table below, and the repository
holds no release tag. The commits after 0f488c7 change documents, records
and the pending list only.

| Release | Commit | Run | Verdict | Date of the run |
|---|---|---|---|---|
| 1.0 | 0a1636c | closure7 | SIGNOFF PASS, and SIGNOFF PASS with `--release`; every own check passed | 2026-12-26 |
| 1.1 | 0f488c7 | closure14 | SIGNOFF PASS, and SIGNOFF PASS with `--release`; every own check passed | 2026-12-27 |

Builds for release 1.1 that were not releases: closure10 of 2bb8f5c
(SIGNOFF FAIL, shift hold -1.4 ps at FF; own insertion and clock-tree slew
missed), closure11 of 8670e37 (SIGNOFF PASS; own clock-tree slew 81.0 ps
at two pins above the clock gates), closure12 of f318924 (SIGNOFF FAIL,
hold -6.1 ps at FF and port skew; a clock gate moved onto a register leaf)
and closure13 of ee259bd (stopped in the global route).

Release 1.1 carries the fixes of the review of release 1.0 (design review,
section 4). The hand-off Liberty carries the flat timing's OCV in a late
and an early view per corner and covers both modes, the hand-off cannot
drop the macro clock delay D, the constraints set a clock-path slew limit
of 75 ps that the own `clock_slew` check measures at every tree pin, and
the macro paths' exposure to the memory's own corners is stated
(integration notes, section 11). Release 1.0's layout missed that limit at
164.1 ps on the register tree's two upper nets (closure9). The tree is now
built again above the register tree's leaves with short nets, a net above
the clock gates near the limit takes a twin of its buffer, and the macro
trunk stands midway between the bank columns (floorplan document, section
8.1, steps 5, 6 and 8). On closure14 every tree pin reads 70.1 ps at most
at the slow corner, and the insertion delay is 338.9 ps.

**RTL freeze.** The RTL is frozen at 2ba54ad. The changes after the first
freeze (8c7ca3e) are the four-level `behind` compare of the filter and the
close claim with replay units, each with its reason in runs/rtl_c2.rst.
The outline is fixed at a die of 210.060 x 105.030 um (22,062.6 um2,
2.000:1) with a core of 205.740 x 100.710 um, derived in the floorplan
document. The outline was fixed at the first freeze for a starting
utilization of 53%, which the netlist of 8c7ca3e gave (53.1%, clean2). The
close claim with replay units added 0.9 point, so the netlist of 2ba54ad
fills the core to 54.0% in the flow's floorplan line and 54.2% in the own
check, which leaves taps, end caps, fill and decaps out. Both lie within
the target's 2 points.

## Targets and measured results

Figures come from the run or test named beside them. Sign-off figures are
the `signoff` command's; the own figures are the project's scripts on the
final database with the flow's extracted parasitics, on closure14, the
release build of release 1.1, unless another run is named. Figures marked
(estimate) rest on the register file's typical-only view or on the
estimated macro clock delay D, and the macro paths' exposure to the
memory's own corners is given in the integration notes, section 11.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Core clock | 1.111 ns | setup slack +11.0 ps (func, SS), +167.7 ps TT, +243.1 ps FF; macro paths +29.6 ps at SS (estimate) | closure14, sign-off |
| Scan shift | 10 ns, scan_en timed | setup +4,184.5 ps, hold +7.5 ps | closure14, sign-off |
| Hold, SS, TT and FF, 5% OCV | no violation | +7.5 ps at FF (`scan_in[8]` to a scan input of bank 3), +19.7 ps at TT, +28.6 ps at SS | closure14, sign-off |
| Events per cycle | at least 1.0 | 1.000 | bench, test=workload |
| Window closes per cycle | at least 1.0 | 1.000 | bench, test=workload |
| Acknowledgment to rate update | at most 22 cycles | 19 | bench, test=workload |
| Deferred close answered | bounds of specification 12 | within a+55, a+56+32j, a+4,376, a+16,664 | bench, test=contention, overflow, walk |
| Cells | about 50,000 | 48,154 at synthesis, 58,161 placed | closure14, sign-off |
| Outline | 2:1, 21,930 to 22,150 um2 | 210.060 x 105.030 um, 22,062.6 um2, 2.000:1 | closure14, sign-off goals |
| Starting utilization | 53% | 54.2% at the floorplan (see RTL freeze) | closure14, own check |
| SLVT share of cells | at most 32% | 13.66% | closure14, own check |
| Scan | 16 chains, full scan | 16 chains of 416 to 417 flops, one lockup latch; shift simulation passes | closure14, own check |
| Clock skew, macro delay included | at most 80 ps | clk_core 50.7 ps slow, 38.1 ps fast; clk_fabric 12.5 ps slow, 8.2 ps fast (estimate) | closure14, own check |
| Insertion delay | at most 350 ps | clk_core 338.9 ps slow, 225.7 ps fast; clk_fabric 286.0 ps slow (estimate) | closure14, own check |
| Clock-tree slew, every tree pin | at most 75 ps (constraints) | 70.1 ps slow, 66.1 ps typical, 65.6 ps fast, at `macro_column_3/A`, 9,935 pins in each mode (release 1.0's layout: 164.1 ps, closure9) | closure14, own check |
| Hold buffers | under 10% of cell area | 6.77% | closure14, own check |
| Static IR drop, fed at the bumps | at most 3% per rail | 1.94% VDD, 2.22% VSS (estimate) | closure14, sign-off |
| Slew, capacitance, fanout | kit and SDC limits | no pin over; worst slew 280.1 ps at SS against 320 ps | closure14, sign-off |
| Clock pin slew at TT | at most 60 ps (kit) | 49.2 ps | closure14, sign-off |
| Port register skew | 5% of the period (55.6 ps) | 19.8 ps func, 26.2 ps shift | closure14, sign-off |
| Main figures against the record | within 2% of runs/signoff.csv (written by `signoff run --record` on closure5's build) | 21 of 21 | closure14, sign-off |
| Hand-off constraints read back | sign-off slack | within 0.033 ps in both modes at every corner | closure14, make handoff |
| Hand-off Liberty against the flat netlist | no port more than 1 ps optimistic | 0.001 ps at most in both modes at every corner (raw model of closure9: 43.9 ps) | closure14, make handoff |
| Four-state reset, RTL and netlist | no unknown control output | 0 unknown samples | closure14, own check |
| Coverage | 90% lines and branches | 100% lines, 99.6% branches | closure14, sign-off |
| Mutants | 85% (70% control) | 96.7% (95.0%) | closure14, sign-off |
| Power, workload at TT | not limited | 41.3 mW, of which 26.1 mW are the macros (estimate) | closure14, sign-off |

The macros' 26.1 mW are the 1.5 mW that the requirements fix for each of
the 16 (24.0 mW), which the sign-off adds to each instance, and 2.1 mW that
the kit's view still gives them: 2.06 mW of leakage (0.129 mW a macro) and
0.05 mW of switching on their outputs. The view's leakage thus counts on
top of the fixed figure, which makes the power and the IR drop about 5%
pessimistic on the macros.

The routed figures repeat exactly between builds of one commit at
12 threads on one machine (runs/repeat9.rst), and closure11's tree stage
gave the same database as trial tree2 at 4 threads. A repeat of release 1.0 on another machine
of the same kind differed from the detailed route on, by up to 1.2 ps of
setup, 1.2 ps of hold at FF, 3.6 ps of hold at SS, 3.0 ps of port skew,
0.6 ps of insertion delay and 1.8 ps of skew. Every margin of release 1.1
above is at least six times that spread (hold at FF: 7.5 ps). The spread
of the clock-tree slew between machines was not measured, and its margin
is 4.9 ps.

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
| `eco/` | functional ECO 1: patches of the RTL, model and bench, and the ECO stage's scripts |
| `signoff/` | sign-off configurations of the release and of ECO 1, locked limits and the pending list |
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
| `bash .ci/run` | the test command of CI: macro views, bench, mutants and coverage by `signoff`, the three replay runs, the ECO configuration's lock, design and bench on the patched copy, flow to global placement, checks of the placed design and their fault tests, early sign-off |
| `make` | synthesis to GDS and the layout pictures |
| `make macro-libs` | the macro timing views with D for slow, typical and fast (`build/macro`) |
| `make eco` | threshold swaps on the routed database (part of `make`) |
| `make route-image` | the routed picture, cells coloured by unit (needs ImageMagick) |
| `make handoff` | after the sign-off: LEF, a late and an early Liberty view for each corner with the flat timing's OCV, GDS, netlist, SPEF, each mode's SDC per corner with resolved values, their read-back against the sign-off report, the views' check against the flat netlist in both modes, and the clock arrival table in `build/handoff` |
| `make handoff-tests` | faults that the hand-off must catch, on the views of the last `make handoff` |
| `make macro-whatif` | what-if timing of the final layout with the macro's arcs scaled to each corner (`build/whatif`), and `make macro-whatif-faults` for its bad inputs |
| `make bench` | the fifteen bench runs under Verilator |
| `make model` | the two Murphi models (outside CI) |
| `make signoff` | rebuilds what the flow has, runs `signoff run signoff/csa.toml` on release 1.1's database beside ECO 1 (`make eco1-all`), then `signoff run signoff/csa_eco1.toml`, the hand-off of the ECO database with its read-back against that sign-off, the own checks and the macro what-if on the ECO database |
| `make eco1-src` | the patched copy of the RTL, model and bench in `build/eco1/src`, and its design file |
| `make eco1-bench`, `make eco1-bench-base` | the fifteen bench runs on the patched copy; the patched bench's `indirect` run on release 1.1's RTL, which must fail |
| `make eco1-function` | `signoff run signoff/csa_eco1.toml --only lock,design,bench` on the patched copy (run by CI) |
| `make eco1-all` | ECO 1 on the routed database: patched synthesis, changed cones, placement and repair, route, threshold swaps, finishing, GDS, route comparison, picture, and timing of both modes at both corners before and after (`build/eco1`) |
| `make own-checks` | the own figures: four-state reset, scan shift, skew and insertion, clock arrival table, SLVT share, hold-buffer area, floorplan utilization, clock-tree slew |
| `make own-checks-tests` | bad inputs that each own check must fail on |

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
| `handoff_*.tcl` | hand-off: SDC per mode and corner, raw timing model and its port slack, LEF, read-back, view check |
| `image.tcl` | layout pictures |

The ECO scripts in `eco/` are, by step:

| Script | Step and job |
|---|---|
| `eco1_*.patch`, `design_copy.py` | the RTL, model and bench changes, applied to a copy, and that copy's design file |
| `netlist_dump.tcl`, `netlist_diff.py` | connectivity of the synthesized and routed databases; changed endpoints by structure and simulation, and the edits that copy the patched cones |
| `eco1_route.tcl` | edits, dead-cell sweep, placement of the new cells with every other cell locked, repair of the new cones, incremental global route, detailed route from the guides, fillers |
| `eco1_swap.tcl` | threshold swaps after the route, planned with extraction and made with odb |
| `eco1_timing.tcl`, `def_compare.py` | both modes at both corners with each database's parasitics; nets, clock nets and layers that the route changed |

Flow stages rerun when the content of their inputs changes (hash stamps in
`build/flow/stamps`). `build/` may be a link to a cache folder.

## Open items

`signoff/pending` is empty: release 1.1 meets every check. The weaknesses
are listed plainly below.

* The clock-tree slew has 4.9 ps of margin on closure14 (70.1 ps at the
  macro trunk's east column buffer). The upper tree nets read up to 1.5
  times the slew of their placement estimate after routing (closure11),
  and the global route takes some of them well off the straight line
  (runs/tree2.rst, section 5); the cause was not measured. A spacing rule
  on all 647 clock nets above the leaves (closure13) left the global route
  unable to clear its overflow, and a build whose routes detour more may
  miss the limit.
* The insertion delay has 11.1 ps of margin on closure14 (338.9 ps), and
  read 347.0 ps on closure11 with a twin on the latest register's branch.
* The tree steps were tuned on one placement. On closure12's placement,
  made from other flow constraints, the route stage moved a clock gate onto
  a register leaf (fixed since) and the tree missed its limits.
* The route stage's split of a slow clock leaf moves the leaf's buffer to
  the centre of the part it keeps, which can lengthen the buffer's input
  wire: on closure12 such an input read 151.5 ps.
* The flow constraints time `scan_en` at the core period with 445 ps of
  external delay, which neither sign-off mode does, so its paths to the
  clock gates' test enables set the flow's setup figure. A budget equal to
  the shift mode's (closure12) was taken out again, since that build's
  setup pass took hold to -56.1 ps on the global route for a cause not
  found.
* The sign-off's electrical check does not hold the inputs of clock-tree
  buffers to the constraints' clock-path limit: it passed closure9 with
  20 leaf-buffer inputs over it, and a timing session with the same constraints lists
  none of them under `report_check_types -max_slew`. The own `clock_slew`
  check holds every tree pin to the limit in its place.
* The macro paths rest on the register file's typical view with D. A
  what-if timing with the macro's arcs scaled by the kit flop's corner
  ratio (`make macro-whatif`, runs/whatif_closure14.rst) puts paths of
  13 macros below zero at the slow corner, down to -99.5 ps, nearly all of
  them slice loops. The
  memory's own slow view must meet the figures of the integration notes,
  section 11.
* The hand-off Liberty views are exact at the hand-off's operating point
  (BUFx2 drivers, 5 fF loads) and assume that the chip derates the block's
  cell by 0.95 and 1.05. A slower input slew at the chip is not covered.
* Hold at the fast corner has 7.5 ps of margin on closure14, on a scan
  input path from `scan_in[8]`. On closure10's layout the shift mode's
  hold at the scan-enable pins read -1.4 ps at FF after the ECO's swaps,
  since the flow constraints time `scan_en` at the core period and the
  route stage's hold pass could not add delay to it. The ECO now drops a
  plan that takes hold below zero.
* The global route's wire estimate reads the slew of long wires up to 32%
  low against extraction (closure6), and the placement estimate of the
  clock tree read the upper tree nets of closure10 up to 37% low. The
  layer parasitics are the platform's correlation values and were not
  fitted to this block's extraction; the route stage's 30% slew margin
  stands in for that fit.
* Open points of the replay design are listed in the design review
  (C2.1 to C2.5), among them the slow tail after a list overflow, and the
  bench weaknesses in its section 3 (B1 to B4). C2.2, an indirect write of
  the record high word that still writes `trim_done` and `valid`, is a
  functional fault left for a functional ECO.
