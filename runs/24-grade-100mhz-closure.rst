24: the 100 MHz speed grade, trial and closure
==============================================

Release 1.4 adds the speed grade ``keighley_trc_100mhz``: the frozen RTL implemented from
synthesis up with ``clk_core`` at 10 ns and ``clk_cfg`` at 20 ns, setup uncertainty 0.30 and
0.60 ns, in the 80 MHz block's outline (*keighley-trc plan*, section Release 1.4). Each build
below ran ``make grade`` (or the same targets with a trial settings file in a build folder of
its own) on commit 3944482 or later (builds 9 and 10 on 77103b0), from synthesis to the views. Synthesis and placement are
the same in every build (the placed DEFs are byte for byte equal), since only the tree
settings changed. Slack figures are the flow's repair rounds on the routed block's extraction
at ss_100C_1v60 in ``func`` mode, and per path group from ``make grade-path-groups
PATH_STAGE=route`` on the same extraction. Clock figures are ``make clock-report`` (mean of
early and late arrival; skew of ``clk_core`` over the registers outside the capture band).
Hold and tree buffers are counted by name in the routed DEF.

Trial: synthesis and placement at 10 ns
---------------------------------------

Synthesis at 10 ns with the SDC's OCV and uncertainty gave 21,485 cells, 5,674 of them
registers, and 67 clock gates (``build/100mhz/synth/cell_counts.txt``; the 80 MHz netlist has
21,475). Its own estimate met 10 ns with 0.002 ns to spare, on an event counter's carry.
After the scan swap (5,674 scan flops), the 400 SRAM pin buffers and placement, the block held
26,442 cells (taps and macros left out) at 45.5% utilization, with no congested cell in the
placement's global-route estimate.

Setup at ss at placement, ideal clocks, scan flops and clock gates in, OCV and uncertainty in
(``make grade-path-groups PATH_STAGE=place``; the chains are stitched after placement, so the
scan ports have no path yet):

.. list-table::
   :header-rows: 1

   * - Path group
     - Paths (one an endpoint)
     - Worst (ns)
     - 20th (ns)
     - Worst path
   * - ``clk_core`` to ``clk_core``
     - 6,396
     - +0.706
     - +1.796
     - ``u_capture.obs_trigger_q[124]`` to ``g_comparator[10].u_comparator.hit_q``; then the
       packer's ``shift_offset[7]`` to the lane words (+1.28 ns)
   * - ``clk_cfg`` to ``clk_core``
     - 206
     - +0.781
     - +2.056
     - ``u_regs.cfg_compare_window[20]`` to ``g_comparator[6].u_comparator.hit_q``
   * - ``clk_core`` to ``core_halt``, ``core_trig``
     - 2
     - +1.733
     - +2.240
     -
   * - SRAM read data to ``clk_core``
     - 256
     - +2.007
     - +2.181
     -
   * - ``clk_cfg`` to ``clk_cfg``
     - 3,953
     - +2.122
     - +3.087
     -
   * - ``core_obs`` to ``clk_core``
     - 320
     - +2.494
     - +2.499
     -
   * - ``clk_core`` to ``clk_cfg``
     - 168
     - +2.590
     - +3.243
     -
   * - ``clk_core`` to the SRAMs
     - 416
     - +2.607
     - +4.211
     -
   * - ``clk_cfg`` to ``s_axi_*``, ``irq``, ``xtrig_out``; ports to ``clk_cfg``
     - 113
     - +7.731
     - 
     -

No group had a gap at placement. The plan expected about 0.1 ns short on the worst internal
and cross-clock paths with the tree's skew (review M4); with ideal clocks they had +0.71 and
+0.78 ns, and the tree took up to 0.46 ns of that in the builds below. The worst paths are the
comparators' window compare from the trigger copy and from the ``clk_cfg`` window registers,
and the packer's shifter.

Builds
------

