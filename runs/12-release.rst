12: release 1.1, both revisions
===============================

``make record`` ran in the working folder on the 1.1 build (the layout of record 10, build 6,
from the flow that commit f226b99 holds) and wrote the figures of both revisions to
``runs/signoff.csv``, which that commit holds. The base passed whole; the ECO passed every check but
``frozen`` and the goal that rests on it, because its rounds found nothing to repair at
12.02 ns and its DEF equals the base's byte for byte, which sign-off's frozen check does not
take (``frozen.start is the final layout itself``). Both stand in ``signoff/pending`` with
reasons starting ``tool:``, and ``make eco-check`` stands in for them.

Sign-off of the base (``make record``):

.. code-block:: text

   PASS  slack        36 of 36 items passed, 138 s
   PASS  clocks       16 of 16 items passed
   PASS  lvs          10 of 10 items passed, 745 s
   PASS  drc          3 of 3 items passed, 1288 s
   figures: ... wire_length_um=2.8221e+06 power_mw=60.857 period_ns=12.5 setup_slack_ns=2.0174 hold_slack_ns=0.053261
   SIGNOFF PASS keighley_trc: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Sign-off of the ECO revision (``make record``):

.. code-block:: text

   ERROR frozen       0 of 1 items passed, 12 s
           error run: frozen.start is the final layout itself
   PASS  lvs          10 of 10 items passed, 732 s
   PASS  drc          3 of 3 items passed, 1322 s
   ERROR goals        5 of 6 items passed, 0 s
           error eco_touched_share: this run measured no figure cells_added; ...
   figures: ... power_mw=62.483 period_ns=12.02 setup_slack_ns=1.8494 hold_slack_ns=0.053261
   SIGNOFF FAIL keighley_trc_eco (not signed off): 28 passed; failed: frozen, goals

Before and after
----------------

Release 1.0 figures are those of run 09 (commit 59d216b); release 1.1 figures are from this
run, with the insertion delays from ``make clock-report`` (equal to sign-off's mean clock
arrivals) and the tree power from sign-off's power table by instance.

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.0 base
     - 1.0 ECO
     - 1.1 base
     - 1.1 ECO
   * - ``clk_core`` insertion delay at ss, min / mean / max (ns)
     - 3.311 / 3.448 / 3.626
     - same tree
     - 2.467 / 2.640 / 2.979
     - same tree
   * - ``clk_cfg`` at ss (ns)
     - 3.317 / 3.396 / 3.460
     - same tree
     - 2.487 / 2.594 / 2.941
     - same tree
   * - ``clk_core`` at tt (ns)
     - 1.845 / 1.927 / 2.037
     - same tree
     - 1.354 / 1.474 / 1.686
     - same tree
   * - ``clk_cfg`` at tt (ns)
     - 1.822 / 1.861 / 1.902
     - same tree
     - 1.350 / 1.418 / 1.580
     - same tree
   * - ``clk_core`` at ff (ns)
     - 1.225 / 1.284 / 1.362
     - same tree
     - 0.887 / 0.972 / 1.108
     - same tree
   * - ``clk_cfg`` at ff (ns)
     - 1.210 / 1.238 / 1.273
     - same tree
     - 0.889 / 0.935 / 1.026
     - same tree
   * - Tree buffers
     - 710 (239 ``clkbuf_16``, 431 ``clkbuf_8``, 40 ``clkbuf_4``)
     - 710
     - 527 (401 ``clkbuf_16``, 81 ``clkbuf_8``, 31 ``clkbuf_4``, 14 ``clkbuf_2``)
     - 527
   * - Levels from the port
     - up to 9
     - up to 9
     - 5, with a pad buffer on 21 twigs and leaves and up to 2 balance buffers at a root
     - same
   * - Tree power at the workload
     - 8.45 mW
     - not measured
     - 10.44 mW
     - not measured
   * - Total power, leakage
     - 58.41 mW, 0.142 mW
     - 59.94 mW
     - 60.86 mW, 0.142 mW
     - 62.48 mW, 0.142 mW
   * - Decap
     - none
     - none
     - 16,135 cells, 750.0 pF, 207,326 um2
     - same cells
   * - Spare cells
     - none
     - none
     - 94 clusters, 846 cells
     - same cells
   * - Hold buffers
     - 270
     - 270 and 1 added
     - 509
     - 509
   * - Setup WNS at ss, TNS
     - +2.269 ns, 0
     - +1.870 ns, 0
     - +2.017 ns, 0
     - +1.849 ns, 0
   * - Hold at ss, at ff
     - +0.370, +0.043 ns
     - +0.370, +0.060 ns
     - +0.261, +0.053 ns
     - +0.261, +0.053 ns
   * - IR drop
     - 0.067% (1.21 mV)
     - 0.069% (1.25 mV)
     - 0.073% (1.32 mV)
     - 0.076% (1.37 mV)
   * - Wire length
     - 2,763,889 um
     - about the same
     - 2,822,113 um
     - 2,822,113 um
   * - DRC, LVS time
     - 1,301 s, 775 s
     - 1,333 s, 822 s
     - 1,288 s, 745 s
     - 1,322 s, 732 s
   * - ECO cells touched
     -
     - 2 of 26,968
     -
     - 0 of 28,752

The decap and spares left DRC and LVS time within 1.5 times release 1.0's. The power rose by
2.4 mW, 2.0 mW of it in the clock tree (record 10), and the IR drop with it. The routed
picture is ``12-routed.png``, and ``11-decap.png`` shows the decap highlighted.

The comparison of the router's timing with sign-off's on this base is in
``12-timing-compare.rst``: all twelve rows agree within 1 ps.
