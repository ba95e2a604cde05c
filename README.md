# Timberline-CSA

Timberline-CSA is the congestion signal aggregator of an 800G scale-out NIC.
It takes one acknowledgment event per core cycle from the transport engine,
filters it against the context's cumulative acknowledgment and selective
bitmap, accumulates marked and acknowledged bytes for 512 contexts, and at
each window close sends a rate update to the pacer and a spraying weight
vector to the path selector. It is one flat ASAP7 block, `csa`, with 16
`fakeregfile_128x64` macros and 49,205 cells at synthesis (59,267 placed,
closure20), at 900 MHz on
`clk_core` and 450 MHz on `clk_fabric` (AHB-Lite registers).

![Routed csa, release 1.3 (closure19)](runs/csa_routed.png)

Release 1.3, routed (closure19). Record macros stand along the north edge
and history macros along the south, with the four bank columns between
them. Cells are coloured by unit, the clock tree in red.

## Targets and measured results

Release 1.3's figures are those of its release build closure19. Release
1.2's are those of closure15's ECO database, which closure16 rebuilt byte
for byte. Own figures are the project's scripts on the final database with
the flow's extracted parasitics. Figures marked (estimate) rest on the
register file's typical-only view or on the estimated macro clock delay D.

| Target | Limit | Release 1.3 | Release 1.2 | Source |
|---|---|---|---|---|
| Core clock | 1.111 ns | setup +14.5 ps (func, SS), +176.3 ps TT, +255.5 ps FF | +13.8, +164.7, +240.2 ps | sign-off |
| Scan shift | 10 ns, scan_en timed | setup +3,988.9 ps, hold +5.4 ps | +4,183.4 ps, +8.3 ps | sign-off |
| Hold, SS, TT and FF, 5% OCV | no violation | +5.4 ps at FF, +21.2 ps at TT, +35.0 ps at SS | +8.3, +20.4, +30.8 ps | sign-off |
| Macro paths, register file scaled like the kit's flops | no path below zero (design review, X1) | none below zero: setup +46.9 ps launched, +28.1 ps captured at SS, hold +32.1 ps at FF (estimate) | -115.0 ps, 13 macros below zero | make macro-whatif |
| Events per cycle | at least 1.0 | 1.000 | 1.000 | bench, test=workload |
| Window closes per cycle | at least 1.0 | 1.000 | 1.000 | bench, test=workload |
| Acknowledgment to rate update | at most 22 cycles | 19 | 19 | bench, test=workload |
| Deferred close answered | bounds of specification 12 | within a+55, a+56+32j, a+4,376, a+16,664 | the same | bench, test=contention, overflow, walk |
| Cells | about 50,000 | 49,205 at synthesis, 59,035 placed | 48,770, 58,194 | sign-off |
| Outline | 2:1, 21,930 to 22,150 um2 | 210.060 x 105.030 um, 22,062.6 um2, 2.000:1 | the same | sign-off goals |
| Starting utilization | 53% | 54.7% at the floorplan (see below) | 54.2% | own check |
| SLVT share of cells | at most 32% | 19.54% | 13.71% | own check |
| Scan | 16 chains, full scan | 16 chains of 416 to 417 flops, one lockup latch; shift simulation passes | the same | own check |
| Clock skew, macro delay included | at most 80 ps | clk_core 64.3 ps slow, 42.6 ps fast; clk_fabric 9.6, 6.9 ps (estimate) | 53.4, 41.4; 12.8, 8.6 ps | own check |
| Insertion delay | at most 350 ps | clk_core 344.1 ps slow, 224.4 ps fast; clk_fabric 284.3 ps slow (estimate) | 342.6, 229.6; 285.7 ps | own check |
| Clock-tree slew, every tree pin | at most 75 ps (constraints) | 72.1 ps slow, 62.6 ps typical, 61.1 ps fast, 10,043 pins in each mode | 69.4, 65.3, 64.9 ps | own check |
| Hold buffers | under 10% of cell area | 6.88% | 6.77% | own check |
| Static IR drop, fed at the bumps | at most 3% per rail at SS (18.9 mV) | 1.96% VDD, 2.24% VSS at TT (estimate); not measured at SS | 1.94%, 2.22% at TT | sign-off |
| Slew, capacitance, fanout | kit and SDC limits | no pin over; worst slew 299.1 ps at SS against 320 ps | 299.5 ps | sign-off |
| Clock pin slew at TT | at most 60 ps (kit) | 38.7 ps | 49.4 ps | sign-off |
| Port register skew | 5% of the period (55.6 ps) | 23.3 ps func, 37.1 ps shift | 20.1, 28.2 ps | sign-off |
| Main figures against the record | within 2% of runs/signoff.csv | 21 of 21 (closure19, against the record written on candC) | 21 of 21 | sign-off |
| Hand-off constraints read back | sign-off slack | within 0.048 ps in both modes at every corner | within 0.049 ps | make handoff |
| Hand-off Liberty against the flat netlist | no port more than 1 ps optimistic | no port beyond 1 ps in both modes at every corner | the same | make handoff |
| Four-state reset, RTL and netlist | no unknown control output | 0 unknown samples | 0 | own check |
| Coverage | 90% lines and branches | 100% lines, 99.6% branches | the same | sign-off |
| Mutants | 85% (70% control) | 96.7% (95.0%) | the same | sign-off |
| Power, workload at TT | not limited | 41.6 mW, of which 26.1 mW are the macros (estimate) | 41.3 mW | sign-off |

