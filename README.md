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

**Status: not signed off.** The design is placed (run3) and has a first
clock tree and global route (cts1). Detailed routing, the GDS and the whole
sign-off run are not done yet, so every layout, timing and deck check of the
sign-off command is open and listed in `signoff/pending`.

## Targets and measured results

Figures come from the run or test named beside them, at commit
`git log -1 -- README.md`.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Core clock | 1.111 ns | placed slow-corner WNS -11.4 ps with ideal clocks (run3), -22.0 ps after global route (cts1) | run3, cts1 |
| Fabric clock | 2.222 ns | met after global route | cts1 |
| Events per cycle | at least 1.0 | 1.000 | bench, test=workload |
| Window closes per cycle | at least 1.0 | 1.000 | bench, test=workload |
| Acknowledgment to rate update | at most 22 cycles | 19 | bench, test=workload |
| Cells | about 50,000 | 46,291 at synthesis | run3 |
| Starting utilization | 53% | 52.9% at the floorplan | run3, check-floorplan |
| SLVT share of cells | at most 32% | 12.5% | run3 |
| Scan | 16 chains, full scan | 16 chains of 405 to 406 flops, one lockup latch | run3, check-floorplan |
| Clock skew, macro delay included | at most 80 ps | 114.8 ps slow, 122.6 ps fast (missed) | cts1 |
| Insertion delay | at most 350 ps | 509.4 ps slow, 347.2 ps fast on clk_core (missed) | cts1 |
| Hold buffers | under 10% of cell area | 4.25% after the clock tree | cts1 |
| Static IR drop | at most 3% per rail | not measured | open |
| Setup and hold, SS and FF, 5% OCV | no violation | -22.0 ps setup (slow), -0.5 ps hold (fast) at global route, not extracted | cts1 |
| Setup and hold with D in the macro arcs | no violation | -52.5 ps setup (slow), -45.3 ps hold (fast) at the clock tree | cts1, own check |

The acknowledgment-to-rate latency, throughputs, bench, mutants and coverage
are judged by the sign-off command (`signoff run signoff/csa.toml --only
lock,design,bench,mutants,coverage` passes).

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

* No detailed route, GDS or whole sign-off run yet.
* The first clock tree misses skew (114.8 ps) and insertion delay
  (509.4 ps) at the slow corner (cts1).
* With D in the macro arcs, macro-to-flop setup and flop-to-macro hold fail
  (second review, case 2). Sign-off times the macros with the kit's
  Liberty, which has no internal clock delay, so only the project's own
  check shows this.
* Two contexts that alternate in one bank can still saturate its write
  port, and their closes are then deferred for as long as the pattern
  lasts (specification 7.3, contention).
* The worst placed path is the slice's saturating window sum, a MAJ carry
  chain behind the macro read data (run3).
