# keighley-trc

keighley-trc is the cycle-accurate pipeline trace unit of an eight-slot VLIW DSP core. It
registers the core's 160-bit observation bus every `clk_core` cycle, triggers on twelve
masked comparators, four event counters and a four-state sequencer (which can also halt the
core), encodes each traced bundle as a record with a cycle delta, packs the records into
128-bit words and writes up to two words a cycle into a 16 KB buffer of eight sky130 SRAM
macros. Software configures it and reads the buffer back over AXI4-Lite. It is one flat
sky130hd block, `keighley_trc`, signed off at 80 MHz and, by timing ECO on the routed
database, at 83.2 MHz, and in a third revision that changes only metal to add a wrap interrupt.
Release 1.3 rebuilt all three for the next stepping with less power, release 1.4 adds a
100 MHz speed grade, `keighley_trc_100mhz`, in the same outline, and release 1.5 a compact
derivative, `keighley_trc_compact`, in a third less area.

## Release 1.5 (in progress)

Release 1.5 mends the stop mode and adds a fifth level. A reset of the configuration domain
alone that stopped a stop-mode capture near the end of the buffer let the flush pack its last
record as in ring mode, over word 0: the packer now keeps the `STOP_WHEN_FULL` that it loads at
arm, and the least length of `rst_cfg_n` is 5 `clk_cfg` cycles (`doc/interface.rst`, Clocks
and resets). The mended RTL gives a new synthesized netlist (21,480 cells), so every level is
laid out again from it with the flow of release 1.4, bank clock leaves cut at 200 um instead
of 260 um (a wider leaf reached 165 ps of clock pin slew at tt), and the metal change's
description resolved against the new netlist and layout (21 spares in 8 clusters). On the new
placement the base's trees take register leaves of 12 within 140 um, branches within 700 um
and trunks of up to 4, and a balance buffer is added after routing where the two trees lie
more than 0.08 ns apart, so that the base draws 59.47 mW with 8.88 mW in its trees, under
release 1.3's 59.54 and 9.48 mW (runs/, record 31). The grade and the derivative keep their
own trees. The 83.2 MHz ECO again needs no repair. The five levels' digests are in
`runs/release-1.5-*.sha256`; those of releases 1.1, 1.3 and 1.4 stay in runs/ as their record,
and each of those releases builds from its own commit (9444084, 0b5d341, 6213aca), with the
scripts and the metal description of that commit. Sign-off with `--record` gave SIGNOFF PASS on
the base, the 83.2 MHz ECO and the metal ECO (run 31) and on the 100 MHz grade (run 30), and
SIGNOFF OPEN on the derivative (run 30), whose power misses its locked limit. `make release`
from a clean checkout has not been run for release 1.5 yet, so release 1.4 is the latest
release.

