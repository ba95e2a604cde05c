# Timberline-CSA

Timberline-CSA is the congestion signal aggregator of an 800G scale-out NIC.
It takes one acknowledgment event per core cycle from the transport engine,
filters it against the context's cumulative acknowledgment and selective
bitmap, accumulates marked and acknowledged bytes for 512 contexts, and at
each window close sends a rate update to the pacer and a spraying weight
vector to the path selector. It is one flat ASAP7 block, `csa`, with 16
`fakeregfile_128x64` macros and about 48,000 cells, at 900 MHz on
`clk_core` and 450 MHz on `clk_fabric` (AHB-Lite registers).

![Routed csa, closure15 ECO database (release 1.2)](runs/csa_routed.png)

The picture shows the routed layout of closure15's ECO database: the record macros along
the north edge and the history macros along the south edge, four bank
columns with their slices in the middle band, ingress and registers to the
west, and the close merge, rate engine and weight lanes to the east. Cells
are coloured by unit: ingress teal, registers lime, counters magenta, queue
cyan, weight lanes orange, rate engine green, close merge pink, banks 0 to 3
blue, turquoise, dark magenta and brown, clock tree red, other cells grey.
The clock pin and the first tree buffer below it are marked in yellow.

**Release 1.2 is functional ECO 1 on release 1.1.** An indirect write of
the record high word (IND_DATA3) now keeps record bits [62:56], so a stale
read-modify-write can neither take a second trim close in one window nor
count a packet again (Timberline-CSA Interface, section 6.3; design
review, C2.2). The change was made as an ECO on release 1.1's routed
database: release 1.1's RTL, scripts and database stay as they are, the
RTL, model and bench changes are patches in `eco/`, and a scripted stage
copies the changed logic into the routed database (runs/eco1.rst).
Release 1.2 is commit a5c6acc, release build closure16 (runs/closure16.rst,
runs/eco1.rst). One `make signoff NUM_CORES=12` from a clean clone of
a5c6acc with an empty build folder ran in 1 h 57 min and exited with
status 0. It ended in `SIGNOFF PASS csa: 29 passed` on release 1.1's
database and `SIGNOFF PASS csa_eco1: 30 passed; not applicable: antenna,
rebuilt, levels, faults` on the ECO database, with the `[frozen]` table
kept against release 1.1's routed database and the ECO netlist proved
equal to the patched RTL's synthesis, and every own check passed on the
ECO database. `signoff run signoff/csa_eco1.toml --release` on the same
build also ended in `SIGNOFF PASS` (6 min 44 s), with `release` true in
its report. closure16's two final databases are byte for byte those of
closure15, the build on which the ECO stage was developed (runs/closure15.rst),
and every sign-off, own-check and hand-off figure equals closure15's, so
the figures below that name closure15 are also closure16's. Later commits
add bench cases to the ECO's bench and model patches and narrow the ECO
stage's content stamp to the RTL patch. `make signoff` at 8232b29 on a
copy of closure16's build (closure17, 50 min) ran the ECO again, gave the
same ECO database byte for byte and passed both sign-offs with the new
bench cases. Release 1.1
(0f488c7, closure14) and release 1.0 (0a1636c, closure7) stay buildable at
their commits. Releases are named by their commit in the table below, and
the repository holds no release tag.

| Release | Commit | Run | Verdict | Date of the run |
|---|---|---|---|---|
| 1.0 | 0a1636c | closure7 | SIGNOFF PASS, and SIGNOFF PASS with `--release`; every own check passed | 2026-12-26 |
| 1.1 | 0f488c7 | closure14 | SIGNOFF PASS, and SIGNOFF PASS with `--release`; every own check passed | 2026-12-27 |
| 1.2 | a5c6acc | closure16 | SIGNOFF PASS for csa and csa_eco1, and SIGNOFF PASS with `--release` for csa_eco1; every own check passed on the ECO database | 2026-12-27 |

Builds for release 1.1 that were not releases: closure10 of 2bb8f5c
(SIGNOFF FAIL, shift hold -1.4 ps at FF; own insertion and clock-tree slew
missed), closure11 of 8670e37 (SIGNOFF PASS; own clock-tree slew 81.0 ps
at two pins above the clock gates), closure12 of f318924 (SIGNOFF FAIL,
hold -6.1 ps at FF and port skew; a clock gate moved onto a register leaf)
and closure13 of ee259bd (stopped in the global route). The build for
release 1.2 that was not a release is closure15 at 51d8020 (SIGNOFF PASS
for both configurations and with `--release`, but its `make signoff` was
started seven times while the ECO stage was fixed).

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

