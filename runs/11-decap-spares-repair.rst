11: decap, spare cells, repair on extracted parasitics and the ECO of release 1.1
================================================================================

The base of release 1.1 was built by ``make route`` with the build-6 trees of record 10, then
``make eco`` and the project's checks ran on it. The spare and decap figures were the same on
build 3.

Spare cells
-----------

The stitch stage placed one cluster in each 130 um square that holds a register. Fifteen centres
fell on an SRAM or its halo and were moved to the nearest free place outside it.

.. code-block:: text

   flow: spares: 5674 registers in 94 squares of 130.0 um
   flow: spares: 94 clusters of 8 cells and a tie, 15 centres moved off the SRAMs
   flow: spares: every register within 91.8 um of a cluster, the farthest u_packer.shift_record\[79\]$_DFF_P_
   check: ok    94 spare clusters, 94 holding the 8 kinds of the mix within 20 um of the centroid (widest 13.6 um)   (routed)
   check: ok    5674 registers, the farthest 91.8 um from a spare cluster (u_packer.shift_record\[79\]$_DFF_P_), 100 um allowed
   check: FAIL  5674 registers, the farthest 296.4 um from a spare cluster (...)   (cluster c093 removed)
   check: FAIL  94 spare clusters, 93 holding the 8 kinds ... {c000 (7 cells, 7.2 um, no nand2)}   (spare input broken)
   scan-check-broken: the trace failed on the netlist with an untied spare flop, as it must

The 94 clusters hold 846 cells (752 spares and 94 ties), 2.9% of the 28,752 placed cells. That
is more than the 60 to 80 estimated, because 22 of the squares lie over the column and hold
only the read and write registers of the channels. Sign-off's equivalence and structure checks
pass with the spares in (run 12).

Decap
-----

``make decap-report`` on the routed block:

.. code-block:: text

   master                       cells    area um2    cap pF   leak nW ss_100C_1v60   leak nW tt_025C_1v80
   sky130_fd_sc_hd__decap_12    10221    153462.2    571.35                 38.379                 33.117
   sky130_fd_sc_hd__decap_8      3783     37866.3    129.00                 12.991                 12.257
   sky130_fd_sc_hd__decap_6      2131     15997.8     49.65                  6.976                  6.905
   total                        16135    207326.3    750.01                 58.346                 52.279
   Free sites left plain: 2273136 of 2438838 (93.2%), with 165702 under decap.
   Smallest plain share in a 50.0 um bin: 39.1% at x 1460-1510 um, y 2311-2361 um, over 1607 bins.
   Channels between the SRAMs (7): 153386 of 163552 sites plain (93.8%), 10166 under decap.

The insertion left 40.0% plain in every bin; the repair rounds after routing then put hold
buffers into the bin in the east strip that ends at 39.1%. The leakage is the Liberty's, which
leaves out gate-oxide leakage. The picture of where the decap
lies is ``11-decap.png``: it follows the logic region and the clock trunks, and lies thin in the
channels, where only the SRAM gates and the few registers draw it.

Utilization, with decap and fill left out (floorplan check):

.. code-block:: text

   check: ok    utilization 45.7% within 2.5 points of 45%                                    (stitched)
   check: ok    standard cells and taps take 10.2% of the core less the SRAMs and their halos (0.352 of 3.446 mm2)
   check: ok    utilization 46.0% within 2.5 points of 45%                                    (routed)
   check: ok    standard cells and taps take 10.8% of the core less the SRAMs and their halos (0.371 of 3.446 mm2)

Repair on extracted parasitics
------------------------------

The route stage ends with the repair rounds of the ECO at 12.5 ns, each on parasitics
extracted from its start and read ahead of the constraints, in both modes. The first round also
balances the clock trees on those parasitics (record 10).

.. code-block:: text

   eco round 1: repaired, 33 added, 0 removed, 69 resized, 1 moved, 0 decap cells cleared; start setup ss WNS +2.436 TNS 0.000, hold ss WNS +0.237 TNS 0.000, hold ff WNS +0.005 TNS 0.000 ns
   eco round 2: repaired, 6 added, 0 removed, 0 resized, 0 moved, 0 decap cells cleared; start setup ss WNS +2.015 TNS 0.000, hold ss WNS +0.263 TNS 0.000, hold ff WNS +0.042 TNS 0.000 ns
   eco round 3: nothing to repair; setup ss WNS +2.015 TNS 0.000, hold ss WNS +0.263 TNS 0.000, hold ff WNS +0.052 TNS 0.000 ns

Sign-off read +0.0533 ns of hold at ff on this layout, over the flow's 0.05 ns margin. On
build 3, whose rounds timed func alone, it read +0.0497 ns: the worst hold path there was
``s_axi_araddr[4]`` to ``u_axi_slave.araddr_q[2]`` in shift mode, which func does not time.

Flow against sign-off
---------------------

``make timing-compare`` times the routed block in the router with sign-off's parasitics and
case analysis. On the release-1.0 block it first showed differences of up to 127 ps, because
the router read the constraints ahead of the parasitics and so took another register of mean
clock arrival as the port reference; with the parasitics read first every worst slack agreed
within 1 ps but output-port hold at tt, where the router credits clock reconvergence on the
reference register (about 135 ps more pessimistic). The repair rounds, the views and the timing
models now read the parasitics first. On build 3 all 12 rows agreed within 0.7 ps. The table of
the 1.1 base is in record 12.

ECO
---

The trial round at 12.02 ns with the hold margin raised to 0.15 ns, on the 1.1 base:

.. code-block:: text

   eco round 1: repaired, 171 added, 0 removed, 175 resized, 7 moved, 0 decap cells cleared;
       start setup ss WNS +1.847 TNS 0.000, hold ss WNS +0.263 TNS 0.000, hold ff WNS +0.052 TNS 0.000 ns
   eco_changes: PASS, 353 of 28752 base instances touched (1.228%), limit 3%

The new buffers went into plain sites, so no decap had to be cleared, and the clearing under
new cells was not exercised. Seven base cells moved (``hold6936``, ``hold7057``, ``hold7185``,
``hold7303``, ``hold7305`` and two more), which the ECO's frozen placement check would fail;
their move came from a step other than the locked legalization and is not explained here
(record 14 traces it to the hold repair). ``make eco`` itself at the 0.05 ns margin found
nothing to repair:

.. code-block:: text

   eco round 1: nothing to repair; setup ss WNS +1.847 TNS 0.000, hold ss WNS +0.263 TNS 0.000, hold ff WNS +0.052 TNS 0.000 ns

Not run: a round that clears decap under new cells, and so the refill after it.
