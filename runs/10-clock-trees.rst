10: clock trees built to the plan
=================================

Release 1.0 built both trees with the tree builder's stock settings: 710 buffers in up to nine
levels and a mean insertion delay at ss of 3.45 ns (``clk_core``) and 3.40 ns (``clk_cfg``).
The tree's top levels drove one or two buffers each over the whole span of the sinks, which
reaches from the SRAM gates at y 114 um to those at y 3,775 um, and each bank clock gate of
``clk_cfg`` fed two more levels of its own.

Probes of the stock builder
---------------------------

The builder was run alone on the 1.0 stitched placement, with wires estimated from the
placement. The arrivals below are the late ones, with the 5% derate, over all registers.

.. list-table::
   :header-rows: 1

   * - Settings
     - ``clk_core`` mean (ns)
     - ``clk_cfg`` mean (ns)
     - Tree cells
   * - Stock, with the SRAM gates
     - 3.57
     - 2.86
     - not counted
   * - Stock, SRAM gates left out
     - 3.23
     - 2.86
     - 585
   * - Clusters of 30 within 100 um
     - 2.67
     - 2.88
     - 867
   * - Clusters of 20, 400 um between buffers
     - 4.71
     - 3.77
     - 573
   * - Clusters of 30 within 100 um, 800 um between buffers
     - 3.98
     - 3.31
     - 862
   * - Clusters of 20 within 60 um, gate copies allowed
     - 3.30
     - 3.05
     - not counted

No setting reached 2.5 ns, and the ones that came nearest needed over 860 cells, so the trees
are built by ``flow/clock_tree.tcl`` to the plan's Clock trees section.

Builds of the project's tree
----------------------------

Each build ran the flow from the stitched placement with spares through routing and the
repair rounds. Figures are from ``make clock-report`` on OpenROAD's extraction of the routed
block (mean of early and late arrival, as sign-off takes it), with the tree cells counted by
name and the hold buffers by the repair's names.

.. list-table::
   :header-rows: 1

   * - Build
     - Change
     - Mean at ss (ns)
     - Skew at ss (ns)
     - Tree buffers
     - Hold buffers
     - Result
   * - 1
     - bank gates at twig level with leaves of their own, SRAM gates as leaves, leaves of 24
       within 200 um, sizes down to ``clkbuf_2``
     - 2.593 and 2.563
     - 0.576 and 0.810
     - 445
     - not counted
     - sign-off's clock pin slew failed at tt, 226.7 ps at 58 pins, behind a ``clkbuf_2`` leaf
   * - 2
     - as 3
     - not measured
     - not measured
     - 12 balance buffers
     - not counted
     - stopped: the balance at the roots added buffers to each tree in turn
   * - 3
     - leaves of 20 within 150 um, sizes down to ``clkbuf_4``, leaves of more than 12
       registers kept at ``clkbuf_16``, balance buffers only for 10 ps or more
     - 2.540 and 2.449
     - 0.626 and 0.964
     - 534
     - 620
     - whole sign-off of the base passed (DRC 1,112 s, LVS 660 s); tree power 10.62 mW
   * - 4
     - gate copies standing in for leaves, SRAM gates on branches, pad buffers, balance on the
       global routes
     - not measured
     - not measured
     - not counted
     - not counted
     - the first repair round stopped: the legalizer did not keep a locked tie cell's padding
   * - 5
     - as 4, repair in both modes, moving cells padded
     - 2.702 and 2.550
     - 0.491 and 0.382
     - 432
     - 369
     - sign-off's clock pin slew failed at tt, 266.5 ps at 1,517 pins behind gate copies driving
       up to 11 registers; trees 0.152 ns apart
   * - 6
     - gate copies standing in for twigs over their own leaves, balance again on extracted
       parasitics in the first repair round
     - 2.640 and 2.594
     - 0.512 and 0.454
     - 527
     - 509
     - kept; sign-off's clocks check passes, tree power 10.44 mW, hold at ff +0.053 ns

Build 6 at every corner (``make clock-report``):