Release 1.2 carries the fixes of the review of release 1.1 (design
review, section 5). The ECO stage keeps the clock tree's cells, places and
sinks (`[frozen]` `clock_tree`), counts the rerouted nets and the clock
nets among them, and the own checks read the clock-tree slew, insertion and
skew on the ECO database (W1). It times and repairs with the two sign-off
modes' constraints rather than the flow's (W2), reads the slack at every
changed endpoint before and after and runs the macro what-if on the ECO
database (W3), and the hand-off comes from the ECO database (W4).

**RTL freeze.** The RTL is frozen at 2ba54ad; release 1.2's change is the
patch `eco/eco1_rtl.patch`, which the ECO applies to a copy. The changes after the first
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

Figures come from the run named beside them. Release 1.2's are those of
closure15's ECO database, which closure16 rebuilt byte for byte. Release 1.1's sign-off figures are those of
closure15's base database, which the sign-off read equal to closure14's in
every figure below, and its own-check figures are closure14's, since
closure15 ran the own checks on the ECO database only. Sign-off figures are the `signoff` command's (`signoff/csa_eco1.toml`
and `signoff/csa.toml`); the own figures are the project's scripts on each
final database with the flow's extracted parasitics. Figures marked
(estimate) rest on the register file's typical-only view or on the
estimated macro clock delay D, and the macro paths' exposure to the
memory's own corners is given in the integration notes, section 11.

| Target | Limit | Release 1.2 (ECO) | Release 1.1 | Source |
|---|---|---|---|---|
| Core clock | 1.111 ns | setup +13.8 ps (func, SS), +164.7 ps TT, +240.2 ps FF | +11.0, +167.7, +243.1 ps | sign-off |
| Scan shift | 10 ns, scan_en timed | setup +4,183.4 ps, hold +8.3 ps | +4,184.5 ps, +7.5 ps | sign-off |
| Hold, SS, TT and FF, 5% OCV | no violation | +8.3 ps at FF, +20.4 ps at TT, +30.8 ps at SS | +7.5, +19.7, +28.6 ps | sign-off |
| ECO setup and hold against release 1.1 | no worse than the spread (1.2 ps; 3.6 ps of hold at SS) | +2.8 ps setup, +0.8 ps hold at FF, +2.2 ps hold at SS | | sign-off goals |
| ECO cells | 86 added, 50 removed (runs/eco1.rst) | 78 added, 45 removed, 10 resized, 0 moved | | sign-off frozen |
| Events per cycle | at least 1.0 | 1.000 | 1.000 | bench, test=workload |
| Window closes per cycle | at least 1.0 | 1.000 | 1.000 | bench, test=workload |
| Acknowledgment to rate update | at most 22 cycles | 19 | 19 | bench, test=workload |
| Deferred close answered | bounds of specification 12 | within a+55, a+56+32j, a+4,376, a+16,664 | the same | bench, test=contention, overflow, walk |
| Cells | about 50,000 | 48,770 at synthesis, 58,194 placed | 48,154, 58,161 | sign-off |
| Outline | 2:1, 21,930 to 22,150 um2 | 210.060 x 105.030 um, 22,062.6 um2, 2.000:1 | the same | sign-off goals |
| Starting utilization | 53% | 54.2% at the floorplan (see RTL freeze) | 54.2% | own check |
| SLVT share of cells | at most 32% | 13.71% | 13.66% | own check |
| Scan | 16 chains, full scan | 16 chains of 416 to 417 flops, one lockup latch; shift simulation passes | the same | own check |
| Clock skew, macro delay included | at most 80 ps | clk_core 53.4 ps slow, 41.4 ps fast; clk_fabric 12.8, 8.6 ps (estimate) | 50.7, 38.1; 12.5, 8.2 ps (closure14) | own check |
| Insertion delay | at most 350 ps | clk_core 342.6 ps slow, 229.6 ps fast; clk_fabric 285.7 ps slow (estimate) | 338.9, 225.7; 286.0 ps (closure14) | own check |
| Clock-tree slew, every tree pin | at most 75 ps (constraints) | 69.4 ps slow, 65.3 ps typical, 64.9 ps fast, at `macro_column_3/A`, 9,935 pins in each mode | 70.1, 66.1, 65.6 ps (closure14) | own check |
| Hold buffers | under 10% of cell area | 6.77% | 6.77% (closure14) | own check |
| Static IR drop, fed at the bumps | at most 3% per rail | 1.94% VDD, 2.22% VSS (estimate) | the same | sign-off |
| Slew, capacitance, fanout | kit and SDC limits | no pin over; worst slew 299.5 ps at SS (`eco1_cell_76/A`) against 320 ps | 280.1 ps | sign-off |
| Clock pin slew at TT | at most 60 ps (kit) | 49.4 ps | 49.2 ps | sign-off |
| Port register skew | 5% of the period (55.6 ps) | 20.1 ps func, 28.2 ps shift | 19.8, 26.2 ps | sign-off |
| Main figures against the record | within 2% of runs/signoff.csv | 21 of 21 (closure16, against the record of csa_eco1 written on closure15) | 21 of 21 | sign-off |
| Equivalence of the ECO netlist | the patched RTL's synthesis | 6,670 registers, 167 outputs, 2,336 macro inputs proved equal | | sign-off equiv |
| Hand-off constraints read back | sign-off slack | within 0.049 ps in both modes at every corner | within 0.033 ps (closure14) | make handoff |
| Hand-off Liberty against the flat netlist | no port more than 1 ps optimistic | no port beyond 1 ps in both modes at every corner | 0.001 ps at most (closure14) | make handoff |
| Four-state reset, RTL and netlist | no unknown control output | 0 unknown samples | 0 | own check |
| Coverage | 90% lines and branches | 100% lines, 99.6% branches | the same | sign-off |
| Mutants | 85% (70% control) | 96.7% (95.0%) | the same | sign-off |
| Power, workload at TT | not limited | 41.3 mW, of which 26.1 mW are the macros (estimate) | 41.3 mW | sign-off |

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
| `make rc-fit`, `make rc-compare` | layer RC fitted to the final layout's extraction (`build/rc_fit`); the placement and global-route estimates before and after the fit against that extraction, and `make rc-fit-faults` for bad inputs of the fit |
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
| `final_corners.tcl` | finishing: each corner's parasitics |
| `layer_rc.tcl` | every stage: layer RC fitted to closure16's extraction, M8 and M9 resistance |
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

