07: base at 80 MHz after the pin, clock and test changes
========================================================

The frozen RTL was taken through the flow again with the south pins placed by group west of
the SRAM column, the clock and reset ports beside the observation bus (run 06), the balance
buffers resized on the extracted wires in the route stage, and the hand-off parasitics
extracted by OpenROAD. The bench now reads the project's SRAM model and checks the ENABLE
latency exactly. ``make record`` then signed the base off in both modes with the locked
limits of 46,000 cells and the die-area goal, and wrote runs/signoff.csv.

.. code-block:: text

   PASS  slack        36 of 36 items passed, 130 s
   PASS  clocks       16 of 16 items passed, 223 s
   PASS  ir           2 of 2 items passed, 454 s
   PASS  lvs          10 of 10 items passed, 677 s
   PASS  drc          3 of 3 items passed, 1166 s
   PASS  goals        3 of 3 items passed, 0 s
   figures: ... power_mw=58.413 period_ns=12.5 setup_slack_ns=2.2689 hold_slack_ns=0.04304
   SIGNOFF PASS keighley_trc: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Before and after, both from sign-off of the whole block (before: run 04, at commit bdd966e;
hold buffers counted in the routed DEF of that commit, rebuilt for this record):

.. list-table::
   :header-rows: 1

   * - Figure
     - Before (run 04)
     - After
   * - Wire length
     - 2,829,955 um, 276,260 vias
     - 2,763,889 um, 270,049 vias
   * - Mean clock arrival at the registers, ss: ``clk_core``, ``clk_cfg``
     - 3.759, 3.685 ns
     - 3.448, 3.396 ns
   * - Mean clock arrival, ff: ``clk_core``, ``clk_cfg``
     - 1.420, 1.338 ns
     - 1.284, 1.238 ns
   * - Clock skew, port skew (sign-off)
     - 0.348, 0.186 ns
     - 0.315, 0.160 ns
   * - Largest clock slew
     - 116 ps
     - 96 ps
   * - Setup at ss
     - +1.867 ns
     - +2.269 ns
   * - Hold at ss, at ff
     - +0.325, +0.103 ns
     - +0.370, +0.043 ns
   * - Hold buffers in the routed DEF
     - 402
     - 270
   * - Placed cells
     - 27,395
     - 26,968
   * - Power, IR drop
     - 59.30 mW, 0.068%
     - 58.41 mW, 0.067% (1.21 mV)
   * - DRC run time
     - 1,795 s
     - 1,166 s
   * - Utilization, routed: whole core; cells and taps over the core less the macros
     - 45.8%; not measured
     - 45.8%; 10.4%

The trees are about 0.3 ns shorter at ss, because the ports now sit beside the middle of
the block instead of at its south edge, and the balance buffers are smaller. Hold at ff
fell to +0.043 ns. Its worst end is a lane register of the packer feeding the write register
beside the southern macros with no logic between them, where the write register is clocked
0.25 ns after the lane register:

.. code-block:: text

   Startpoint: u_packer.lane_even_word[25]$_DFF_P_
   Endpoint: u_buffer.write_data[25]$_DFF_P_
     1.1672 ^ u_packer.lane_even_word[25]$_DFF_P_/CLK
     1.4200 ^ u_buffer.write_data[25]$_DFF_P_/D, data arrival time
     1.4139 ^ u_buffer.write_data[25]$_DFF_P_/CLK, +0.050 uncertainty, -0.038 CRPR, -0.049 hold
     0.0430   slack (MET)

The flow's last hold repair judged it on the router's extraction, which reads hold at ff
about 40 ps better than sign-off does (tools/README.rst), and so left it above its 0.05 ns
margin. The ECO of run 08, which times on OpenROAD's extraction, pads that end.

``make clock-report`` on the views' parasitics (OpenROAD's extraction, whose means equal
sign-off's clock arrivals above):

.. code-block:: text

   clk_core   3599 registers, insertion delay 3.311 to 3.626 ns, mean 3.448 ns, skew 0.315 ns  (ss)
   clk_cfg    2075 registers, insertion delay 3.317 to 3.460 ns, mean 3.396 ns, skew 0.143 ns  (ss)
   clk_core   3599 registers, insertion delay 1.225 to 1.362 ns, mean 1.284 ns, skew 0.137 ns  (ff)
   clk_cfg    2075 registers, insertion delay 1.210 to 1.273 ns, mean 1.238 ns, skew 0.062 ns  (ff)
   between the trees: clk_core registers clocked +0.052 ns (ss), +0.067 ns (tt), +0.046 ns (ff)

The floorplan check passed on the stitched placement and on the routed block, and failed,
as it must, on a copy with an SRAM mirrored and on a copy with ``s_axi_awvalid`` moved under
the column. The scan shift simulation passed all 16 chains, and the four-state reset
simulation its three cases.

.. image:: 07-routed.png

The picture is ``flow/picture.tcl`` run on the routed DEF, reduced to 40% with ImageMagick's
``convert -resize 40%``. The south pins now lie in three groups between x 30 and 780 um.