The macros' 26.1 mW are the required 1.5 mW for each of the 16 (24.0 mW)
plus about 2.1 mW that the kit's view still gives them (leakage and output
switching), so power and IR drop are about 5% pessimistic on the macros.
The utilization lies above 53% because the outline was fixed at the first
RTL freeze, ahead of the close claim, and release 1.3's synthesis adds 0.2
point (doc/releases.rst, section 7).

Builds of one commit at one thread count on one machine give the same
routed figures (repeat9). A repeat of release 1.0 on another machine of the
same kind differed from the detailed route on, by up to 1.2 ps of setup,
1.2 ps of hold at FF, 3.6 ps of hold at SS, 3.0 ps of port skew, 0.6 ps of
insertion delay and 1.8 ps of skew. Release 1.3's hold at FF (+5.4 ps),
insertion margin (5.9 ps) and clock-tree slew margin (2.9 ps) are less than
six times that spread, and the spread of the clock-tree slew between
machines was not measured.

## Status

**Release 1.4 is not made.** closure24 builds 43f9f78, whose route stage
gives the leaf of bank 0's hold gate a buffer of its own (floorplan
document, section 8.1). Its base passes the sign-off, `SIGNOFF PASS csa: 29
passed`, and every own check, with the clk_core insertion delay at 349.8 ps
against 350 ps. ECO 2's held route stopped in round 2 at a held clock net,
so round 1's spliced database is the ECO database. It passes every check
of `csa_eco2` but three: the trim net's route drops one VIA45 of the base
(frozen layers M5 and V4), and 30 corner-spacing and end-of-line
violations on M2 to M4 remain between changed and held wires (routing and
DRC). Those ten items stand in `tb/pending`, with which the sign-off reads
`SIGNOFF OPEN csa_eco2: 27 passed; open: frozen, routing, drc`
(runs/closure24.rst), and
`make signoff` fails on the own route comparison for the same via.
Release 1.3 stays the current release and builds at e9f87f4, with `make
signoff` of that commit.

closure24's base was not built from a clean clone. Its stages up to the
clock tree are closure23's (`NUM_CORES=12`), its routing stages were
rebuilt at `NUM_CORES=5` (ins1), and ECO 2 and the checks ran at
`NUM_CORES=12`. The route differs at another thread count, and the
insertion margin of 0.2 ps may not hold there.