.. code-block:: text

   clk_cfg    2102 registers, insertion delay 2.487 to 2.941 ns, mean 2.594 ns, skew 0.454 ns   (ss)
   clk_core   3666 registers, insertion delay 2.467 to 2.979 ns, mean 2.640 ns, skew 0.512 ns
   SRAM clock pins: 16, latency 2.091 to 2.439 ns, -0.351 ns on average against the clk_core registers
   clk_cfg    2102 registers, insertion delay 1.350 to 1.580 ns, mean 1.418 ns, skew 0.229 ns   (tt)
   clk_core   3666 registers, insertion delay 1.354 to 1.686 ns, mean 1.474 ns, skew 0.332 ns
   largest slew at a clock pin 0.137 ns                                                        (tt)
   clk_cfg    2102 registers, insertion delay 0.889 to 1.026 ns, mean 0.935 ns, skew 0.138 ns   (ff)
   clk_core   3666 registers, insertion delay 0.887 to 1.108 ns, mean 0.972 ns, skew 0.221 ns

The first repair round resized 59 tree cells on the extracted parasitics, and the trees end
0.045 ns (ss), 0.056 ns (tt) and 0.037 ns (ff) apart.

Against the targets
-------------------

.. list-table::
   :header-rows: 1

   * - Target
     - Release 1.0
     - Build 6
     - Met
   * - Mean insertion delay at ss at most 2.5 ns
     - 3.448 and 3.396 ns
     - 2.640 and 2.594 ns
     - no, 0.14 and 0.09 ns over; best figure 2.540 and 2.449 ns (build 3, with 0.63 and 0.96 ns
       of skew)
   * - Tree buffers at most 450
     - 710
     - 527 (and 74 bank gates with their copies)
     - no; best 432 (build 5, which broke the clock pin slew)
   * - Tree power at most 6.5 mW
     - 8.45 mW
     - 10.44 mW (9.47 and 0.96), sign-off's power table
     - no
   * - Skew at ss no worse than 0.315 ns
     - 0.315 ns
     - 0.512 and 0.454 ns
     - no; best 0.491 and 0.382 ns (build 5)
   * - Means within 0.1 ns at every corner
     - 0.052, 0.067, 0.046 ns
     - 0.045, 0.056, 0.037 ns
     - yes
   * - Hold buffers at most 270
     - 270
     - 509
     - no; best 369 (build 5)

The causes, from the arrival of every register by leaf and the hold buffers by source:

- Insertion delay: the balancing moves each early cell toward its clock's mean with larger
  loads, smaller sizes or pad buffers, and cannot speed up the latest leaves, so every pass
  raises the mean. The latest leaves are in the strip east of the column and in the far
  channels, 1.5 mm and more from the root, and full leaves of 20 registers in the densest
  logic.
- Skew: the same far leaves against leaves of one or two registers near the root. Balancing on
  extracted wires after routing took ``clk_cfg`` from 0.96 to 0.45 ns, but the size steps of
  the cells are 0.05 to 0.15 ns and a pad buffer is 0.15 ns or more.
- Buffers and power: the 150 ps clock pin slew at tt holds a ``clkbuf_16`` leaf to about 20
  registers and a ``clkbuf_8`` leaf to 12, and the bank gates' weak outputs need leaf buffers
  of their own. The leaves are about 75% of the buffers, and the ``clkbuf_16`` leaves draw
  about 14 uW of internal power each.
- Hold buffers: 107 of the hold chains start at ``core_obs`` inputs, whose minimum input delay
  counts from the mean arrival while the capture flops sit at it, and 89 at the comparator
  counters, whose short paths cross leaves.

Three structures were built to the end (builds 3, 5 and 6). The next change is ``clkbuf_8``
leaves of at most 12 registers with a tree of six stages, which trades 0.4 ns of insertion
delay for the power and hold targets, and clocking the capture band before the mean, which
the 3.8 ns input budget allows. The first was not run; the second was built twice (builds 7
and 8 in record 14) and not kept.
