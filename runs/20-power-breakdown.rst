20: power by class before the power recovery
=============================================

The base of release 1.2 draws 60.86 mW at the workload (sign-off's ``power_mw``, mode func,
corner tt_025C_1v80). Release 1.3 recovers power in the layout, so the base's power was first
summed by class from sign-off's per-instance table of release 1.2's clean build (run 19,
``power/instances.tsv`` of the ``keighley_trc`` sign-off folder). ``scripts/power_breakdown.py``
wrote the table below:

.. code-block:: text

   python3 scripts/power_breakdown.py OUT/power/instances.tsv --def OUT/layout/final.def \
       --spef OUT/parasitics/tt_025C_1v80.spef --report OUT/report.json \
       --liberty $PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__tt_025C_1v80.lib

The script classes each instance by its name and cell, takes the SRAMs' power from the
report's ``macro_power_mw`` (sign-off adds 20.0 mW of the macros' own figure to the 5.64 mW
that the instance table holds for them), and stops unless the classes add up to ``power_mw``
within 0.01 mW. The register clock pins' share is the part of each leaf's switching power
that their Liberty capacitance takes of the leaf net's, with the wire from the sign-off SPEF.

.. list-table::
   :header-rows: 1

   * - Class
     - Cells
     - Release 1.2 (mW)
   * - SRAMs
     - 8
     - 25.637
   * - ``clk_core`` leaves
     - 236
     - 6.054
   * - ``clk_core`` twigs
     - 45
     - 1.578
   * - ``clk_core`` branches
     - 29
     - 0.701
   * - ``clk_core`` trunks and root
     - 11
     - 1.085
   * - ``clk_core`` pad buffers
     - 14
     - 0.059
   * - ``clk_cfg`` tree, all stages
     - 192
     - 0.963
   * - Bank and SRAM clock gates
     - 74
     - 0.125
   * - Register clock pins (within the leaves above)
     - 3,666 and 2,102
     - 1.744 and 0.075
   * - Hold buffers
     - 514
     - 0.019
   * - Repair buffers (``rebuffer*`` 4.209 mW, ``load_slew*`` 0.228 mW, others 0.087 mW)
     - 5,290
     - 4.524
   * - Data logic, registers (``u_buffer`` 4.644, ``u_encoder`` 3.997, ``u_packer`` 2.962,
       ``u_capture`` 1.589, counters 0.825, others 0.594)
     - 5,674
     - 14.611
   * - Data logic, gates (``u_packer`` 2.078, comparators 1.513, top level 0.871,
       ``u_encoder`` 0.614, others 0.125)
     - 15,724
     - 5.201
   * - Spares and their ties
     - 846
     - 0.304
   * - Decap, taps, fill and antenna diodes
     - 426,024
     - 0.000
   * - Total
     -
     - 60.862

Where the tree's power goes
---------------------------

The tree draws 10.44 mW. Inside its cells it draws 4.34 mW, and switching its nets takes
6.10 mW. At 80 MHz a ``clkbuf_16`` draws about 14.2 uW inside whatever it drives, a
``clkbuf_8`` 7.0 uW and a ``clkbuf_4`` 3.6 uW (the table's own cells), so the 180 ``clkbuf_16``
leaves of ``clk_core`` alone take 2.55 mW inside. The register clock pins take 1.74 mW of the
leaves' 3.15 mW of switching, and no tree can remove that share. The upper stages' nets hold
41.5 mm of ``clk_core`` wire, 19.3 mm of it in the ten trunk nets, which run from beside the
root to their branches. Their 29 branches drive about two loads each, since each SRAM clock
gate sits alone in its channel.

The hold buffers draw almost nothing (0.019 mW), because they sit on paths that switch rarely
at the workload, so their count matters for area and routing, not for power. The repair
buffers' 4.21 mW is mostly the switching of the nets that they drive, which stay when a
buffer is made smaller.
