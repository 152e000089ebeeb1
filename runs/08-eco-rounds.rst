08: timing ECO rounds to 83.2 MHz
=================================

``make eco`` took the routed base database of run 07 to ``clk_core`` at 12.02 ns and
``clk_cfg`` at 24.04 ns, with the specification's uncertainties (0.375 and 0.75 ns setup,
50 ps hold, and the 100 ps between the clocks that the constraints add). Each round timed its
start on parasitics that OpenROAD extracted from it at ss (maximum RC) and ff (minimum RC),
each corner on its own, and repaired only what lay under the margins of the base flow
(0 ns setup, 0.05 ns hold).

.. list-table::
   :header-rows: 1

   * - Round
     - Setup ss WNS, TNS (ns)
     - Hold ss WNS, TNS (ns)
     - Hold ff WNS, TNS (ns)
     - Added
     - Resized
     - Moved
   * - 1
     - +1.869, 0.000
     - +0.243, 0.000
     - +0.028, 0.000
     - 1
     - 1
     - 0
   * - 2
     - +1.869, 0.000
     - +0.312, 0.000
     - +0.053, 0.000
     - 0
     - 0
     - 0

The figures are the router's timing of each round's start on OpenROAD's extraction, as the
rounds print them (``build/eco/rounds.txt``).

Round 1 found setup met with 1.87 ns to spare and no hold miss, but two ends inside the
hold margin at ff. The scan input of chain 15 reaches the first flip-flop of its chain, an
SRAM read register beside the southern macro, 0.028 ns above its hold time: the port's input
delay counts from the mean clock arrival (1.169 ns at ff), and that register is clocked
0.26 ns later. A lane register of the packer feeds the write register beside the southern
macros with no logic between them, 0.043 ns above its hold time, the write register being
clocked 0.25 ns after the lane register.

.. code-block:: text

   Startpoint: scan_in[15] (input port clocked by clk_core)
   Endpoint: u_buffer.g_bank[0].g_slice[0].u_sram.read_data[4]$_DFFE_PP_
     1.337 v scan_in_buffer6260/X (sky130_fd_sc_hd__buf_4)
     0.028 slack (MET)
   Startpoint: u_packer.lane_even_word[25]$_DFF_P_
   Endpoint: u_buffer.write_data[25]$_DFF_P_
     1.167 ^ .../CLK, 1.420 ^ u_buffer.write_data[25]$_DFF_P_/D
     1.414 ^ u_buffer.write_data[25]$_DFF_P_/CLK
     0.043 slack (MET)

Hold repair resized the scan-in buffer of chain 15 from ``buf_4`` to the slower
``clkbuf_4`` and put a ``clkbuf_1`` (``hold8251``) in front of ``u_buffer.write_data[25]``.
The four nets of the two cells were routed again with no router violation and no antenna
fault, and round 2 found every slack above its margin and touched nothing. Setup needed no
repair, as the slack probe of run 05 had foretold.

``make eco-check`` counted the changes against the base DEF with ``scripts/eco_changes.py``,
and compared the macros and the supply wiring with ``scripts/eco_frozen.py``:

.. code-block:: text

   Change      Instances     Share
   added               1    0.004%
   resized             1    0.004%
   moved               0    0.000%
   touched             2    0.007%
   base            26968
   eco_frozen: PASS, macros, supply wiring and supply pins equal the base

``make eco-check-broken`` saw both scripts fail, as they must, on copies of the ECO with the
first SRAM moved east by one site, with a met4 strap of VPWR shifted by one DEF unit, and with
5% of the cells resized (4.987% counted).

``make record`` then signed the ECO revision off with ``signoff/keighley_trc_eco.toml``:

.. code-block:: text

   PASS  slack        36 of 36 items passed, 120 s
   PASS  frozen       6 of 6 items passed, 244 s
   PASS  power        4 of 4 items passed, 258 s
   PASS  ir           2 of 2 items passed, 494 s
   PASS  lvs          10 of 10 items passed, 864 s
   PASS  drc          3 of 3 items passed, 1466 s
   PASS  goals        6 of 6 items passed, 0 s
   figures: ... power_mw=59.942 period_ns=12.02 setup_slack_ns=1.8705 hold_slack_ns=0.059834
       eco_touched_share=7.4159e-05
   SIGNOFF PASS keighley_trc_eco: 30 passed; not applicable: rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - ECO revision at 12.02 ns
   * - Setup at ss, TNS
     - +1.870 ns, 0
   * - Hold at ss, at ff
     - +0.370, +0.060 ns
   * - Cells added, removed, resized, moved (sign-off's frozen check)
     - 1, 0, 1, 0, with 4 nets rerouted
   * - Share of the 26,969 placed cells touched
     - 0.0074%
   * - Power and IR drop, workload at 12.02 ns
     - 59.94 mW, 0.069% (1.25 mV)

The frozen check held ports, pins, pin order, outline, clock tree and logic to the base
routed DEF, and the period goals read 12.02 and 24.04 ns.
