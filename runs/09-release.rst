09: release 1.0, both revisions from a clean checkout
=====================================================

``make release`` ran in a fresh clone of commit 59d216b, next to the locked limits, with an
empty build folder. It is ``make signoff`` with sign-off's release bars, under which nothing
may be pending: every stage of the base from synthesis to the GDS and the views, the ECO
rounds with the ECO's GDS and views, the project's own checks, sign-off of both revisions
and the hand-off of both.

The project's checks in that run:

.. code-block:: text

   check: ok    utilization 45.5% within 2.5 points of 45%                    (stitched placement)
   check: ok    standard cells and taps take 10.0% of the core less the SRAMs and their halos
   check: ok    utilization 45.8% within 2.5 points of 45%                    (routed block)
   check: ok    standard cells and taps take 10.4% of the core less the SRAMs and their halos
   check-floorplan-broken: the check failed on the floorplan broken by 'sram', as it must
   check-floorplan-broken: the check failed on the floorplan broken by 'pin', as it must
   clocks: between the trees: clk_core registers clocked +0.052 ns against clk_cfg (ss)
   clocks: between the trees: clk_core registers clocked +0.067 ns against clk_cfg (tt)
   clocks: between the trees: clk_core registers clocked +0.046 ns against clk_cfg (ff)
   scan_shift: PASS                                                           (base netlist)
   xcheck: together, core_first and cfg_first passed
   eco round 1: repaired, 1 added, 0 removed, 1 resized, 0 moved
   eco round 2: nothing to repair; setup ss WNS +1.869, hold ss WNS +0.312, hold ff WNS +0.053 ns
   eco_changes: PASS, 2 of 26968 base instances touched (0.007%), limit 3%
   eco_frozen: PASS, macros, supply wiring and supply pins equal the base
   eco-check-broken: eco_frozen failed on the ECO broken by 'sram', as it must
   eco-check-broken: eco_frozen failed on the ECO broken by 'strap', as it must
   eco-check-broken: eco_changes failed on the ECO broken by 'resize', as it must
   scan_shift: PASS                                                           (ECO netlist)

Sign-off of the base:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  slack        36 of 36 items passed, 141 s
   PASS  lvs          10 of 10 items passed, 775 s
   PASS  drc          3 of 3 items passed, 1301 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS keighley_trc: 30 passed; not applicable: frozen, rebuilt, levels, faults

Sign-off of the ECO revision:

.. code-block:: text

   PASS  lock         1 of 1 items passed, 0 s
   PASS  frozen       6 of 6 items passed, 224 s
   PASS  power        4 of 4 items passed, 258 s
   PASS  ir           2 of 2 items passed, 504 s
   PASS  lvs          10 of 10 items passed, 822 s
   PASS  drc          3 of 3 items passed, 1333 s
   PASS  goals        6 of 6 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   figures: ... power_mw=59.942 period_ns=12.02 setup_slack_ns=1.8705 hold_slack_ns=0.059834
       eco_touched_share=7.4159e-05
   SIGNOFF PASS keighley_trc_eco: 31 passed; not applicable: rebuilt, levels, faults

The figures of both equal those of runs 07 and 08, which wrote runs/signoff.csv, within the
record check's 2%.

``make handoff`` then wrote 30 files for each revision into ``build/handoff/base`` and
``build/handoff/eco``. The worst paths in their timing reports, and the IR-drop reports:

.. code-block:: text

   base  setup func ss  +2.2689  core_obs[3] (input port) -> u_capture.obs_trigger_q[3]$_DFF_P_
   base  hold  func ff  +0.0430  u_packer.lane_even_word[25]$_DFF_P_ -> u_buffer.write_data[25]$_DFF_P_
   eco   setup func ss  +1.8705  u_regs.cfg_compare_window[5]$_DFFE_PP_ -> g_comparator[1].u_comparator.hit_q$_DFF_P_
   eco   hold  func ff  +0.0598  u_packer.lane_odd_word[23]$_DFF_P_ -> u_buffer.write_data[151]$_DFF_P_
   base  VGND  Worstcase voltage: 1.21e-03 V   Average IR drop: 3.68e-04 V
   eco   VGND  Worstcase voltage: 1.25e-03 V   Average IR drop: 3.80e-04 V

The run took about 62 minutes, most of it in the two sign-offs, whose DRC alone took
1,301 s and 1,333 s. Release 1.0 is commit 59d216b, and both revisions are signed off at their own
clocks.
