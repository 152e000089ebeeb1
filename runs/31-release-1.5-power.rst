31: the mended stepping's base back under release 1.3's power figures
======================================================================

Release 1.3 listed the base at 59.54 mW at the workload and its trees at 9.48 mW, against
goals of 59.0 and 9.0 mW (runs/, record 22). The mended stepping of record 30 drew 60.51 mW
with 9.99 mW in its trees, so the base was laid out again with new tree clusters (commit
7a1fc07). It now draws 59.47 mW with 8.88 mW in its trees, and the tree goal of 9.0 mW is met.
The 83.2 MHz ECO and the metal ECO were laid out again on it; the grade and the derivative keep
their layouts, whose DEFs equal those of record 30 byte for byte.

Choice
------

Two ways were open: the packer's mend as a spare-cell ECO on release 1.4's routed database,
which met both figures, or power recovered in this stepping's own layout. The second was
taken. With the first, the base's layout would carry a netlist other than the synthesis of
the RTL that it signs off, and the base, the 83.2 MHz ECO and the metal ECO would need a
second spare-cell change under the metal change. And the breakdown below showed that the
extra power came from the trees' clusters on the new placement and not from the mend.

Cause
-----

Release 1.4's base was rebuilt from commit 6213aca (its routed DEF equal to
``runs/release-1.3-layouts.sha256``) and its power broken down by class from ``signoff run
--only power``, beside record 30's (``scripts/power_breakdown.py``, mW):

.. list-table::
   :header-rows: 1

   * - Class
     - Release 1.4
     - Record 30
     - Difference
   * - ``clk_core`` trunks (count)
     - 0.876 (9)
     - 1.073 (11)
     - +0.197
   * - ``clk_core`` branches (count)
     - 0.718 (27)
     - 0.849 (32)
     - +0.131
   * - ``clk_core`` twigs, leaves
     - 1.412, 4.542
     - 1.493, 4.600
     - +0.139
   * - ``clk_core`` root and capture band
     - 1.051
     - 1.040
     - -0.011
   * - ``clk_cfg`` tree
     - 0.879
     - 0.938
     - +0.059
   * - Repair buffers (of them, on the comparator inputs: 1.216 and 1.415)
     - 4.329
     - 4.632
     - +0.303
   * - Data logic, hold buffers, clock gates, spares
     - 20.095
     - 20.247
     - +0.152
   * - Total (sign-off ``power_mw``)
     - 59.539
     - 60.509
     - +0.970

The new synthesis placed comparators 0, 1, 4 and 5 about 150 um further east (median x 540 to
600 um against at most 460 um), so the comparator inputs' nets and their buffers grew. In the
upper stages of ``clk_core`` the 500 um branch span gave 11 branches of one load each, 7 of
them SRAM clock gates and 5 of those north of the logic, where the gates lie about 470 um apart
along each side of the column, and the 32 branches needed 11 trunks of 3, whose nets ran 19.7 mm (half perimeter)
from beside the root against 16.0 mm in release 1.4. So the trees, which the flow controls,
were changed, and the placement was not.

A model of the tree stages in Python, with the same bisection and centroids over build A's
register and gate positions, gave the tree's wire for other limits before the later builds
(rectilinear spanning-tree length of each cluster, um). It was a one-off script and is not
kept in the repository:

.. list-table::
   :header-rows: 1

   * - Leaves; twigs; branches; trunks
     - Wire above the leaves
     - Leaves, twigs, branches, trunks
   * - 10 within 120; 8 within 350; 6 within 500; 3 (record 30)
     - 46,700
     - 372, 64, 33, 11
   * - same, branches within 700, trunks of 4
     - 42,200
     - 372, 64, 22, 6
   * - same, leaves of 12 within 140 um
     - 37,000
     - 310, 57, 18, 5
   * - same, leaves of 16 within 150 um
     - 33,400
     - 245, 48, 19, 5

Builds
------

Each build ran from the stitched placement through routing and the repair rounds, and was
judged by ``signoff run --only power`` on its routed DEF and ``make power-breakdown``. Clock
figures are from ``make clock-report`` (skew of ``clk_core`` outside the capture band, and of
``clk_cfg``, at ss); those of builds A and B are from the route stage's own extraction. Hold
buffers are the cells of the hold repair in the routed DEF.