![Routed base of release 1.4 with its spare islands, S (closure24)](runs/csa_base14_routed.png)

The figures of closure24 are given in the following table, with release
1.3's release build beside them. Figures marked TT were read at the typical
corner.

| Target | Limit | Release 1.4 base (closure24) | Release 1.3 (closure19) |
|---|---|---|---|
| Sign-off | SIGNOFF PASS | csa: PASS, 29 passed | PASS, 29 passed |
| Setup, func, SS | no violation | +20.2 ps | +14.5 ps |
| Hold, FF | no violation | +11.6 ps | +5.4 ps |
| Insertion delay, clk_core, slow | at most 350 ps | 349.8 ps | 344.1 ps |
| Clock-tree slew, every tree pin | at most 75 ps | 73.7 ps | 72.1 ps |
| Clock skew, macro delay included | at most 80 ps | 54.9 ps | 64.3 ps |
| SLVT share, hold buffers | 32%, 10% | 19.66%, 6.65% | 19.54%, 6.88% |
| Utilization at the floorplan | 53% within 2 points | 54.9% | 54.7% |
| Static IR drop | at most 3% at SS (18.9 mV) | 2.27% VDD, 2.61% VSS at SS; the same on ECO 2's database | 1.96%, 2.24% at TT |
| Power, workload | not limited | 40.8 mW at SS, base and ECO 2 | 41.6 mW at TT |
| Spare islands | in the README | 22 islands, 330 cells, 36.6 um2 | none |
| Scan | 16 chains, shift passes | 6,713 flops (44 spare) in 16 chains of 419 to 420; shift passes | 6,669 flops |
| ECO 2 goals | 0 cells added, removed, moved, resized; at most 55 nets rerouted | 0, 0, 0, 0; 26 nets, no clock net | none |

The macro what-if puts no path below zero on the base (worst +46.0 ps
setup at SS) or on ECO 2's database, and the hand-off views were written
from ECO 2's database. The sign-off with `--release` was not run.

### Release 1.3

Release 1.3 is commit e9f87f4, release build closure19 (runs/closure19.rst).
One `make signoff NUM_CORES=6` from a clean clone ran in 1 h 22 min, exited
with status 0 and ended in `SIGNOFF PASS csa: 29 passed`, and `signoff run
signoff/csa.toml --release` on the same build also passed, with every own
check and the hand-off passing and no macro path below zero on the what-if
views (whatif_closure19).
It folds functional ECO 1 into the source (cd19407) and builds the block
anew from RTL, so that the slice loops meet a register file whose slow
corner scales like the kit's own flops (design review, X1). Synthesis maps
each bank slice in an ABC run of its own, which keeps the loop's compare and
sums in their prefix form, and the flow repairs at the slow corner against
the scaled register-file view (runs/loop1.rst). Function and cycle
behaviour are release 1.2's: `tb/csa_tb.sv` and `model/csa_model_pkg.sv`
are locked in their release 1.2 form, and the bench passes 16 of 16 items.
`tb/pending` is empty.

**RTL freeze.** Release 1.3's RTL is frozen at cd19407, which is release
1.2's RTL with ECO 1's patch applied. Release 1.3 changes how that RTL is
synthesized and repaired, not the RTL itself. A change of the slice that
registered the forward select in sixteen copies was tried and taken out
again (runs/loop1.rst, section 4), so `make proof` holds the slice equal to
release 1.2's with registers matched by name.

Releases are named by commit, and the repository holds no release tag. Each
release stays buildable at its commit, and at a5c6acc `make signoff` runs
ECO 1 on release 1.1's database. The builds, review fixes and ECO goals of
each release and the RTL freeze are described in doc/releases.rst.

