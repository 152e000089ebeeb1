# keighley-trc

keighley-trc is the cycle-accurate pipeline trace unit of an eight-slot VLIW DSP core. It
registers the core's 160-bit observation bus every `clk_core` cycle, triggers on twelve
masked comparators, four event counters and a four-state sequencer (which can also halt the
core), encodes each traced bundle as a record with a cycle delta, packs the records into
128-bit words and writes up to two words a cycle into a 16 KB buffer of eight sky130 SRAM
macros. Software configures it and reads the buffer back over AXI4-Lite. It is one flat
sky130hd block, `keighley_trc`, signed off at 80 MHz and, by timing ECO on the routed
database, at 83.2 MHz, and in a third revision that changes only metal to add a wrap interrupt.

## Release 1.2

Release 1.2 is commit fcb6bfd. It adds a third revision, `keighley_trc_metal_eco`, for the
next stepping: the 83.2 MHz layout of release 1.1 with version 2 of the register interface
(`ID.VERSION` 2 and the `WRAP` interrupt, `IRQ_STATUS[4]` and `IRQ_ENABLE[4]`), built from 23
spare cells in metal and vias alone. Every cell, decap and fill cell keeps its master and place,
and every layer below `mcon` equals the 83.2 MHz revision's. The two revisions of release 1.1
are rebuilt unchanged, and their routed DEFs equal the digests in
`runs/release-1.1-layouts.sha256`. The version-2 RTL, model and bench are patches in `eco/metal`
applied to copies, so the released sources stay as they were. `make release` from a clean
checkout of fcb6bfd gave SIGNOFF PASS on all three levels under the release bars, with the
project's own checks (run 19).

Release 1.1 is commit 9444084 (run 17), and release 1.0 is commit 59d216b (runs 09 and 13).

| Target | Limit | 1.2 metal ECO | 1.1 base | 1.1 ECO | Runs |
|---|---|---|---|---|---|
| Period of `clk_core`, `clk_cfg` | 12.5 and 25 ns; 12.02 and 24.04 ns after ECO | 12.02, 24.04 ns | 12.5, 25 ns | 12.02, 24.04 ns | 17, 18, 19 |
| Setup at ss_100C_1v60 with OCV | slack >= 0 | +1.846 ns, TNS 0 | +2.014 ns, TNS 0 | +1.846 ns, TNS 0 | 17, 18, 19 |
| Hold at ss, at ff | slack >= 0 | +0.266, +0.052 ns | +0.264, +0.052 ns | +0.264, +0.052 ns | 17, 18, 19 |
| Cells added, removed, resized or moved | 0 for the metal ECO; at most 3% for the timing ECO | 0, 0, 0, 0; 58 nets rerouted | | 0 of 28,758 | 17, 18, 19 |
| Layers below `mcon` against the 83.2 MHz revision | equal | equal (25 layers) | | | 18, 19 |
| Mean clock insertion delay at ss, `clk_core`, `clk_cfg` | none | same tree | 2.643, 2.596 ns | same tree | 14, 17 |
| Utilization (cells, taps and macros over the core; decap and fill left out) | 45% | same cells | 45.7% placed, 46.0% routed | same | 14, 17 |
| Die area | at most 5,868,000 um2 | 5,867,703 um2 | same | same | 17, 19 |
| Static IR drop per rail | 3% | 0.076% (1.37 mV) | 0.073% (1.32 mV) | 0.076% (1.36 mV) | 17, 18, 19 |
| Power, full-rate workload | none | 62.49 mW | 60.86 mW | 62.49 mW | 17, 18, 19 |
| Decap, spare cells | none | same cells; 23 of 752 spares in use | 1,400.0 pF in 29,690 cells; 94 clusters of 9 cells | same | 14, 18 |
| DRC, LVS, antennas | clean | clean (DRC 1,584 s, LVS 926 s) | clean (1,562 s, 910 s) | clean (1,513 s, 862 s) | 19 |
| Sustained trace rate | 1.0 record per cycle | 1.0 | 1.0 | same RTL | 17, 18 |
| Halt latency | at most 5 cycles | 4 through a comparator or counter, 3 through `xtrig_in` | same | same RTL | 14, 18 |
| Size | 46,000 cells | 21,443 after synthesis of version 2 | 21,467 after synthesis | same netlist | 14, 18 |