The fifth level is the compact derivative `keighley_trc_compact`: the 80 MHz block's
synthesized netlist laid out again with the SRAMs in two columns of four along the east edge
(bank 0 in the inner column, bank 1 in the outer one, a slice in each row), in 1,961.44 x
1,958.40 um (3.841 mm2 against the base's 5.868 mm2), with the base's clocks, ports, pin
edges, layers and order. It runs the flow in its own workspace and build folder
(`build/compact`) with `derivative/compact/settings.tcl`, which keeps placement out of the
array's channels, gap and east strip, spaces the met5 straps at 54.4 um, puts the south pin
groups under the logic band (runs/, record 27), keeps no global-route reserve on met2 and no
`clkdlybuf4s50_1` on its register leaves (record 30).

**The derivative is not signed off.** Its power at the workload is 60.71 mW against its locked
limit of 59.54 mW. The miss stands in `signoff/pending` with its cause, and the derivative's
sign-off gives SIGNOFF OPEN. Every other goal of the derivative is met.

| Goal of the compact derivative | Goal | Derivative (run 30) | Result |
|---|---|---|---|
| Setup at ss with OCV, `func` at 12.5 and 25 ns, and `shift` | slack >= 0, TNS 0 | +0.602 ns, +20.785 ns, TNS 0 | met |
| Hold at ss and ff, both modes | slack >= 0 | +0.283 ns, +0.051 ns | met |
| Die area | at most 3.9 mm2, aiming at 3.7 mm2 | 3,841,284 um2 (1,961.44 x 1,958.40 um) | met; aim missed |
| Global-route overflow; DRC, LVS | none; clean | 0 tracks; clean (DRC 1,273 s, LVS 797 s) | met |
| Power at the workload (sign-off `power_mw`) | at most 59.54 mW, aiming at 58.5 mW | 60.706 mW | missed, pending |
| Static IR drop per rail, macros at 2.5 mW | at most 3% | 0.159% (2.87 mV) | met |
| Ports and directions; pin edges, layers and order; macro masters and count | the 80 MHz block's | equal (`make compact-compare`) | met |
| Each macro's bank and slice by row and column | as planned | as planned | met |
| Decap; spare clusters | 1,400 pF; every register within 100 um of one | 1,399.99 pF; 89 clusters, farthest register 92.2 um | met |
| Records per cycle; halt latency | 1.0; 4 cycles, 3 through `xtrig_in` | 1.0; 3 to 4 | met |
| Max transition; clock pin slew | 1.5 ns; 150 ps at tt and the project's rule at ss | passed; 146.2 ps at tt, 0.242 ns at ss (base 0.226 ns) | met |

The 3.7 mm2 aim is missed: a die of 3.80 mm2 left 2 tracks of overflow in the logic band, one of
3.75 mm2 had no room for compact spare clusters, and one of 3.70 mm2 overflowed by 3,769 tracks
(record 27). The power is missed because of the derivative's floorplan: against the base of
record 30, which had the same netlist and the same trees, the repair buffers on the nets that
cross the inner column to the outer one draw 0.40 mW more and the data logic 0.16 mW more,
while the trees draw 0.38 mW less. Three attempts on release 1.1's netlist missed it as well
(record 27). The base's tree clusters of record 31 have not been tried on the derivative.

<img src="runs/30-compact-routed.png" alt="routed layout of the compact derivative" height="400"> <img src="runs/27-trial-congestion.png" alt="routing congestion of the first trial placement" height="400">

## Release 1.4

Release 1.4 is commit 6213aca. It adds a fourth level, the 100 MHz speed grade
`keighley_trc_100mhz`: the frozen RTL, without a patch, implemented from synthesis up with
`clk_core` at 10 ns and `clk_cfg` at 20 ns, with setup uncertainty at 3% of those periods, in
the 80 MHz block's outline, pins, macros and supply wiring, so that it drops into the same slot
of a chip. It runs the flow in its own workspace and
build folder (`build/100mhz`) with `grade/100mhz/settings.tcl`, reads no metal description,
and has its clock trees built for slew and skew at 10 ns (runs/, record 24). The three released
levels are unchanged: the netlist keeps release 1.1's digest, the base and 83.2 MHz layouts
release 1.3's, and the metal layout and version-2 netlist now have digests of their own
(`runs/release-1.3-metal.sha256`). `make record` (run 25) gave SIGNOFF PASS on all four levels,
the grade's after its trees were set back to build 7 of record 24, whose power is under the
goal. `make release` from a clean checkout of 6213aca (run 26) gave SIGNOFF PASS on
`keighley_trc`, `keighley_trc_eco`, `keighley_trc_metal_eco` and `keighley_trc_100mhz` under
the release bars, with nothing pending, the project's own checks and every digest, and the same
figures as run 25. The grade's setup slack of +0.081 ns is thin: trunks drawn nearer their
branches gave up to 0.23 ns more, but power rose over the 78.0 mW goal (record 24).

| Goal of the 100 MHz grade | Goal | Grade (runs 25, 26) | Result |
|---|---|---|---|
| Setup at ss with OCV, `func` at 10 and 20 ns, and `shift` | slack >= 0, TNS 0 | +0.081 ns, +20.294 ns, TNS 0 | met |
| Hold at ss and ff, both modes | slack >= 0 | +0.290 ns, +0.052 ns | met |
| Power at the workload at 10 ns | at most 78.0 mW | 76.386 mW | met |
| Static IR drop per rail, macros at 3.125 mW | at most 3% | 0.0925% | met |
| Die area; pins, macros, supply wiring | the 80 MHz block's | 5,867,703 um2; equal | met |
| Records per cycle; halt latency | 1.0; 4 cycles, 3 through `xtrig_in` | 1.0; 3 to 4 | met |
| Max transition; clock pin slew | 1.5 ns; 150 ps at tt and the project's rule at ss | passed; 131.97 ps at tt, 0.210 ns at ss | met |

## Release 1.3

Release 1.3 is commit 0b5d341. It rebuilt the three levels for the next full-layer
stepping so that the base draws less power: clock trees built for power (small leaves, early
subtrees on small buffers and clock delay buffers instead of pad buffers, and a `core_obs`
capture band of its own clocked early), a power recovery step that downsizes data cells above a
setup slack floor set at 12.02 ns, and a capture band that ends where logic starts. The RTL and
the synthesized netlist are unchanged: the netlist equals release 1.1's byte for byte
(`runs/release-1.1-netlist.sha256`). The 83.2 MHz ECO needed no repair, and version 2 is again
built from 23 spare cells in metal alone, from a connection table that `eco/metal/make_table.py`
generates for the stepping. `make release` from a clean checkout of 0b5d341 gave SIGNOFF
PASS on `keighley_trc`, `keighley_trc_eco` and `keighley_trc_metal_eco` under the release bars,
with the project's own checks (run 23). The base draws 59.54 mW at the workload against
60.86 mW in release 1.2.

Release 1.2 is commit fcb6bfd (run 19), release 1.1 is commit 9444084 (run 17), and release 1.0
is commit 59d216b (runs 09 and 13). Each builds from its own commit; release 1.4 rebuilds
release 1.3's three levels unchanged.

| Goal of release 1.3 | 1.2 | Goal | 1.3 | 1.5 (run 31) | Result in 1.3; in 1.5 |
|---|---|---|---|---|---|
| Base power at the workload (sign-off `power_mw`) | 60.86 mW | at most 59.0 mW | 59.54 mW | 59.47 mW | missed; missed |
| Tree power (tree cells by name) | 10.44 mW | at most 9.0 mW | 9.48 mW | 8.88 mW | missed; met |
| Skew at ss outside the capture band, `clk_core`, `clk_cfg` | 0.510, 0.454 ns | at most 0.40 ns | 0.448, 0.673 ns | 0.565, 0.785 ns | missed; missed |
| Capture band against its clock's mean at ss | at the mean | stated, measured | -0.185 ns (aim 0.25 ns early) | -0.215 ns | measured; measured |
| Mean insertion delay at ss, `clk_core`, `clk_cfg` | 2.643, 2.596 ns | at most 2.9 ns | 2.776, 2.719 ns | 2.769, 2.782 ns | met; met |
| The two trees' means at ss, tt, ff | within 0.06 ns | within 0.1 ns | 0.056, 0.040, 0.018 ns | 0.013, 0.013, 0.004 ns | met; met |
| Hold buffers | 514 | at most 350 | 481 | 453 | missed; missed |
| Instances touched by the 83.2 MHz ECO | 0 | at most 3% | 0 of 28,707 | 0 of 28,376 | met; met |

The missed goals, with their best figures and causes (runs/, records 21, 22 and 31): the tree power
is bounded by the balancing aim, which the insertion delay goal holds, and by the register clock
pins' 1.745 mW; release 1.3's best build reached 9.24 mW and 59.32 mW with 0.05 ns more skew.
The skew of `clk_core` met the goal (0.398 ns) in a build that drew 0.35 mW more; `clk_cfg`'s
skew comes from the register banks' gated leaves, which arrive last behind their clock gates.
146 of the hold buffers end at the event counters, on paths from `clk_cfg` bank registers
through one gate where the check between the clocks carries 0.15 ns of uncertainty. Nineteen
builds tried leaf size, balancing aim, band structure, clock delay buffers and stage slew
(record 21). On release 1.5's placement the trees meet their goal with larger leaves and fewer
upper stages, while the block stays 0.47 mW over its goal: its repair buffers draw 0.34 mW more
than release 1.3's, mostly on the comparator inputs, which the new synthesis placed further
apart. Leaves of 16 registers met the skew goal for `clk_core` (0.372 ns) but needed 595 hold
buffers, so leaves of 12 were kept (record 31).

| Target | Limit | Base | 83.2 MHz ECO | Metal ECO | 100 MHz grade | Compact derivative | 1.4 base, ECO, metal ECO, grade | Runs |
|---|---|---|---|---|---|---|---|---|
| Period of `clk_core`, `clk_cfg` | 12.5 and 25 ns; 12.02 and 24.04 ns after ECO; 10 and 20 ns for the grade | 12.5, 25 ns | 12.02, 24.04 ns | 12.02, 24.04 ns | 10, 20 ns | 12.5, 25 ns | same | 30, 31 |
| Setup at ss_100C_1v60 with OCV | slack >= 0 | +0.786 ns, TNS 0 | +0.306 ns, TNS 0 | +0.306 ns, TNS 0 | +0.023 ns, TNS 0 | +0.602 ns, TNS 0 | +1.290, +0.899, +0.901, +0.081 ns | 26, 30, 31 |
| Hold at ss, at ff | slack >= 0 | +0.257, +0.049 ns | +0.257, +0.049 ns | +0.258, +0.049 ns | +0.276, +0.051 ns | +0.283, +0.051 ns | +0.333, +0.049; metal +0.050; grade +0.290, +0.052 ns | 26, 30, 31 |
| Cells added, removed, resized or moved | 0 for the metal ECO; at most 3% for the timing ECO | | 0 of 28,376 | 0, 0, 0, 0; 53 nets rerouted | | | 0 of 28,707; metal 62 nets | 26, 31 |
| Layers below `mcon` against the 83.2 MHz revision | equal | | | equal (25 layers) | | | equal | 26, 31 |
| Utilization (cells, taps and macros over the core; decap and fill left out) | 45% | 45.6% stitched, 45.8% routed | same | same cells | 45.93% routed | 69.3% routed (goal 69%) | 45.8% routed; grade 45.96% | 26, 30, 31 |
| Die area | at most 5,868,000 um2 | 5,867,703 um2 | same | same | same | 3,841,284 um2 (limit 3,900,000) | same | 30, 31 |
| Static IR drop per rail | 3% | 0.071% (1.28 mV) | 0.073% (1.32 mV) | 0.073% (1.32 mV) | 0.089% (1.59 mV), SRAMs at 3.125 mW | 0.159% (2.87 mV) | 0.070%, 0.073%, 0.073%, 0.0925% | 26, 30, 31 |
| Power, full-rate workload | none; at most 78.0 mW for the grade, 59.54 mW for the derivative | 59.47 mW | 61.04 mW | 61.04 mW | 75.32 mW | 60.71 mW (limit 59.54 mW, missed) | 59.54, 61.11, 61.12, 76.39 mW | 26, 30, 31 |
| Decap, spare cells | none | 1,400.01 pF; 86 clusters of 8 spares | same | 21 of 688 spares in use | 1,400.01 pF; 90 clusters, none in use | 1,399.99 pF; 89 clusters, none in use | 1,400 pF; 94 clusters, metal 23 in use | 26, 30, 31 |
| DRC, LVS, antennas | clean | clean (DRC 2,027 s, LVS 1,243 s) | clean (2,021 s, 1,283 s) | clean (1,987 s, 1,185 s) | clean (2,519 s, 1,388 s) | clean (1,273 s, 797 s) | clean | 26, 30, 31 |
| Clock pin slew at tt | 150 ps | 130.2 ps | same | same | 133.9 ps | 146.2 ps | 131.97 to 142 ps | 26, 30, 31 |
| Sustained trace rate | 1.0 record per cycle | 1.0 | same RTL | 1.0 | 1.0 | same RTL | 1.0 | 30, 31 |
| Halt latency | at most 5 cycles | 4 through a comparator or counter, 3 through `xtrig_in` | same RTL | same | same RTL | same RTL | same | 30, 31 |
| Size | 46,000 cells | 21,480 after synthesis | same netlist | 21,481 after synthesis of version 2 | 21,532 after synthesis at 10 ns | the base's netlist | 21,467; version 2 21,443; grade 21,477 | 26, 30, 31 |

Mutant draws: on version 1 the default draw and draw 2 catch 30 of 30 mutants and 20 of 20
control mutants, and draw 3 catches 30 of 30 and 19 of 20; version 2 gives the same counts in
each draw. The survivor is explained in `doc/verification.rst`. Each level's sign-off runs the
default draw on its RTL: 30 of 30 and 20 of 20, with 473 of 473 lines (475 in version 2) and 190 of 191 branches
covered (runs 30 and 31).

<img src="runs/31-routed.png" alt="routed layout of release 1.5" height="400"> <img src="runs/31-metal-change.png" alt="the nets of the metal change" height="400"> <img src="runs/30-grade-routed.png" alt="routed layout of the 100 MHz grade" height="400">

## Using it

You need the machine's tools: the `signoff` command (the project's sign-off), the synthesis,
place-and-route, simulation and equivalence tools listed in `tools/README.rst`, OpenROAD
and KLayout, and the sky130A PDK in `$PDK_ROOT` with `$FLOW_HOME` pointing at the
flow scripts' platforms.

