13: release 1.1 from a clean checkout
=====================================

``make release`` ran in a fresh clone of commit f226b99, next to the locked limits, with an
empty build folder: every stage of the base from synthesis to the GDS and the views, the ECO
rounds with the ECO's GDS and views, the project's own checks, and sign-off of both revisions
under sign-off's release bars, under which nothing may be pending. The routed DEF of the clone
equals that of record 12 byte for byte.

The project's checks in that run:

.. code-block:: text

   check: ok    utilization 45.7% within 2.5 points of 45%                    (stitched placement)
   check: ok    standard cells and taps take 10.2% of the core less the SRAMs and their halos
   check: ok    utilization 46.0% within 2.5 points of 45%                    (routed block)
   check: ok    standard cells and taps take 10.8% of the core less the SRAMs and their halos
   check-floorplan-broken: the check failed on the floorplan broken by 'sram', as it must
   check-floorplan-broken: the check failed on the floorplan broken by 'pin', as it must
   check-floorplan-broken: the check failed on the floorplan broken by 'cluster', as it must
   check-floorplan-broken: the check failed on the floorplan broken by 'spare_input', as it must
   clocks: between the trees: clk_core registers clocked +0.045 ns against clk_cfg on average (ss)
   clocks: between the trees: clk_core registers clocked +0.056 ns against clk_cfg on average (tt)
   clocks: between the trees: clk_core registers clocked +0.037 ns against clk_cfg on average (ff)
   scan_shift: PASS                                                           (base netlist)
   scan-check-broken: the trace failed on the netlist with an untied spare flop, as it must
   decap-report: the report failed on a master without a capacitance, as it must
   xcheck: together, core_first and cfg_first passed
   eco_changes: PASS, 0 of 28752 base instances touched (0.000%), limit 3%
   eco_frozen: PASS, macros, supply wiring and supply pins equal the base
   eco-check-broken: eco_frozen failed on the ECO broken by 'sram', as it must
   eco-check-broken: eco_frozen failed on the ECO broken by 'strap', as it must
   eco-check-broken: eco_changes failed on the ECO broken by 'resize', as it must
   scan_shift: PASS                                                           (ECO netlist)

Sign-off of the base, under the release bars:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  lvs          10 of 10 items passed, 753 s
   PASS  drc          3 of 3 items passed, 1379 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS keighley_trc: 30 passed; not applicable: frozen, rebuilt, levels, faults

Sign-off of the ECO revision, under the release bars:

.. code-block:: text

   ERROR frozen       0 of 1 items passed, 16 s
           error run: frozen.start is the final layout itself [open: tool: ...]
   PASS  lvs          10 of 10 items passed, 842 s
   PASS  drc          3 of 3 items passed, 1508 s
   ERROR goals        5 of 6 items passed, 0 s
           error eco_touched_share: this run measured no figure cells_added; ... [open: tool: ...]
   PASS  record       18 of 18 items passed, 0 s
   figures: ... power_mw=62.483 period_ns=12.02 setup_slack_ns=1.8494 hold_slack_ns=0.053261
   SIGNOFF FAIL keighley_trc_eco (not signed off): 29 passed; failed: frozen, goals; not applicable: rebuilt, levels, faults

Sign-off of the ECO revision again in the same clone, without the release bars:

.. code-block:: text

   PASS  lvs          10 of 10 items passed, 798 s
   PASS  drc          3 of 3 items passed, 1385 s
   SIGNOFF OPEN keighley_trc_eco (not signed off): 29 passed; open: frozen, goals; not applicable: rebuilt, levels, faults

So ``make release`` ended with an error after the base passed: the two rows that
``signoff/pending`` holds for the ECO are open, and the release bars allow none. Every other
check of the ECO revision passed, the figures of both revisions equal those of record 12
within sign-off's 2%, and ``make handoff``, run after it, wrote both revisions' views
(30 files each). The DRC and LVS times of the ECO (1,508 s and 842 s) are within 1.5 times
those of release 1.0 (1,333 s and 822 s for its ECO, 1,301 s and 775 s for its base).

Release 1.0 again
-----------------

``make signoff`` then ran in a fresh clone of commit 59d216b, next to the present lock (which now
holds the testbench as well), with an empty build folder:

.. code-block:: text

   LOCK PASS                                                                  (signoff lock)
   SIGNOFF PASS keighley_trc: 30 passed; not applicable: frozen, rebuilt, levels, faults
   PASS  drc          3 of 3 items passed, 1505 s                             (ECO revision)
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS keighley_trc_eco: 31 passed; not applicable: rebuilt, levels, faults

Its record checks compared the figures with that commit's ``runs/signoff.csv`` and found them
within 2%, so release 1.0 still rebuilds from its commit.