.. list-table::
   :header-rows: 1

   * - Build
     - Change
     - Trees, block (mW)
     - Skew at ss (ns)
     - Trees' means at ss
     - Hold buffers
     - Setup at ss after routing
     - Result
   * - record 30
     - release 1.4's flow, bank leaves at 200 um
     - 9.992, 60.509
     - 0.497, 0.823
     - +0.017 ns
     - 431
     - +0.350 ns
     - the start
   * - A
     - branches within 700 um, trunks of up to 4
     - 9.652, 60.204
     - 0.686, 0.815
     - -0.035 ns
     - 407
     - +1.098 ns
     - trunks 0.683 mW, branches 0.962 mW; power still over
   * - B
     - as A, branches within 800 um
     - 9.685, 60.235
     - 0.608, 0.821
     - -0.029 ns
     - 376
     - +0.879 ns
     - no better than A
   * - C
     - A with register leaves of 12 within 140 um
     - 8.876, 59.468
     - 0.565, 0.792
     - +0.141 ns
     - 473
     - +0.794 ns
     - the clock report failed on the means at ss
   * - D
     - A with register leaves of 16 within 150 um
     - 8.773, 59.414
     - 0.372, 0.827
     - +0.191 ns
     - 607
     - +1.083 ns
     - the clock report failed on the means at ss
   * - C2
     - C with a balance buffer added after routing (kept)
     - 8.877, 59.470
     - 0.565, 0.785
     - -0.013 ns
     - 453
     - +0.786 ns
     - kept
   * - D2
     - D with a balance buffer added after routing
     - 8.783, 59.426
     - 0.372, 0.829
     - -0.031 ns
     - 595
     - +1.094 ns
     - 117 hold buffers at the encoder's inputs, past release 1.3's 481
   * - F
     - D2 with the capture band 0.15 ns early instead of 0.25 ns
     - 8.554, 59.232
     - not measured
     - not measured
     - 677
     - +0.466 ns
     - more hold buffers at the encoder (139) and a thinner input path

In C and D routing moved ``clk_core`` 0.19 and 0.21 ns later against ``clk_cfg``, since the larger
leaves let the first repair round's sizing bring ``clk_core`` nearer the balancing aim, while the
gated leaves hold ``clk_cfg`` back. The tree stage had put in one balance buffer, and resizing it
closed only 0.04 ns::

    flow: eco round 1: clk_core arrives 0.193 ns after clk_cfg at the slow corner
    flow: eco round 1: clk_cfg_balance6286 as sky130_fd_sc_hd__clkbuf_16, clk_core now 0.157 ns after clk_cfg

The first repair round now adds a balance buffer at the earlier tree's port while the means lie
more than ``clock_routed_gap`` (0.08 ns) apart, trying each balance size. In C2 one
``clkbuf_2`` brought the gap to 0.000 ns, and the means then lie 0.013, 0.013 and 0.004 ns apart
at ss, tt and ff. Build C2 was kept over D2, which draws 0.044 mW less and meets the skew goal
for ``clk_core``, because D2's 595 hold buffers are past release 1.3's listed 481, while C2's
453 are not.

The speed grade and the derivative set the old clusters and no routed balance buffer in their
own settings. Both were rebuilt on commit 7a1fc07, and their routed DEFs equal record 30's
(grade ``1da0cc4e…``, as ``runs/release-1.5-grade.sha256``; derivative ``1e4de0a4…``).

Release 1.3's goals on this stepping
------------------------------------

.. list-table::
   :header-rows: 1

   * - Goal
     - Release 1.3 (record 22)
     - Record 30
     - This record
   * - Base power at the workload, at most 59.0 mW
     - 59.539 mW
     - 60.509 mW
     - 59.470 mW, missed by 0.47 mW
   * - Tree power, at most 9.0 mW
     - 9.479 mW
     - 9.992 mW
     - 8.877 mW, met
   * - Skew at ss outside the capture band, at most 0.40 ns
     - 0.448, 0.673 ns
     - 0.497, 0.823 ns
     - 0.565, 0.785 ns, missed
   * - Capture band against its clock's mean at ss
     - -0.185 ns
     - -0.242 ns
     - -0.215 ns
   * - Mean insertion delay at ss, at most 2.9 ns
     - 2.776, 2.719 ns
     - 2.788, 2.772 ns
     - 2.769, 2.782 ns, met
   * - The two trees' means at ss, tt, ff, within 0.1 ns
     - 0.056, 0.040, 0.018 ns
     - 0.017, 0.017, 0.010 ns
     - 0.013, 0.013, 0.004 ns, met
   * - Hold buffers, at most 350
     - 481
     - 431
     - 453, missed
   * - Instances touched by the 83.2 MHz ECO, at most 3%
     - 0
     - 0
     - 0, met

Power by class after the change (mW):

.. list-table::
   :header-rows: 1

   * - Class
     - Record 30
     - This record
   * - SRAMs
     - 25.637
     - 25.637
   * - Trees, ``clk_core`` and ``clk_cfg``
     - 9.992 (9.054, 0.938)
     - 8.877 (8.069, 0.809)
   * - Data logic
     - 19.760
     - 19.768
   * - Repair buffers
     - 4.632
     - 4.669
   * - Hold buffers (count)
     - 0.062 (431)
     - 0.094 (453)
   * - Clock gates, spares
     - 0.151, 0.274
     - 0.150, 0.274
   * - Total
     - 60.509
     - 59.470