| Command | What it does |
|---|---|
| `make test` | The test command: sign-off's lock, design, bench, coverage and mutant checks on the RTL of both versions, with the other two mutant draws of version 2 |
| `make ci` | `make test`, then synthesis through placement with the floorplan, equivalence and early sign-off checks, the early sign-off check on the grade's synthesized netlist, and the derivative through scan stitching with its floorplan check, that check's failure on a broken floorplan, and the early sign-off check on its stitched DEF (CI time in run 31) |
| `make place` | Synthesis, floorplan, pins, power grid, scan flop swap and placement into `build/` |
| `make route`, `make gds`, `make views` | The base to the routed database, its GDS, and its abstract, netlist, SDC, SPEF and Liberty |
| `make eco` | The timing ECO rounds at 12.02 ns on the routed base, and the ECO's GDS and views |
| `make metal-table` | The metal change's connection table for this stepping, generated from `eco/metal/description.tsv` by `eco/metal/make_table.py` |
| `make metal-eco` | Version 2 on the 83.2 MHz layout in metal alone, from that table, with its timing, GDS, views and picture |
| `make signoff` | The five levels to GDS and views, the project's own checks on each, sign-off of each (one after another, or `SIGNOFF_PARALLEL` at a time on `SIGNOFF_CORES` cores), and every level's hand-off |
| `make record` | Sign-off of the five levels, writing their figures to `runs/signoff.csv`, to be committed |
| `make release` | `make signoff` under sign-off's release bars, which take the grade and the derivative only when nothing of each is pending |
| `make grade`, `make grade-checks`, `make grade-signoff`, `make grade-handoff` | The 100 MHz grade to GDS and views in `build/100mhz`; its floorplan, pin, scan, clock, shift and equivalence checks and its comparison with the base; its sign-off; its hand-off views in `build/handoff/100mhz` |
| `make grade-path-groups PATH_STAGE=place` | The grade's setup slack by path group with the worst 20 paths of each (also `cts`, `grt`, `route`) |
| `make compact`, `make compact-checks`, `make compact-signoff`, `make compact-handoff` | The compact derivative to GDS and views in `build/compact`, from the base's netlist; its floorplan, pin, scan, clock, shift, equivalence and decap checks and its comparison with the base; its sign-off; its hand-off views in `build/handoff/compact` |
| `make compact-path-groups PATH_STAGE=place`, `make compact-track-budget PATH_STAGE=place`, `make compact-congestion` | The derivative's setup slack by path group, the routing tracks free across the inner column's west edge against the nets that cross it, and the congestion map of its placement |
| `make grade-release-digest-check` | The grade's routed DEF against release 1.5's digest |
| `make metal-release-digest-check` | The metal layout and the version-2 netlist against release 1.5's digests |
| `make handoff` | Each revision's netlist, GDS, LEF, Liberty, SPEF, SDC, timing and IR reports into `build/handoff/` |
| `make metal-eco-check`, `make equivalence-metal` | The metal revision's instances, macros, supply wiring and masks against the 83.2 MHz revision, its floorplan and scan checks, and the proof of its routed netlist against the version-2 RTL |
| `make power-breakdown` | The base's power at the workload by class, from the instance table of the last sign-off run |
| `make netlist-digest-check`, `make layout-digest-check` | The synthesized netlist and the two routed layouts against release 1.5's digests |
| `make clock-report`, `make decap-report` | Insertion delay, skew and clock pin slew of both trees at every corner; decap cells, capacitance, leakage and plain sites, with a picture |
| `make timing-compare` | The router's worst setup and hold per mode and corner against sign-off's, on sign-off's parasitics |
| `make eco-trial`, `make eco-trial-dense` | One ECO round on the base with the hold margin raised to 0.15 ns, and the same with decap in every plain site, which must clear decap under its new cells |

