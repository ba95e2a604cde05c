# Timberline-CSA

Timberline-CSA is the congestion signal aggregator of an 800G scale-out NIC.
It takes one acknowledgment event per core cycle from the transport engine,
filters it against the context's cumulative acknowledgment and selective
bitmap, accumulates marked and acknowledged bytes for 512 contexts, and at
each window close sends a rate update to the pacer and a spraying weight
vector to the path selector. It is one flat ASAP7 block, `csa`, with 16
`fakeregfile_128x64` macros and about 46,000 cells, at 900 MHz on
`clk_core` and 450 MHz on `clk_fabric` (AHB-Lite registers).

![Placed csa, run3](runs/csa_placed.png)

The picture shows run3 after detailed placement: four bank columns with
the record macros along the north edge and the history macros along the
south edge, the bank slices in the middle band, ingress and registers to
the west, and the close merge, rate engine and weight lanes to the east.

**Status: not signed off.** The whole flow, from RTL to GDS and the
hand-off views, and the whole sign-off run have been made from a clean
clone with `make signoff` (run clean2, runs/clean2.rst). Its fixes were
then carried through a second layout, cts4 (runs/cts4.rst), from clean2's
placement. The figures below are those of cts4 unless named otherwise; the
open items are listed in `signoff/pending` and below.

**RTL freeze.** The RTL is frozen at commit 8c7ca3e, whose only change
after the layout of clean2 rewrote two combinational tables of the close
merge as unpacked arrays for Icarus. Later RTL changes need a reason from
a report, a review or a failing test. The outline that 53% starting
utilization gives is a die of 207.684 x 106.110 um (22,037.3 um2), with a
core of 203.364 x 101.790 um (20,700.4 um2).

## Targets and measured results

Figures come from the run or test named beside them. Sign-off figures are
the `signoff` command's; the own figures are the project's scripts on the
final database with the flow's extracted parasitics.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Core clock | 1.111 ns | setup slack +0.3 ps (func, SS) | cts4b, sign-off |
| Fabric clock | 2.222 ns | met | cts4, sign-off |
| Hold, SS, TT and FF, 5% OCV | no violation | -8.5 ps on two scan inputs at FF (missed); +15.5 ps at TT | cts4, sign-off |
| Events per cycle | at least 1.0 | 1.000 | bench, test=workload |
| Window closes per cycle | at least 1.0 | 1.000 | bench, test=workload |
| Acknowledgment to rate update | at most 22 cycles | 19 | bench, test=workload |
| Cells | about 50,000 | 46,275 at synthesis, 54,104 placed | cts4 |
| Starting utilization | 53% | 53.1% at the floorplan | cts4, own check |
| SLVT share of cells | at most 32% | 12.8% | cts4, own check |
| Scan | 16 chains, full scan | 16 chains of 405 to 406 flops, one lockup latch; shift simulation passes | cts4, own check |
| Clock skew, macro delay included | at most 80 ps | 76.1 ps slow, 75.4 ps fast | cts4, own check |
| Insertion delay | at most 350 ps | clk_core 379.9 ps slow (missed), 247.8 ps fast; clk_fabric 343.6 ps slow | cts4, own check |
| Hold buffers | under 10% of cell area | 5.73% | cts4, own check |
| Static IR drop | at most 3% per rail | 2.49% | cts4, sign-off |
| Clock pin slew at TT | at most 60 ps (kit) | 46.1 ps | cts4, sign-off |
| Port register skew | 5% of the period (55.6 ps) | 37.8 ps | cts4, sign-off |
| Setup and hold with D in the macro arcs | no violation | -90.8 ps setup slow, -47.6 ps hold fast (missed) | cts4, own check |
| Four-state reset, RTL and netlist | no unknown control output | 0 unknown samples | cts4, own check |
| Coverage | 90% lines and branches | 100% lines, 99.5% branches | cts4, sign-off |
| Mutants | 85% (70% control) | 86.7% (90.0%) | cts4, sign-off |

The acknowledgment-to-rate latency, throughputs, bench, mutants and coverage
are judged by the sign-off command, which CI also runs (`signoff run
signoff/csa.toml --only lock,design,bench,mutants,coverage`).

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
Verilog, KLayout), `rumur` for `make model`, and the sign-off command
`signoff`, which is the project's sign-off. Only a `SIGNOFF PASS` from it
counts as signed off.

| Command | What it does |
|---|---|
| `bash .ci/run` | the test command of CI: bench, mutants and coverage by `signoff`, flow to global placement, checks of the placed design and their fault tests, early sign-off |
| `make` | synthesis to GDS and the hand-off views, with the layout picture of the placement |
| `make eco` | threshold swaps on the routed database (part of `make`) |
| `make handoff` | LEF, Liberty for each corner, GDS, netlist, SPEF, both SDCs and the clock arrival table in `build/handoff` |
| `make bench` | the twelve bench runs under Verilator |
| `make model` | the two Murphi models (outside CI) |
| `make signoff` | rebuilds what the flow has, runs `signoff run signoff/csa.toml` and the own checks |
| `make own-checks` | the own figures: four-state reset, scan shift, skew and insertion, clock arrival table, SLVT share, hold-buffer area, floorplan utilization, clock slew |

Flow stages rerun when the content of their inputs changes (hash stamps in
`build/flow/stamps`). `build/` may be a link to a cache folder.

## Open items

* Routing, DRC and LVS pass on cts4b, the layout of cts4 after an ECO
  apply run without extraction (runs/cts4.rst). No `make signoff` from a
  clean clone has run with that ECO yet.
* Two scan-input hold paths into `u_ingress` miss by 8.5 ps at FF. The
  global route stage could not repair them, and the ECO only swaps
  thresholds.
* 42 pins over the 320 ps slew limit at SS, worst at the input of the
  output buffer `output990`.
* Insertion delay on clk_core misses at the slow corner (379.9 ps).
* With D in the macro arcs, macro-to-flop setup and flop-to-macro hold fail
  (second review, case 2). Sign-off times the macros with the kit's
  Liberty, which has no internal clock delay, so only the project's own
  check shows this.
* `runs/signoff.csv` is not written yet, so the sign-off check `record`
  stays open.
* Two contexts that alternate in one bank can still saturate its write
  port, and their closes are then deferred for as long as the pattern
  lasts (specification 7.3, contention).