The clock tree targets of release 1.1 that were missed (buffers at most 450, tree power at most
6.5 mW, skew no worse than 0.315 ns, mean insertion delay at most 2.5 ns, hold buffers at most
270) are listed with their best figures and causes in runs/, records 10 and 14. The metal
revision keeps that tree.

Mutant draws: on version 1 the default draw and draw 2 catch 30 of 30 mutants and 20 of 20
control mutants, and draw 3 catches 30 of 30 and 19 of 20; version 2 gives the same counts in
each draw. The survivor is explained in `doc/verification.rst`.

<img src="runs/14-routed.png" alt="routed layout of release 1.1" height="400"> <img src="runs/18-metal-change.png" alt="the nets of the metal change" height="400">

## Using it

You need the machine's tools: the `signoff` command (the project's sign-off), the synthesis,
place-and-route, simulation and equivalence tools listed in `tools/README.rst`, OpenROAD
and KLayout, and the sky130A PDK in `$PDK_ROOT` with `$FLOW_HOME` pointing at the
flow scripts' platforms.

| Command | What it does |
|---|---|
| `make test` | The test command: sign-off's lock, design, bench, coverage and mutant checks on the RTL of both versions, with the other two mutant draws of version 2 |
| `make ci` | `make test`, then synthesis through placement with the floorplan, equivalence and early sign-off checks |
| `make place` | Synthesis, floorplan, pins, power grid, scan flop swap and placement into `build/` |
| `make route`, `make gds`, `make views` | The base to the routed database, its GDS, and its abstract, netlist, SDC, SPEF and Liberty |
| `make eco` | The timing ECO rounds at 12.02 ns on the routed base, and the ECO's GDS and views |
| `make metal-table` | The metal change's connection table for this stepping, generated from `eco/metal/description.tsv` by `eco/metal/make_table.py` |
| `make metal-eco` | Version 2 on the 83.2 MHz layout in metal alone, from that table, with its timing, GDS, views and picture |
| `make signoff` | The three revisions to GDS and views, the project's own checks, sign-off of each, and `make handoff` |
| `make record` | Sign-off of the three revisions, writing their figures to `runs/signoff.csv`, to be committed |
| `make release` | `make signoff` under sign-off's release bars |
| `make handoff` | Each revision's netlist, GDS, LEF, Liberty, SPEF, SDC, timing and IR reports into `build/handoff/` |
| `make metal-eco-check`, `make equivalence-metal` | The metal revision's instances, macros, supply wiring and masks against the 83.2 MHz revision, its floorplan and scan checks, and the proof of its routed netlist against the version-2 RTL |
| `make power-breakdown` | The base's power at the workload by class, from the instance table of the last sign-off run |
| `make netlist-digest-check`, `make layout-digest-check` | The synthesized netlist against release 1.1's digest, and the two routed layouts against this stepping's |
| `make clock-report`, `make decap-report` | Insertion delay, skew and clock pin slew of both trees at every corner; decap cells, capacitance, leakage and plain sites, with a picture |
| `make timing-compare` | The router's worst setup and hold per mode and corner against sign-off's, on sign-off's parasitics |
| `make eco-trial`, `make eco-trial-dense` | One ECO round on the base with the hold margin raised to 0.15 ns, and the same with decap in every plain site, which must clear decap under its new cells |

`build/` holds every result and is never committed. Stages redo only when their inputs'
content changes. A whole `make release` from a clean checkout took 103 minutes (run 19), most
of it in the three DRC runs.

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
the decap report, the scan shift simulation through all 16 chains of the three revisions'
netlists with a broken-netlist trial of the spare exemption, the four-state reset simulation, the
ECO's count of touched instances and comparison of macros and supply wiring with the base,
two trial ECO rounds at a raised hold margin, the second with decap in every plain site, the
equivalence proof of the routed base netlist from a reset (`make equivalence-routed`), and for
the metal revision the start digest, the mask comparison, the checks with its spares in use and
the proof of its routed netlist against the version-2 RTL, each seen to fail on a broken input.