`build/` holds every result and is never committed. Stages redo only when their inputs'
content changes. A whole `make release` from a clean checkout took 181 minutes with the grade (run 26), most
of it in the four DRC runs; the derivative adds one more sign-off (about 20 minutes, its DRC
taking 1,132 s in record 27).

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
the metal revision the start digest, the connection table generated from its description, the
mask comparison, the checks with its spares in use and the proof of its routed netlist against the
version-2 RTL, the synthesized netlist and the layouts against release 1.5's digests, and the
base's power by class, each seen to fail on a broken input. On the 100 MHz grade it runs the
floorplan, pin and scan check, the comparison of
its outline, pins, macros and supply wiring with the base (seen to fail on a moved pin), the
clock report at every corner, the shift simulation through every chain, the equivalence of its
routed netlist with the RTL and its power by class; the metal layout and version-2 netlist are
held to release 1.5's digests (seen to fail on a moved cell and a resized gate). On the
compact derivative it runs the floorplan, pin and scan check against the derivative's own
targets (seen to fail on four broken floorplans), the comparison with the base of ports, pin
edges, layers and order, macro masters and each macro's bank and slice by row and column (seen
to fail on a pin moved to another edge and on two macros swapped), the clock report at every
corner, the shift simulation through every chain, the equivalence of its routed netlist with
the RTL, the decap report and its power by class against the base's; the grade's routed DEF is
held to release 1.5's digest (seen to fail on a moved cell).
