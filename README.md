# keighley-trc

keighley-trc is the cycle-accurate pipeline trace unit of an eight-slot VLIW DSP core. It
registers the core's 160-bit observation bus every `clk_core` cycle, triggers on twelve
masked comparators, four event counters and a four-state sequencer (which can also halt the
core), encodes each traced bundle as a record with a cycle delta, packs the records into
128-bit words and writes up to two words a cycle into a 16 KB buffer of eight sky130 SRAM
macros. Software configures it and reads the buffer back over AXI4-Lite. It is one flat
sky130hd block, `keighley_trc`, built for 80 MHz and then 83.2 MHz by timing ECO.

<img src="runs/03-routed.png" alt="routed layout" height="400">

## Targets and results

Figures name the run in `runs/` that measured them. The RTL is frozen at commit d6bac39
(`runs/03-first-signoff.rst`), with the outline set for 45% utilization: die
1,529.96 x 3,835.20 um, core 1,509.72 x 3,813.44 um.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Setup at ss_100C_1v60, 12.5 ns, OCV | slack >= 0 | +1.867 ns, TNS 0 (routed, extracted) | 03, 04 |
| Hold at ss and ff | slack >= 0 | +0.325 ns (ss), +0.103 ns (ff) | 03, 04 |
| Setup after ECO, 12.02 ns | slack >= 0 | +1.387 ns on the unchanged 80 MHz database (slack only; no ECO sign-off yet) | 05 |
| ECO instances touched | at most 3% | not run | |
| Utilization at RTL freeze | 45% | 45.5% placed, 45.8% routed | 02, 03 |
| Static IR drop | 3% per rail | 0.068% (1.23 mV) on VPWR, 0.068% on VGND | 03 |
| Max transition | 1.5 ns | 0 pins over; worst 0.103 ns | 03 |
| DRC, LVS, antennas | clean | 0 markers, clean, 0 nets | 03 |
| Sustained trace rate | 1.0 record per cycle | 1.0 (`bench_records_per_cycle`) | 03, workload run |
| Halt latency | at most 5 cycles | 4 through a comparator or counter, 3 through `xtrig_in` | 03, halts run |
| Size | about 23,000 cells (corrected plan) | 21,467 after synthesis | 03 |

The 80 MHz revision is signed off: `make signoff` from a clean checkout of commit bdd966e
gave SIGNOFF PASS in both modes, and the project's own checks passed (run 04). The
83.2 MHz ECO has not been started, so the block is **not signed off** at that clock.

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
| `make signoff` | Every stage to the GDS and the hand-off views, the project's own checks and the whole sign-off |
| `make record` | The same sign-off, writing its figures to `runs/signoff.csv` |

`build/` holds every result and is never committed. Stages redo only when their inputs'
content changes.

## Documents

- `doc/plan.rst`: the plan, with sizes, floorplan, clocking, budgets and test
- `doc/interface.rst`: ports, registers, record format and the cases where requests meet
- `doc/units.rst`: the units and the signals between them
- `doc/integration.rst`: notes for chip integration
- `doc/design_review.rst`: the review findings and the test or run that covers each
- `doc/verification.rst`: the testbench runs and the known weaknesses
- `runs/`: the run table and a record of each run that decided something
- `tools/README.rst`: tool versions and which tool runs each step

The block is one flat level, so no flat timing across a hierarchy is needed. Beside the
sign-off command, `make signoff` runs the project's own checks: the floorplan and scan check,
the clock tree report (skew and insertion delay per clock and between the trees at every
corner), the scan shift simulation through all 16 chains and the four-state reset
simulation.

## Open items

Open sign-off items stand in `signoff/pending`. The 83.2 MHz ECO, its sign-off
configuration and the frozen-database comparison are not built yet.
