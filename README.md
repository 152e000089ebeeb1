# keighley-trc

keighley-trc is the cycle-accurate pipeline trace unit of an eight-slot VLIW DSP core. It
registers the core's 160-bit observation bus every `clk_core` cycle, triggers on twelve
masked comparators, four event counters and a four-state sequencer (which can also halt the
core), encodes each traced bundle as a record with a cycle delta, packs the records into
128-bit words and writes up to two words a cycle into a 16 KB buffer of eight sky130 SRAM
macros. Software configures it and reads the buffer back over AXI4-Lite. It is one flat
sky130hd block, `keighley_trc`, signed off at 80 MHz and, by timing ECO on the routed
database, at 83.2 MHz.

## Release 1.1

Release 1.1 is commit 9444084. It keeps the RTL (frozen at commit d6bac39), outline,
pins, macros and power grid of release 1.0, builds both clock trees with the project's own
script to the plan's Clock trees section, adds 1,400 pF of decap and 94 clusters of spare
cells, and ends the route stage with repair rounds on parasitics extracted as sign-off
extracts them. The ECO rounds keep the base's cells in place and may clear decap only under
their own cells. On that base the 83.2 MHz ECO rounds found nothing to repair, so the ECO's
layout equals the base's, and sign-off's frozen check reads the base as a database that
`make eco` writes for it (run 16). `make release` from a clean checkout of 9444084 gave
SIGNOFF PASS on `keighley_trc` and `keighley_trc_eco` under the release bars, with the
project's own checks (run 17). The layout is that of commit d405853 (runs 14 and 15), on which
the ECO revision had stopped on the frozen check. A first build of 1.1, commit f226b99 with
750 pF of decap, is in runs 12 and 13.

Release 1.0 is commit 59d216b, from which `make signoff` rebuilds it: a clean checkout of that
commit, next to the present lock, gave SIGNOFF PASS on both of its revisions again (run 13). Its
figures stand beside 1.1's below.

| Target | Limit | 1.1 base | 1.1 ECO | 1.0 base | 1.0 ECO | Runs |
|---|---|---|---|---|---|---|
| Period of `clk_core`, `clk_cfg` | 12.5 and 25 ns; 12.02 and 24.04 ns after ECO | 12.5, 25 ns | 12.02, 24.04 ns | 12.5, 25 ns | 12.02, 24.04 ns | 09, 14, 17 |
| Setup at ss_100C_1v60 with OCV | slack >= 0 | +2.014 ns, TNS 0 | +1.846 ns, TNS 0 | +2.269 ns | +1.870 ns | 09, 14, 17 |
| Hold at ss, at ff | slack >= 0 | +0.264, +0.052 ns | +0.264, +0.052 ns | +0.370, +0.043 ns | +0.370, +0.060 ns | 09, 14, 17 |
| Mean clock insertion delay at ss, `clk_core`, `clk_cfg` | none | 2.643, 2.596 ns | same tree | 3.448, 3.396 ns | same tree | 09, 14, 17 |
| ECO instances added, resized or moved | at most 3% | | 0 of 28,758 | | 2 of 26,968 | 09, 14, 17 |
| Utilization (cells, taps and macros over the core; decap and fill left out) | 45% | 45.7% placed, 46.0% routed | same | 45.5%, 45.8% | same | 09, 14, 17 |
| Die area | at most 5,868,000 um2 | 5,867,703 um2 | same | same | same | 09, 14, 17 |
| Static IR drop per rail | 3% | 0.073% (1.32 mV) | 0.076% (1.36 mV) | 0.067% | 0.069% | 09, 14, 17 |
| Power, full-rate workload | none | 60.86 mW | 62.49 mW | 58.41 mW | 59.94 mW | 09, 14, 17 |
| Decap, spare cells | none | 1,400.0 pF in 29,690 cells; 94 clusters of 9 cells | same | none | none | 14 |
| DRC, LVS, antennas | clean | clean (DRC 1,323 s, LVS 809 s) | clean (1,398 s, 799 s) | clean (1,301 s, 775 s) | clean | 09, 14, 17 |
| Sustained trace rate | 1.0 record per cycle | 1.0 | same RTL | 1.0 | same RTL | 14 |
| Halt latency | at most 5 cycles | 4 through a comparator or counter, 3 through `xtrig_in` | same RTL | same | same | 14 |
| Size | 46,000 cells | 21,467 after synthesis | same netlist | same | same | 14 |

The clock tree targets of release 1.1 that were missed (buffers at most 450, tree power at most
6.5 mW, skew no worse than 0.315 ns, mean insertion delay at most 2.5 ns, hold buffers at most
270) are listed with their best figures and causes in runs/, records 10 and 14.

Mutant draws: the default draw and draw 2 catch 30 of 30 mutants and 20 of 20 control
mutants; draw 3 catches 30 of 30 and 19 of 20, and its survivor is explained in
`doc/verification.rst`.

<img src="runs/14-routed.png" alt="routed layout of release 1.1" height="400">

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
| `make clock-report`, `make decap-report` | Insertion delay, skew and clock pin slew of both trees at every corner; decap cells, capacitance, leakage and plain sites, with a picture |
| `make timing-compare` | The router's worst setup and hold per mode and corner against sign-off's, on sign-off's parasitics |
| `make eco-trial`, `make eco-trial-dense` | One ECO round on the base with the hold margin raised to 0.15 ns, and the same with decap in every plain site, which must clear decap under its new cells |

`build/` holds every result and is never committed. Stages redo only when their inputs'
content changes. A whole `make release` from a clean checkout took 60 minutes (run 17), most
of it in the two DRC runs.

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
check on the placed and the routed block (with the spare clusters and the 100 um rule), the
clock tree report (insertion delay and skew per clock and between the trees at every corner),
the decap report, the scan shift simulation through all 16 chains of both revisions' netlists
with a broken-netlist trial of the spare exemption, the four-state reset simulation, and the
ECO's count of touched instances and comparison of macros and supply wiring with the base,
two trial ECO rounds at a raised hold margin, the second with decap in every plain site, and
the equivalence proof of the routed base netlist from a reset (`make equivalence-routed`).
