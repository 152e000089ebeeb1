# keighley-trc

keighley-trc is the cycle-accurate pipeline trace unit of an eight-slot VLIW DSP core. It
registers the core's 160-bit observation bus every `clk_core` cycle, triggers on twelve
masked comparators, four event counters and a four-state sequencer (which can also halt the
core), encodes each traced bundle as a record with a cycle delta, packs the records into
128-bit words and writes up to two words a cycle into a 16 KB buffer of eight sky130 SRAM
macros. Software configures it and reads the buffer back over AXI4-Lite. It is one flat
sky130hd block, `keighley_trc`, built for 80 MHz and then 83.2 MHz by timing ECO.

<img src="runs/02-placement.png" alt="placed layout" height="400">

## Targets and results

The block is **not signed off**. Figures name the run in `runs/` that measured them, at
commit fbdc672 unless stated.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Setup at ss_100C_1v60, 12.5 ns | slack >= 0 | +2.48 ns (placed, ideal clocks) | 02 |
| Setup after ECO, 12.02 ns | slack >= 0 | not run | |
| Hold at ss and ff | slack >= 0 | not run | |
| Utilization at RTL freeze | 45% | 45.5% (placed, before freeze) | 02 |
| Static IR drop | 3% per rail | not run | |
| Max transition | 1.5 ns | no violation at placement | 02 |
| ECO instances touched | at most 3% | not run | |
| Sustained trace rate | 1.0 record per cycle | 1.0 (`bench_records_per_cycle`) | bench, workload run |
| Halt latency | at most 5 cycles | 4 through a comparator or counter, 3 through `xtrig_in` | bench, halts run |
| Size | about 23,000 cells (corrected plan) | 22,801 after synthesis | 01 |

## Using it

You need the machine's tools: the `signoff` command (the project's sign-off), the synthesis,
place-and-route, simulation and equivalence tools listed in `tools/README.rst`, OpenROAD and
KLayout, and the sky130A PDK in `$PDK_ROOT` with `$FLOW_HOME` pointing at the flow scripts'
platforms.

| Command | What it does |
|---|---|
| `make test` | The test command: sign-off's lock, design, bench, coverage and mutant checks on the RTL |
| `make ci` | `make test`, then synthesis through placement with the floorplan, equivalence and early sign-off checks |
| `make place` | Synthesis, floorplan, power grid, scan flop swap and placement into `build/` |

`build/` holds every result and is never committed. Stages redo only when their inputs'
content changes.

## Documents

- `doc/plan.rst`: the plan, with sizes, floorplan, clocking, budgets and test
- `doc/interface.rst`: ports, registers, record format and the cases where requests meet
- `doc/units.rst`: the units and the signals between them
- `doc/integration.rst`: notes for chip integration
- `doc/design_review.rst`: the review findings and the test or run that covers each
- `runs/`: the run table and a record of each run that decided something
- `tools/README.rst`: tool versions and which tool runs each step

## Open items

Open sign-off items stand in `signoff/pending`. Clock tree, routing, GDS and the whole
sign-off have not been run yet.
