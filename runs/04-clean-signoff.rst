04: whole sign-off from a clean checkout at 12.5 ns
===================================================

``make signoff`` ran in a fresh clone of commit bdd966e (the frozen RTL and outline), with
an empty build folder: every stage from synthesis to the GDS and the views, the project's
own checks, and the whole sign-off in both modes. Its synthesized netlist and its routed
DEF are byte for byte equal to those of the ``make record`` run in the working tree that
wrote ``runs/signoff.csv``, and its figures equal that file's.

.. code-block:: text

   PASS  slack        36 of 36 items passed, 171 s
   PASS  clocks       16 of 16 items passed, 324 s
   PASS  ir           2 of 2 items passed, 669 s
   PASS  lvs          10 of 10 items passed, 1092 s
   PASS  drc          3 of 3 items passed, 1795 s
   PASS  record       18 of 18 items passed, 0 s
   figures: ... setup_slack_ns=1.8672 hold_slack_ns=0.10346 power_mw=59.296 ...
   SIGNOFF PASS keighley_trc: 30 passed; not applicable: frozen, rebuilt, levels, faults

The project's checks in the same run:

.. code-block:: text

   scan_shift: PASS
   xcheck together: PASS
   xcheck core_first: PASS
   xcheck cfg_first: PASS
   clocks: between the trees: clk_core registers clocked -0.060 ns against clk_cfg on average

The floorplan check and its broken-copy test passed as well. The run took about 45 minutes,
30 of them in DRC. The 80 MHz revision is signed off. The 83.2 MHz ECO was not part of this
run.