| Release | Commit | Run | Verdict | Date of the run |
|---|---|---|---|---|
| 1.0 | 0a1636c | closure7 | SIGNOFF PASS, and SIGNOFF PASS with `--release`; every own check passed | 2026-12-26 |
| 1.1 | 0f488c7 | closure14 | SIGNOFF PASS, and SIGNOFF PASS with `--release`; every own check passed | 2026-12-27 |
| 1.2 | a5c6acc | closure16 | SIGNOFF PASS for csa and csa_eco1, and SIGNOFF PASS with `--release` for csa_eco1; every own check passed on the ECO database | 2026-12-27 |
| 1.3 | e9f87f4 | closure19 | SIGNOFF PASS, and SIGNOFF PASS with `--release`; every own check passed; no macro path below zero on the what-if views | 2026-12-28 |

## Open items

The sign-off takes one list of open items, `tb/pending`, which replaces
`signoff/pending` now that `tb/` is locked. It holds ten items of
`csa_eco2` on closure24: the frozen layers M5 and V4, five rules of the
routing check and three DRC rules. These weaknesses are not in it:

* The own route comparison (`make change-compare`) fails on closure24 for
  the VIA45 of the trim net `_04295_`, which the base routes on M5. A net
  whose loads a metal-only change moves is rerouted whole on M2 to M4, so a
  base that runs it above M4 changes those masks.
* ECO 2's held route turns every other net into special wires, built from
  each wire's segments and vias. That walk leaves out the router's
  patches, so the held line ends are shorter than on the masks, which is a
  likely cause of the corner-spacing violations found after each round; the
  router also reads special wires box by box. A route with every net
  regular stopped in its first pass with DRT-1231 on closure23 however it
  was set up (runs/eco2.rst, section 6). The route trial's allowance of
  zero was raised to 30 released nets after ECO 2's routes.
* The insertion delay is met by 0.2 ps and the clock-tree slew by 1.3 ps,
  both less than the spread between machines, and closure24's routing
  stages were built at `NUM_CORES=5` only (design review, Z3).
* The twin step at 54 ps lengthens the nets above the twins (design
  review, Z3).
* The walk over a net's wire shapes for its top layer is written three
  times (`eco/eco2.tcl`, `eco/route_check.tcl`, `eco/route_held.tcl`), as
  `duplicates` reports.
* The ECO logic and its 34 endpoints stand in the north-west corner, not
  in the east, so the islands used are those of the register block, which
  is the most crowded place for the held route.

* The ECO route of release 1.2 ran over the whole block from the guides,
  since routes among the existing wires did not converge (eco1-r3, eco1-r5).
  It rerouted 33,759 of 58,858 nets, 938 of the 1,386 clock nets among them
  (eco1 on closure15). `eco/route.tcl` still does so for a change with new
  cells. ECO 2's held route changed 52 nets and no clock net, but does not
  yet pass the routing rules (design review, X2).
* `eco/swap.tcl` repeats the swap plan of `flow/scripts/eco.tcl`. Also,
  `eco/netlist_diff.py` finds changed logic by structure and random
  simulation, which can miss a rare difference, so only an equivalence
  proof against the patched synthesis decides.
* The clock-tree slew and insertion margins are small. Upper tree nets read
  up to 1.5 times their estimated slew after routing (closure11), for a
  cause not measured, and the tree steps were tuned on one placement.
* A split of a slow clock leaf moves its buffer to the centre of the kept
  part, which can lengthen the buffer's input wire (151.5 ps on closure12).
* The flow constraints time `scan_en` at the core period with 445 ps of
  external delay, which neither sign-off mode does.
* The sign-off's electrical check does not hold clock-tree buffer inputs to
  the clock-path limit (closure9 passed with 20 over it). The own
  `clock_slew` check holds every tree pin to it.
* The macro paths are signed off on the register file's typical view with
  D. The what-if with the macro's arcs scaled like the kit's flops passes,
  and the memory's own slow view must meet the integration notes, section 11.
* Mapping the slices apart made the write-back queue's drain select the
  block's worst path (+14.5 ps at SS after the swaps, -53.9 ps at synthesis
  against +302.5 ps on release 1.2's netlist). Mapping the queue apart too
  met it with 202 ps to spare at synthesis, but over the area that the
  fixed outline leaves (runs/loop1.rst, section 6).