Two branches of one load are left, one of them an SRAM clock gate south of the logic, and the
trunk nets run 9.7 mm (half perimeter at the tree stage). The ``clk_core`` trunks now draw
0.588 mW (5 cells), the branches 0.737 mW (19), the twigs
1.291 mW (61) and the leaves 4.472 mW (312), of which 1.769 mW inside the leaf buffers against
1.920 mW for 383 leaves.

Sign-off
--------

``signoff run --record`` on commit 7a1fc07's build, the base first and then the 83.2 MHz ECO and
the metal ECO side by side, each on 5 cores. The metal ECO's first run failed its own goal on
the rerouted nets alone (53 against at least 54): that figure was record 30's count of rerouted
nets, 50 changed and 4 moved aside, where the goal's comment asks for the nets that the table
changes. This layout changes the same 50 nets and moves 3 aside, so the goal was set to 50
(commit 22bebfb) and the metal ECO signed off again, alone, on 14 cores::

    SIGNOFF PASS keighley_trc: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS keighley_trc_eco: 30 passed; not applicable: rebuilt, levels, faults, record
    SIGNOFF PASS keighley_trc_metal_eco: 30 passed; not applicable: rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Level
     - Setup at ss, ``func`` (ns)
     - Hold at ss, ff (ns)
     - Power (mW)
     - IR drop
     - Clock pin slew at tt
     - DRC, LVS (s)
   * - ``keighley_trc``
     - +0.786 (record 30: +0.352)
     - +0.257, +0.049
     - 59.470 (60.509)
     - 0.071% (1.28 mV)
     - 130.2 ps
     - 2,027, 1,243
   * - ``keighley_trc_eco``
     - +0.306 (+0.184)
     - +0.257, +0.049
     - 61.040 (62.120)
     - 0.073% (1.32 mV)
     - 130.2 ps
     - 2,021, 1,283
   * - ``keighley_trc_metal_eco``
     - +0.306 (+0.183)
     - +0.258, +0.049
     - 61.044 (62.127)
     - 0.073% (1.32 mV)
     - 130.2 ps
     - 1,987, 1,185

The base's worst setup path is now a comparator's hit register (``u_capture.obs_trigger_q[128]``
to ``g_comparator[4].u_comparator.hit_q``), and the ``core_obs`` inputs no longer take two hold
delay cells: the worst hold at ff, +0.049 ns, is ``core_obs[92]`` into the encoder copy. The
83.2 MHz ECO touched 0 of 28,376 instances. The metal table took the same 21 spares in the
same 8 clusters (c012, c022, c023, c024, c025, c035, c036, c037); 53 nets were rerouted, 50 of
them changed, with 4,555.7 um of wire added. Every bench run passed with 1.0 records per cycle
and a halt latency of 3 to 4 cycles, with 100% of lines, 99.5% of branches and every mutant of
the default draw.

Project checks
--------------

Run on this build, each passed and each broken trial failed as it must: the floorplan, pin and
scan check on the stitched and the routed base (utilization 45.6% and 45.8%, 86 spare clusters,
farthest register 91.7 um) with its five broken floorplans, the clock report at every corner
(above), the decap report (1,400.01 pF), ``make xcheck``, the shift simulation through all 16
chains of the three revisions' netlists and its broken-netlist trial, the ECO's instance, macro
and supply checks with their broken ECOs, the two trial ECO rounds (248 of 28,376 instances,
0.874%), the equivalence of the routed base (EQUIVALENT) and of the routed version-2 netlist,
with NOT-EQUIVALENT on the version-1 netlist, the metal table's broken descriptions, the mask
comparison, and every digest check with its broken copy, against the new
``runs/release-1.5-layouts.sha256`` and ``runs/release-1.5-metal.sha256`` and the grade's
unchanged digest. The grade's and the derivative's own checks were not run again, since their
routed DEFs are those of record 30.

``.ci/run`` with an empty HOME on a clean clone of commit ad5dabf passed in 885 s, including the
derivative's early check on its stitched DEF.

What failed or went unchecked
-----------------------------

- Builds C and D failed the project's clock report on the trees' means at ss (0.141 and
  0.191 ns against 0.1 ns); the routed balance buffer mends it.
- The metal ECO's first sign-off failed its rerouted-net goal, as above.
- The base still misses release 1.3's goals of 59.0 mW (by 0.47 mW), 0.40 ns of skew and 350
  hold buffers; the skew of ``clk_core`` outside the band is 0.565 ns against 0.497 ns in
  record 30.
- The derivative keeps release 1.5's first trees and its power miss; the base's new clusters
  were not tried on it.
- Builds A and B's skew and the trees' means come from the route stage's own extraction,
  and build F's were not measured.
- ``make release`` from a clean checkout was not run.
