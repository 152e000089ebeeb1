21: clock trees and power recovery for release 1.3
===================================================

Release 1.3 rebuilds the clock trees of the base for power (*keighley-trc plan*, section
Release 1.3). Every build below ran the flow from the stitched placement of the frozen netlist
through routing and the repair rounds, except where it was stopped earlier; the tree stage,
global route and detailed routing each took under two minutes, so each build was judged on the
tree stage's and global route's arrivals and then on the routed clock report. Clock figures are
from ``make clock-report`` on the routed block's extraction at ss (mean of early and late
arrival), skew of ``clk_core`` over the registers outside the capture band, and the band's
mean against its clock's mean. Power is sign-off's ``power_mw`` of the base at the workload
(``signoff run --only power`` on each build), and tree power is the tree cells by name in its
instance table, summed by ``scripts/power_breakdown.py``. Hold buffers are the cells named by
the hold repair in the routed DEF. Release 1.2 (run 19): 2.643 and 2.596 ns, 0.510 and
0.454 ns of skew, 527 tree buffers, 10.44 mW, 514 hold buffers and 60.86 mW.

Builds
------

.. list-table::
   :header-rows: 1

   * - Build
     - Change
     - ``clk_core`` mean, skew (ns)
     - Band offset (ns)
     - ``clk_cfg`` mean, skew (ns)
     - Tree buffers
     - Tree, base power (mW)
     - Hold buffers
     - Result
   * - 1
     - Leaves and twigs of ``clkinv`` cells, branches of 8 within 700 um, trunks of 4
       drawn 60% of the way to the root
     - 2.980, 1.163
     - +0.114
     - not kept
     - not kept
     - 9.109, 59.366
     - 369
     - Rejected: the inverters' inputs loaded the branches, whose slew reached 0.6 to
       0.87 ns, and skew tripled.
   * - 2
     - ``clkbuf_4`` leaves of 10 within 120 um under the 1.1 upper stages, balanced toward
       the mean
     - not run
     - not run
     - not run
     - not counted
     - 9.89 at the tree stage (slow corner, report_power)
     - 410
     - Rejected: balancing raised 205 leaves to ``clkbuf_8`` and ``clkbuf_16``.
   * - 3
     - Build 2 with the resizer's own power recovery on the global routes
     - not run
     - not run
     - not run
     - not counted
     - 76.0 to 75.8 at global route (slow corner, report_power, all activity)
     - not counted
     - Rejected: it moved about 400 buffers and downsized nothing (runs below).
   * - 4
     - ``clkbuf_8`` leaves of 14 within 140 um, each register aimed 0.25 ns before the
       latest
     - 3.157 (late, tree stage)
     - not run
     - not run
     - not counted
     - not run
     - not run
     - Stopped at the tree stage: the latest register, taken before sizing, set the aim
       too late.
   * - 5
     - ``clkbuf_4`` leaves of 10 within 120 um; sizes ``clkbuf_4`` to ``clkbuf_16`` toward
       a fixed aim of 2.75 ns; band of 320 on its own leaves, twigs and branches from the
       root
     - 2.710, 0.668
     - -0.522
     - 2.623, 0.854
     - 780
     - 10.913, 61.221
     - 444
     - Rejected: the band was a stage short, and the aim raised 309 leaves.
   * - 6
     - Build 5 with a band trunk (five stages), ``clkbuf_2`` allowed, and each cell's error
       bounding its subtree's earliest and latest register
     - 2.694, 0.602
     - -0.265
     - 2.694, 0.858
     - 782
     - 10.701, 61.029
     - 391
     - Band fixed; power still above 1.2.
   * - 7
     - Build 6 with the aim at 2.85 ns
     - 2.755, 0.552
     - -0.247
     - 2.771, 0.857
     - 782
     - 9.703, 60.082
     - 491
     - The aim sets the power: 1.0 mW less.
   * - 8
     - Build 7 with the power recovery by downsizing
     - 2.753, 0.554
     - -0.237
     - 2.768, 0.862
     - 782
     - 9.908, 60.110
     - 472
     - Data gates and repair buffers 0.18 mW lower; kept.
   * - 9
     - Build 7 with the trunks drawn 50% of the way to the root
     - 3.057, 0.656
     - -0.418
     - 2.781, 0.865
     - not counted
     - not run
     - not counted
     - Rejected: the root net grew, and the mean with it.
   * - 10
     - Build 8 with the aim at 2.95 ns
     - 2.792, 0.567
     - -0.183
     - 2.791, 0.929
     - 782
     - 9.382, 59.583
     - 765
     - Rejected: early subtrees could not be slowed, so skew and hold buffers rose.
   * - 11
     - Build 10 with the band 0.12 ns early
     - 2.783, 0.568
     - -0.125
     - 2.792, 0.927
     - 782
     - 9.300, 59.503
     - 725
     - As build 10.
   * - 12
     - Build 8 with the clock delay buffers as the slowest sizes, and only the trigger copy
       of the bus in the band
     - 2.707, 0.398
     - -0.237
     - 2.751, 0.536
     - 774
     - 9.625, 59.765
     - 554
     - Skew met for ``clk_core``; the encoder copy's inputs took 262 hold buffers.
   * - 13
     - Build 12 with the aim at 2.80 ns
     - 2.684, 0.368
     - -0.230
     - 2.597, 0.529
     - 773
     - 10.174, 60.282
     - 578
     - Rejected on power.
   * - 14
     - Build 12 with the band extended to every register that a band register feeds through
       buffers alone (577)
     - 2.727, 0.391
     - -0.172
     - 2.615, 0.807
     - 796
     - 9.709, 59.817
     - 559
     - The band's own chains went from about 150 and 262 to 36.
   * - 15
     - Build 14 with the aim at 2.80 ns
     - 2.659, 0.474
     - -0.190
     - 2.599, 0.614
     - 796
     - not run
     - 498
     - Rejected on power.
   * - 16
     - Build 14 with the aim at 2.95 ns and 0.6 ns allowed at tree pins
     - 2.804, 0.477
     - -0.182
     - 2.818, 0.857
     - 796
     - 9.522, 59.598
     - 558
     - Rejected: the weak stages spread the arrivals.
   * - 17
     - Build 14 with the aim at 2.95 ns
     - 2.792, 0.444
     - -0.176
     - 2.784, 0.574
     - 797
     - 9.357, 59.432
     - 490
     - Kept.
   * - 18
     - Build 17 with the aim at 3.05 ns
     - 2.872, 0.505
     - -0.159
     - 2.842, 0.799
     - 797
     - 9.246, 59.349
     - 530
     - Rejected: 0.08 mW for 0.06 ns more skew and a mean near the goal.
   * - 19
     - Build 17 with a larger size taken only 0.04 ns closer
     - 2.797, 0.490
     - -0.198
     - 2.772, 0.578
     - 797
     - 9.239, 59.322
     - 512
     - Rejected: 0.11 mW for 0.05 ns more skew.

