# keighley-trc

keighley-trc is the cycle-accurate pipeline trace unit of an eight-slot VLIW DSP core. It
registers the core's 160-bit observation bus every `clk_core` cycle, triggers on twelve
masked comparators, four event counters and a four-state sequencer (which can also halt the
core), encodes each traced bundle as a record with a cycle delta, packs the records into
128-bit words and writes up to two words a cycle into a 16 KB buffer of eight sky130 SRAM
macros. Software configures it and reads the buffer back over AXI4-Lite. It is one flat
sky130hd block, `keighley_trc`, signed off at 80 MHz and, by timing ECO on the routed
database, at 83.2 MHz.

<img src="runs/07-routed.png" alt="routed layout" height="400">

## Release 1.0

Release 1.0 holds both revisions: the 80 MHz base and its 83.2 MHz ECO. The figures below
come from commit 59d216b, where `make release` (the whole `make signoff` under
sign-off's release bars) ran from a clean checkout and gave SIGNOFF PASS on `keighley_trc`
and on `keighley_trc_eco`, with the project's own checks passing (run 09). The RTL is frozen
at commit d6bac39, with die 1,529.96 x 3,835.20 um and core 1,509.72 x 3,813.44 um.

| Target | Limit | 80 MHz base | Run | 83.2 MHz ECO | Run |
|---|---|---|---|---|---|
| Period of `clk_core`, `clk_cfg` | 12.5 and 25 ns; 12.02 and 24.04 ns after ECO | 12.5, 25 ns | 07, 09 | 12.02, 24.04 ns | 08, 09 |
| Setup at ss_100C_1v60 with OCV | slack >= 0 | +2.269 ns, TNS 0 | 07, 09 | +1.870 ns, TNS 0 | 08, 09 |
| Hold at ss, at ff | slack >= 0 | +0.370 ns, +0.043 ns | 07, 09 | +0.370 ns, +0.060 ns | 08, 09 |
| ECO instances added, resized or moved | at most 3% | | | 2 of 26,968 (0.007%) | 08, 09 |
| Utilization at RTL freeze (cells, taps and macros over the core) | 45% | 45.5% placed, 45.8% routed | 07 | 45.8% routed | 08 |
| Standard cells and taps over the core less the macros and halos | none | 10.0% placed, 10.4% routed | 07 | | |
| Die area | at most 5,868,000 um2 | 5,867,703 um2 | 07, 09 | 5,867,703 um2 | 08, 09 |
| Static IR drop per rail | 3% | 0.067% (1.21 mV) | 07, 09 | 0.069% (1.25 mV) | 08, 09 |
| Power, full-rate workload | none | 58.41 mW at 12.5 ns | 07, 09 | 59.94 mW at 12.02 ns | 08, 09 |
| Max transition | 1.5 ns | no pin over | 07, 09 | no pin over | 08, 09 |
| DRC, LVS, antennas | clean | 0 markers, clean, 0 nets | 07, 09 | 0 markers, clean, 0 nets | 08, 09 |
| Sustained trace rate | 1.0 record per cycle | 1.0 (`bench_records_per_cycle`) | 07, 09 | same RTL | 09 |
| Halt latency | at most 5 cycles | 4 through a comparator or counter, 3 through `xtrig_in` | 07, 09 | same RTL | 09 |
| Size | 46,000 cells (twice the corrected plan) | 21,467 after synthesis | 07, 09 | same netlist | 09 |

Mutant draws: the default draw and draw 2 catch 30 of 30 mutants and 20 of 20 control
mutants; draw 3 catches 30 of 30 and 19 of 20, and its survivor is explained in
`doc/verification.rst`. Nothing stands in `signoff/pending`.

## Using it

You need the machine's tools: the `signoff` command (the project's sign-off), the synthesis,
place-and-route, simulation and equivalence tools listed in `tools/README.rst`, OpenROAD
and KLayout, and the sky130A PDK in `$PDK_ROOT` with `$FLOW_HOME` pointing at the
flow scripts' platforms.

| Command | What it does |
|---|---|
| `make test` | The test command: sign-off's lock, design, bench, coverage and mutant checks on the RTL |
| `make ci` | `make test`, then synthesis through placement with the floorplan, equivalence and early sign-off checks |
| `make place` | Synthesis, floorplan, pins, power grid, scan flop swap and placement into `build/` |
| `make route`, `make gds`, `make views` | The base to the routed database, its GDS, and its abstract, netlist, SDC, SPEF and Liberty |
| `make eco` | The timing ECO rounds at 12.02 ns on the routed base, and the ECO's GDS and views |
| `make signoff` | Both revisions to GDS and views, the project's own checks, sign-off of both, and `make handoff` |
| `make record` | Sign-off of both revisions, writing their figures to `runs/signoff.csv`, to be committed |
| `make release` | `make signoff` under sign-off's release bars |
| `make handoff` | Each revision's netlist, GDS, LEF, Liberty, SPEF, SDC, timing and IR reports into `build/handoff/` |

`build/` holds every result and is never committed. Stages redo only when their inputs'
content changes. A whole `make signoff` takes about 90 minutes, most of it in the two DRC runs.

## Documents

- `doc/plan.rst`: the plan, with sizes, floorplan and pins, clocking, budgets, test and the ECO
- `doc/interface.rst`: ports, registers, record format and the cases where requests meet
- `doc/units.rst`: the units and the signals between them
- `doc/integration.rst`: notes for chip integration, with the clock insertion delays and the hand-off views
- `doc/design_review.rst`: the review findings and the test or run that covers each
- `doc/verification.rst`: the testbench runs, the SRAM model and the known weaknesses
- `runs/`: the run table and a record of each run that decided something
- `tools/README.rst`: tool versions and which tool runs each step

The block is one flat level, so no flat timing across a hierarchy is needed. Beside the
sign-off command, `make signoff` runs the project's own checks: the floorplan, pin and scan
check on the placed and the routed block, the clock tree report (insertion delay and skew
per clock and between the trees at every corner), the scan shift simulation through all 16
chains of both revisions' netlists, the four-state reset simulation, and the ECO's count of
touched instances and comparison of macros and supply wiring with the base.
