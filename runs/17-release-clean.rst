17: release 1.1 from a clean checkout, both revisions signed off
=================================================================

``make release`` ran in a fresh clone of commit 9444084, next to the locked limits, with an
empty build folder. It built the base from synthesis to the GDS and the views, the ECO rounds
with the ECO's GDS, views and frozen start database, ran the project's own checks, and signed
both revisions off under sign-off's release bars, with nothing pending. It took 60 minutes.
The routed DEFs of the base and of the ECO equal those of records 14 and 15 byte for byte, so
the layout is build 9's.

The project's checks in that run, all of ``OWN_CHECKS`` (the routed and placed floorplan
checks each print about 130 ``ok`` lines):

.. code-block:: text

   check: ok    utilization 45.7% within 2.5 points of 45%
   check: ok    utilization 46.0% within 2.5 points of 45%
   check: ok    94 spare clusters, 94 holding the 8 kinds of the mix within 20 um of the centroid (widest 13.6 um)
   check: ok    5674 registers, the farthest 91.8 um from a spare cluster (u_packer.shift_record\[79\]$_DFF_P_), 100 um allowed
   check-floorplan-broken: the check failed on the floorplan broken by 'sram', 'pin', 'cluster' and 'spare_input', as it must
   clocks: between the trees: clk_core registers clocked +0.047 ns against clk_cfg on average, 0.510 ns from the earliest to the latest register of both
   clocks: between the trees: clk_core registers clocked +0.057 ns against clk_cfg on average, 0.334 ns from the earliest to the latest register of both
   clocks: between the trees: clk_core registers clocked +0.038 ns against clk_cfg on average, 0.221 ns from the earliest to the latest register of both
   scan_shift: PASS                                                     (base and ECO netlists)
   scan-check-broken: the trace failed on the netlist with an untied spare flop, as it must
   decap-report: the report failed on a master without a capacitance, as it must
   xcheck: together passed
   eco_changes: PASS, 0 of 28758 base instances touched (0.000%), limit 3%
   eco_frozen: PASS, macros, supply wiring and supply pins equal the base
   eco-check-broken: eco_frozen failed on the ECO broken by 'sram' and 'strap', eco_changes by 'resize', as it must
   eco_changes: PASS, 353 of 28758 base instances touched (1.227%), limit 3%   (make eco-trial)
   eco-trial-dense: the round cleared 360 decap cells under its new cells and routed clean
   Verdict: EQUIVALENT (exit 0) ... (make equivalence-routed, 41 s)

The ``check-floorplan-broken`` and ``eco-check-broken`` lines are folded here into one line
each. The log's ``FAIL`` lines all come from those broken copies.

Sign-off under the release bars:

.. code-block:: text

   keighley_trc
   PASS  ir           2 of 2 items passed, 532 s
   PASS  lvs          10 of 10 items passed, 809 s
   PASS  drc          3 of 3 items passed, 1323 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS keighley_trc: 30 passed; not applicable: frozen, rebuilt, levels, faults

   keighley_trc_eco
   PASS  frozen       7 of 7 items passed, 208 s
   PASS  lvs          10 of 10 items passed, 799 s
   PASS  drc          3 of 3 items passed, 1398 s
   PASS  goals        6 of 6 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS keighley_trc_eco: 31 passed; not applicable: rebuilt, levels, faults

.. list-table::
   :header-rows: 1

   * - Figure
     - Base (80 MHz)
     - ECO (83.2 MHz)
   * - Setup at ss, TNS
     - +2.014 ns, 0
     - +1.846 ns, 0
   * - Worst hold (ff)
     - +0.052 ns
     - +0.052 ns
   * - Power at the workload
     - 60.86 mW
     - 62.49 mW
   * - IR drop, worst rail
     - 0.073% (1.32 mV)
     - 0.076% (1.36 mV)
   * - Touched share
     -
     - 0 of 28,758 (sign-off's goal and ``eco_changes``)
   * - DRC, LVS time
     - 1,323 s, 809 s
     - 1,398 s, 799 s
   * - Wire length
     - 2,822,254 um
     - same

Against run 15 (commit d405853, the same layout), the ECO revision now passes, because its
frozen check reads the start database of record 16. The DRC and LVS times stay within 1.5
times those of run 09 (1,951 s and 1,162 s). This is release 1.1.

Tree power by stage
-------------------

Summed from the base's per-instance power table of this run (``power/instances.tsv`` in the
sign-off folder), by the tree cells' names, at the workload and tt:

.. list-table::
   :header-rows: 1

   * - Cells
     - Count
     - Inside the buffers, with leakage (mW)
     - Switching their nets (mW)
     - Total (mW)
   * - ``clk_core`` leaves
     - 236
     - 2.90
     - 3.15
     - 6.05
   * - ``clk_core`` twigs, branches, trunks, root and balance buffers
     - 99
     - 1.03
     - 2.40
     - 3.42
   * - ``clk_cfg`` tree
     - 192
     - 0.41
     - 0.55
     - 0.96
   * - All tree buffers
     - 527
     - 4.34
     - 6.10
     - 10.44

The tree power target (6.5 mW) stays missed, as records 10 and 14 give.