`signoff/pending` is empty: release 1.2 meets every check of both configurations. The weaknesses are listed plainly below.

* ECO 1's detailed route runs over the whole block from the guides. An
  incremental route among the existing wires did not converge on this
  block (906 violations after 64 iterations, and 1,918 with the clock
  wires held as special wires; runs/eco1_route.rst), so the clock nets
  were routed again from their own guides rather than held, and the
  route changed the wires of most nets. The clock figures of the ECO
  database are measured again in the table above.
* The full route moved the timing of paths far from the change by a few
  ps (eco1-r7: setup -7.3 ps at SS before the threshold swaps). Five
  threshold swaps after the route restore it; one of them slows the
  sweep register `u_ingress.sweep_write`, the start of the changed cone's
  shortest hold path.
* `eco/eco1_swap.tcl` repeats the swap plan of `flow/scripts/eco.tcl`
  (`duplicates` reports the pair), with the mode constraints in place of
  the flow's. The release's flow scripts stay as release 1.1 built them,
  so the common part was not moved into a shared procedure.
* The ECO's changed logic was found by comparing the two synthesized
  netlists by structure and by random simulation. Simulation can take two
  functions that differ only in rare cases as equal; the sign-off's
  equivalence proof of the ECO netlist against the patched synthesis is
  what decides, and it passed.
* The clock-tree slew and insertion margins are small: see the table
  above. Upper tree nets read up to 1.5 times the slew of their placement
  estimate after routing (closure11), for a cause not measured.
* The tree steps were tuned on one placement. On closure12's placement,
  made from other flow constraints, the route stage moved a clock gate onto
  a register leaf (fixed since) and the tree missed its limits.
* The route stage's split of a slow clock leaf moves the leaf's buffer to
  the centre of the part it keeps, which can lengthen the buffer's input
  wire: on closure12 such an input read 151.5 ps.
* The flow constraints time `scan_en` at the core period with 445 ps of
  external delay, which neither sign-off mode does. The ECO stage times and
  repairs with the mode constraints instead.
* The sign-off's electrical check does not hold the inputs of clock-tree
  buffers to the constraints' clock-path limit: it passed closure9 with
  20 leaf-buffer inputs over it. The own `clock_slew` check holds every
  tree pin to the limit in its place.
* The macro paths rest on the register file's typical view with D. The
  what-if timing with the macro's arcs scaled by the kit flop's corner
  ratio (`make macro-whatif`) puts slice-loop paths below zero at the slow
  corner (runs/whatif_closure14.rst, runs/whatif_eco1.rst). The memory's own
  slow view must meet the figures of the integration notes, section 11.
* The hand-off Liberty views are exact at the hand-off's operating point
  (BUFx2 drivers, 5 fF loads) and assume that the chip derates the block's
  cell by 0.95 and 1.05. A slower input slew at the chip is not covered.
* The layer RC holds effective values of each estimate, fitted to
  closure16's extraction (run record rcfit2). On nets of 25 um and more
  the global route reads the clock wire delay at 1.28 to 1.30 of the
  extraction, and the placement estimate reads the signal wire delay of
  nets of 100 um and more at 1.26. No stage has yet run with these values.
* Open points of the replay design are listed in the design review
  (C2.1 and C2.3), and the bench weaknesses in its section 3 (B1 to B5,
  and what B6 and B7 still leave out). B6 and B7 were closed after release
  1.2 by bench cases of reserved bit 63 and of stale pending flags against
  a deferral and a replay close, which pass on release 1.2's patched RTL.