Builds 1 to 4 ran before this release's recovery step and balance were written, from the
same stitched placement, and only the figures named were kept. Build 17's flow, with the
tapped drivers raised (below), is the release's; its figures are in record 22.

Why smaller leaves alone saved nothing
--------------------------------------

Build 5 drew more than release 1.2. Inside power follows a buffer's size, so 414 leaves of
about nine registers, sized ``clkbuf_4`` to ``clkbuf_16``, drew 2.89 mW inside against 2.90 mW
for 236 leaves of about fifteen, and the register clock pins' 1.745 mW stayed. The fixed aim of
2.75 ns then raised most leaves, because a register that a ``clkbuf_4`` leaf reaches at 2.85 ns
can only come earlier with a larger leaf. The saving came from the aim: every 0.1 ns later
took about 1.0 mW off the tree (builds 6, 7 and 10), while the routed mean stayed 0.15 ns under
the aim.

A lightly loaded buffer is not slower at a smaller size. On build 10's layout a ``clk_cfg``
branch driving one twig reached its three registers at 2.229 ns as ``clkbuf_2``, 2.275 ns as
``clkbuf_4`` and 2.251 ns as ``clkbuf_16``, so subtrees 0.6 ns early stayed early, and skew and
hold buffers rose with the aim. With ``clkdlybuf4s50_1`` and ``clkdlybuf4s25_1`` as the
slowest sizes (build 12) the early subtrees moved up, and the skew of ``clk_core`` fell to
0.398 ns.