* The hand-off Liberty views are exact only at the hand-off's operating
  point (BUFx2 drivers, 5 fF loads, chip derates of 0.95 and 1.05 on the
  block's cells). A slower input slew at the chip is not covered.
* The estimates' layer RC was fitted to closure16's extraction (rcfit1,
  rcfit2), and the fit also holds on release 1.3's own layout, but the
  release flow keeps the platform's values: built with the fitted ones,
  closure18 missed setup by 44.7 ps on the queue's drain select (design
  review, X4; runs/loop1.rst).
* C2.1 and C2.3 of the replay design stay open, as do the bench weaknesses
  B1 to B5 (design review, section 3) and what B6 and B7 leave out.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/`, `model/` | SystemVerilog RTL, one module per file, top `csa`; the bench's reference model, locked |
| `tb/` | locked self-checking testbench (fifteen runs, twelve in the sign-off) and the open-item list `tb/pending` |
| `sim/`, `murphi/` | simulation models of the macro and clock gate, benches of the own checks; protocol models |
| `constraints/` | SDC by mode: `func.sdc`, `shift.sdc`, and `flow.sdc` for the flow |
| `flow/`, `mk/` | OpenROAD-flow-scripts configuration and Tcl hooks; make rules by stage and check |
| `scripts/`, `tests/` | CI checks of the placed design and the own figures; fault tests of the own checks |
| `eco/` | ECO 2's patches and edit script on spares, the held route, the DEF comparison, and the ECO stage's scripts for a change with new cells |
| `signoff/` | the sign-off configurations `csa.toml` (base) and `csa_eco2.toml` (ECO 2) and their locked limits |
| `doc/`, `runs/` | specification, interface, floorplan, review, integration notes, models, releases; run table, run records, picture |
| `proof/` | equivalence proof of the bank slice: reference copy, miter, SBY and EQY configurations |

## Tools and commands

The project needs Yosys with `read_slang`, OpenROAD and
OpenROAD-flow-scripts in `$FLOW_HOME`, Verilator, Icarus Verilog, KLayout,
ImageMagick for the pictures, `rumur` for `make model`, and the sign-off
command `signoff`, which is the project's sign-off. Only a `SIGNOFF PASS`
from it counts as signed off.

| Command | What it does |
|---|---|
| `bash .ci/run` | CI: macro views, `signoff run signoff/csa.toml --only lock,design,bench,mutants,coverage`, the three replay bench runs, `signoff/csa_eco2.toml --only lock,design,bench` on the patched copy and ECO 2's bench case failing on the base RTL, the flow to global placement, the placed-design checks with their fault tests, and `--early` on the placed database |
| `make` | synthesis to GDS and the layout pictures |
| `make signoff` | release 1.4: the base flow to GDS and `signoff run signoff/csa.toml` beside ECO 2 (`make change-all CHANGE_NAME=eco2`), the own checks and `make macro-whatif` on the base, then `signoff run signoff/csa_eco2.toml`, the hand-off with its read-back, the own checks and the what-if on the ECO database; any failing step fails the target |
| `make macro-libs` | macro timing views with D for slow, typical and fast (`build/macro`) |
| `make eco`, `make route-image` | threshold swaps on the routed database (part of `make`); the routed picture |
| `make handoff`, `make handoff-tests` | LEF, late and early Liberty per corner, GDS, netlist, SPEF, SDC per mode and corner, read-back, view check, clock arrival table (`build/handoff`); faults that it must catch |
| `make macro-whatif` | the final layout timed with the macro's arcs scaled per corner (`build/whatif`); `make macro-whatif-faults` for bad inputs |
| `make macro-paths` | the worst macro path of each kind on a placed database at SS, sign-off and what-if view, from placement parasitics (an estimate, `build/macro_paths`) |
| `make bench`, `make model` | the fifteen bench runs under Verilator; the two Murphi models (outside CI) |
| `make own-checks`, `make own-checks-tests` | reset, scan, skew, insertion, arrival table, SLVT share, hold buffers, utilization, clock-tree slew, rows for `tb/pending`; their bad inputs |
| `make change-src`, `-bench`, `-bench-base`, `-synth`, `-function` | with `CHANGE_NAME=<name>`: `eco/<name>_*.patch` on a copy of `rtl/`, `model/`, `tb/`; its bench; the patched bench failing on the release RTL; its synthesis; `signoff/csa_<name>.toml --only lock,design,bench` |
| `make change-all` (`change`, `-gds`, `-timing`, `-compare`, `-image`), `change-own-checks`, `change-whatif` | the ECO on the routed database and its GDS; a change with a script of its own (`eco/<name>.tcl`, ECO 2) rewires spare cells and is routed with every other wire held (`make held-route`), one without copies the changed cones, places, repairs, routes the block and swaps thresholds; both modes and corners before and after; the DEF comparison, which fails a metal-only change on a clock net or a held layer, with its fault cases; picture; own checks and what-if on it |
| `make spare-trial`, `make held-route`, `make held-route-test` | one spare input rewired and routed with every other wire held, as the trial of the ECO route; the held route of a patched database and a list of nets; the comparison's fault cases |
| `make proof`, `make proof-faults` | equivalence of `rtl/csa_bank_slice.sv` (or `PROOF_CANDIDATE`) with release 1.2's slice for BANK 0 to 3, by EQY with registers matched by name (left out with `PROOF_EQY=0`) and by the SBY miter from reset, in `build/proof`, ending in one `PROOF PASS` or `PROOF FAIL` line (outside CI); bad copies that it must fail on |
| `make proof-reference` | release 1.2's slice (cd19407), module renamed, as the proof's reference |
| `make rc-fit`, `make rc-compare`, `make rc-fit-faults` | layer RC of the flow's placement and global-route estimates fitted to a final layout's extraction (`build/rc_fit`); both estimates before and after against that extraction; bad inputs of the fit |

The rules for a change that adds cells (`eco/route.tcl`, `eco/swap.tcl`)
were last exercised as ECO 1 on release 1.1, as `eco1-*`, and have not run
under their new names. `make signoff` runs the metal-only path for ECO 2.

| Hook in `flow/scripts` | Stage and job |
|---|---|
| `floorplan.tcl`, `scan_replace.tcl`, `pins.tcl`, `macros.tcl`, `blockages.tcl`, `taps.tcl`, `spares.tcl`, `pdn.tcl`, `global_place.tcl`, `scan_stitch.tcl`, `resize.tcl` | floorplan: scan flops, fixed outline, pins by edge, macro bank columns, channel blockages, taps, fixed spare islands, power grid to M9; placement: scan chains stitched by location, timing report |
| `cts_pre.tcl`, `cts_post.tcl`, `cts_balance.tcl`, `cts_fabric.tcl`, `clock_sinks.tcl` | clock tree: macro pins off the tree, gate clones, SLVT gates, spread leaves split, leaf buffers on upper nets, balance, macro trunk, pin buffer, fabric tree |
| `route_global.tcl`, `route_timing.tcl`, `route_clock.tcl`, `route_report.tcl` | routing: clock layers and root rule, then on the global route slew, leaf split, setup, wide slew, hold and last slew passes |
| `eco.tcl`, `final_corners.tcl`, `layer_rc.tcl`, `handoff_*.tcl`, `image.tcl` | threshold swaps after routing; each corner's parasitics; the estimates' layer RC fitted to closure16's extraction (rcfit2), M8 and M9 resistance; hand-off views and their checks; layout pictures |

Flow stages rerun when the content of their inputs changes (hash stamps in
`build/flow/stamps`). `build/` may be a link to a cache folder.