.. list-table::
   :header-rows: 1

   * - Build
     - Change
     - WNS per group, routed (ns); TNS
     - ``clk_core``, ``clk_cfg`` mean and skew at ss (ns)
     - Trees apart at ss; clock pin slew ss, tt (ns)
     - Hold, tree buffers
     - Power (mW)
     - Result
   * - 1
     - Release 1.3's flow and trees at 10 ns
     - core-core +0.246, core-SRAM +0.284, cfg-core +0.650, cfg-cfg +0.829; TNS 0
     - 2.839, 0.668; 2.713, 0.774
     - 0.126; 0.322, 0.197
     - 430, 799
     - 75.875 (sign-off)
     - Sign-off failed only its clocks check: 196.6 ps of clock pin slew at tt on 48
       ``u_regs.g_wide`` registers, against 150 ps; the project's clock report failed the
       0.1 ns between the trees. DRC, LVS, IR, equivalence and timing passed.
   * - 2
     - Build 1 with every tree pin held to 0.30 ns and register pins to 0.18 ns at ss below
       the largest size, each subtree's extremes to 0.10 ns of the aim, and no size gain
       needed
     - core-SRAM +0.125, core-core +0.269; TNS 0
     - 2.776, 0.792; 2.593, 0.625
     - 0.183; 0.334, not read
     - 477, 799
     - not run
     - Rejected. The slow pins sit on ``clk_cfg_leaf_151`` (``clkbuf_16``, 16 registers over
       255 x 223 um, 849 um of wire), whose input from its bank gate ``sdlclkp_4`` had
       0.37 ns: the largest sizes are exempt from the slew bounds.
   * - 3
     - Build 2 with the clock delay buffers among the balance buffers' sizes
     - stopped at routing: -0.232 ns at the global route, under the -0.10 ns floor
     - not routed
     - not routed
     - not routed
     - not run
     - Rejected: the buffer next to the tree may then take a delay cell.
   * - 4
     - Build 1 with gated leaves of at most 10 registers within 150 um, 2 leaves to a bank
       gate, and tree pins held to 0.30 ns at ss
     - core-core +0.085, core-SRAM +0.169, cfg-cfg +0.213; TNS 0
     - 2.809, 0.698; 2.611, 0.743
     - 0.198; 0.210, not read
     - 468, 960
     - not run
     - Slew mended; the trees 0.198 ns apart.
   * - 5
     - Build 4 with the trunks drawn 40% of the way to the root instead of 80%
     - core-core +0.343, core-SRAM +0.524, cfg-cfg +0.634; TNS 0
     - 3.200, 0.772; 2.876, 0.478
     - 0.324; 0.212, not read
     - 508, 961
     - not run
     - Setup up by 0.26 ns: build 2's latest register hung from a trunk 250 um from the west
       edge that drove 3,017 um of wire at 0.90 ns of slew. The trees 0.324 ns apart.
   * - 6
     - Build 4 with the trunks at their branches' centre
     - stopped at routing: 1 track of overflow at the global route
     - not routed
     - not routed
     - not routed
     - not run
     - Rejected.
   * - 7
     - Build 4 with clock delay buffers allowed on the first balance buffer only, which
       drives the next one alone
     - core-core +0.079, core-SRAM +0.166, cfg-cfg +0.180; TNS 0
     - 2.805, 0.701; 2.845, 0.736
     - 0.040; 0.210, 0.132
     - 475, 960
     - 76.386 (sign-off's power check)
     - Taken: ``grade/100mhz/settings.tcl``. Sign-off's slack and clocks checks passed
       (+0.081 ns, hold +0.052 ns). ``make grade`` then wrote a routed DEF equal to this
       build's byte for byte; record 25 signs it off.
   * - 8
     - Build 5 with clock delay buffers on the first balance buffer (build 7's rule)
     - cfg-core +0.292, core-core +0.342, core-SRAM +0.524, cfg-cfg +0.623; TNS 0
     - 3.200, 0.768; 3.257, 0.510
     - 0.057; 0.159, 0.096
     - 538, 961
     - 78.674 (sign-off)
     - Rejected at sign-off: every other check passed (+0.294 ns, hold +0.046 ns), but power
       was 0.674 mW over the 78.0 mW goal. The routed ``clk_core`` tree came 0.41 ns after the
       balancing aim of 2.95 ns, so every tree cell was raised toward it: the tree drew
       15.20 mW, of it 6.90 mW in the ``clk_core`` leaves.
   * - 9
     - Build 8 with the balancing aim at 3.30 ns
     - core-SRAM +0.083, core-core +0.309, cfg-core +0.324; TNS 0
     - 3.236, 0.678; 3.190, 0.445
     - 0.046; 0.206, 0.129
     - 462, 962
     - 78.118 (sign-off's power check)
     - Rejected: over 78.0 mW, and the setup gained by the trunks was lost.
   * - 10
     - Build 7 with the trunks drawn 60% of the way to the root
     - core-core +0.309, cfg-core +0.538, core-SRAM +0.542; TNS 0
     - 2.894, 0.722; 2.866, 0.452
     - 0.028; 0.203, 0.123
     - 376, 961
     - 78.336 (sign-off's power check)
     - Rejected: over 78.0 mW.

The tree changes are grade settings and one rule in ``resize_balance_buffers`` that takes effect
only where ``clock_balance_delay_buffers`` is set, which the base does not set. After the
change, the rebuilt netlist matched release 1.1's digest and the base, 83.2 MHz and metal
layouts and the version-2 netlist matched release 1.3's (``make netlist-digest-check
layout-digest-check metal-release-digest-check``).

The worst routed paths of build 7 are the comparators' window compare from the trigger copy
(``u_capture.obs_trigger_q[104]`` to ``g_comparator[10].u_comparator.hit_q``, +0.079 ns) and the
SRAM read address (``u_buffer.read_row[6]`` to ``addr1[6]`` of ``g_bank[1].g_slice[3]``,
+0.166 ns). Builds 5, 8, 9 and 10 show that trunks nearer their branches buy about 0.23 ns of
setup at 1.7 to 2.3 mW, which the power goal does not leave; build 7 keeps 0.08 ns. No path group needed an RTL change, so the grade
runs the frozen RTL and has no patch. Power recovery ran at a floor of 0.25 ns derived at
10 ns (``grade/100mhz/settings.tcl``) and downsized 3,116 of 4,463 data cells above it in
build 7. The grade's global-route log reads "no metal description read" in every build.

Not done: power was measured by sign-off only on builds 1 and 7 to 10; no build tried an aim
below 2.95 ns or a stronger tree on the trunk nets alone.