Hold buffers
------------

The hold buffers were classed by the register that each chain ends at and the cell that
drives it. With the 320 input registers of ``core_obs`` clocked early (builds 5 to 11), about
150 chains ran from the encoder copy of the bus into the encoder's first rank
(``first_opclass`` and its neighbours), which takes the copy through no logic. With only the
trigger copy early (builds 12 and 13) those went, but the encoder copy's inputs took 262. The
band now takes every register that a band register feeds through buffers alone, and ends
where a path has logic: 36 chains remain at the band.

In build 17, 146 of the 490 chains end at the event counters' ``remaining_q`` and ``count_q``
(``g_counter D``), each from a ``clk_cfg`` bank register through one gate, where the hold check
between the clocks carries 0.15 ns of uncertainty; 66 end at the AXI input registers, whose
outside minimum delay is 0, and 48 at scan inputs of the ``clk_cfg`` banks. At ff the counters'
registers arrive within 0.1 ns of the bank registers that feed them, so these chains follow
from the uncertainty between the clocks and not from the tree. The goal of 350 is missed
after the three band structures above; the best build kept 490 (build 17; build 6 had 391 at
1.0 mW more).

Power recovery
--------------

The resizer's own recovery (``repair_timing -recover_power 100 -setup_margin 1.1``, then with
0.9 and 0.5 ns) removed 355 buffers and inserted 427 on build 5's global routes, resized no
gate, and left the slow-corner power at 75.5 mW. The flow's own step tries each data cell at
the next smaller drive of its family, most slack first, and keeps it while its output's setup
slack stays at or above 1.1 ns and its slew under 0.9 ns. On build 8 it downsized 2,315 of
4,166 cells above the floor, and sign-off's data gates and repair buffers drew 0.18 mW less
than build 7's. A design repair after it added 144 buffers.

Metal stage on the new layout
-----------------------------

The first metal stage on build 17's 83.2 MHz layout stopped at global routing with 2 tracks
of overflow around cluster c037, and after the limit was lifted, the timing check failed on
``_5024_`` (``nor2_1``, 1.60 ns of slew at ss, 0.06 pF against 0.05 pF), which drives the select
of the read multiplexer in c028. The metal route now leaves up to 10 tracks of overflow to the
detailed router, whose rule check still fails the stage on any violation, and the base gives
each tapped cell of the smallest drive the next size before the recovery (17 of the 42 in the release build). The
stage then passed: 0 routing violations, 0 pins over their limits.

Clock pin slew after routing
----------------------------

The first build of the release's flow (build 17 with the tapped drivers raised) had the
largest register clock pin slew at 0.157 ns at tt on the routed block, over sign-off's
150 ps: ``clkbuf_2`` leaves of ten or eleven registers (``clk_cfg_leaf_1`` on the AXI slave,
``clk_core_leaf_218`` on the encoder body) that balancing had held to 0.24 ns at ss on the
global routes reached 0.242 ns at ss after routing, and the slew at tt is about 0.65 of that
at ss. Balancing now holds register clock pins to 0.21 ns at ss. On the rebuilt block the
largest is 0.224 ns at ss and 0.138 ns at tt, and the skew of ``clk_cfg`` rose from 0.574 to
0.673 ns, since fewer leaves may take the smallest sizes.
