15: release 1.1 (build 9) from a clean checkout
================================================

``make release`` ran in a fresh clone of commit d405853, next to the locked limits, with an
empty build folder. It built every stage of the base from synthesis to the GDS and the views,
then the ECO rounds with the ECO's GDS and views, ran the project's own checks, and signed
both revisions off under sign-off's release bars, which allow nothing pending. It took 69
minutes. The routed DEF of the clone equals that of record 14 byte for byte, and so does the
ECO's, since its round found nothing to repair.

The project's checks in that run:

.. code-block:: text

   check: ok    utilization 45.7% within 2.5 points of 45%                    (stitched placement)
   check: ok    utilization 46.0% within 2.5 points of 45%                    (routed block)
   check-floorplan-broken: the check failed on the floorplan broken by 'cluster', as it must
   check-floorplan-broken: the check failed on the floorplan broken by 'spare_input', as it must
   clocks: between the trees: clk_core registers clocked +0.047 ns against clk_cfg on average (ss)
   clocks: between the trees: clk_core registers clocked +0.057 ns against clk_cfg on average (tt)
   clocks: between the trees: clk_core registers clocked +0.038 ns against clk_cfg on average (ff)
   scan_shift: PASS                                                           (base netlist)
   scan-check-broken: the trace failed on the netlist with an untied spare flop, as it must
   decap-report: the report failed on a master without a capacitance, as it must
   xcheck: together, core_first and cfg_first passed
   eco_changes: PASS, 0 of 28758 base instances touched (0.000%), limit 3%
   eco_frozen: PASS, macros, supply wiring and supply pins equal the base
   eco-check-broken: eco_changes failed on the ECO broken by 'resize', as it must
   eco_changes: PASS, 353 of 28758 base instances touched (1.227%), limit 3%  (make eco-trial)
   eco-trial-dense: the round cleared 360 decap cells under its new cells and routed clean
   scan_shift: PASS                                                           (ECO netlist)

The broken copies for 'sram' and 'pin', and for the ECO's 'sram' and 'strap', failed as they
must too.

Sign-off of the base, under the release bars:

.. code-block:: text

   PASS  lock         3 of 3 items passed, 1 s
   PASS  lvs          10 of 10 items passed, 976 s
   PASS  drc          3 of 3 items passed, 1686 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS keighley_trc: 30 passed; not applicable: frozen, rebuilt, levels, faults

Sign-off of the ECO revision, under the release bars:

.. code-block:: text

   ERROR frozen       0 of 1 items passed, 20 s
           error run: frozen.start is the final layout itself [open: tool: ...]
   PASS  lvs          10 of 10 items passed, 930 s
   PASS  drc          3 of 3 items passed, 1588 s
   ERROR goals        5 of 6 items passed, 0 s
           error eco_touched_share: this run measured no figure cells_added; ... [open: tool: ...]
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF FAIL keighley_trc_eco (not signed off): 29 passed; failed: frozen, goals; not applicable: rebuilt, levels, faults

The figures equal those of record 14: setup +2.014 ns (base) and +1.846 ns (ECO), hold
+0.264 ns at ss and +0.052 ns at ff, power 60.86 and 62.49 mW, IR drop 0.073% and 0.076%.
The DRC and LVS times stay within 1.5 times those of run 09 (1,951 s and 1,162 s).

Release 1.1 is therefore signed off at 80 MHz only. Its 83.2 MHz revision stops on sign-off's
frozen check, which cannot judge an ECO that changed nothing, and on the goal that takes its
figures from that check. Both stand in ``signoff/pending`` with reasons starting ``tool:``,
and the release bars allow no pending row.

After the release, ``make equivalence-routed`` proved the routed base netlist of the same layout
equal to the RTL in 40 s, from a reset of both ports held for 6 rounds of each clock, and the
same job failed on a copy with one NAND gate made an AND gate (``tools/README.rst``). Without the
named reset the proof ended with no answer, as it had on release 1.0. The target has joined the
project's checks of ``make signoff`` since; this release did not run it.
