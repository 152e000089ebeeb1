20: power by class before and after the power recovery
======================================================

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
     - Cells, 1.2
     - Release 1.2 (mW)
     - Cells, 1.3
     - Release 1.3 (mW)
   * - SRAMs
     - 8
     - 25.637
     - 8
     - 25.637
   * - ``clk_core`` leaves (1.3: and the capture band's leaves)
     - 236
     - 6.054
     - 399 and 58
     - 4.542 and 0.658
   * - ``clk_core`` twigs (1.3: and the band's)
     - 45
     - 1.578
     - 66 and 9
     - 1.412 and 0.186
   * - ``clk_core`` branches (1.3: and the band's)
     - 29
     - 0.701
     - 27 and 2
     - 0.718 and 0.079
   * - ``clk_core`` trunks and root (1.3: and the band's trunk)
     - 11
     - 1.085
     - 10 and 1
     - 0.982 and 0.022
   * - ``clk_core`` pad buffers
     - 14
     - 0.059
     - none
     - 0.000
   * - ``clk_cfg`` tree, all stages
     - 192
     - 0.963
     - 225
     - 0.879
   * - Tree, all cells by name
     - 527
     - 10.440
     - 797
     - 9.479
   * - Bank and SRAM clock gates
     - 74
     - 0.125
     - 74
     - 0.125
   * - Register clock pins (within the leaves above)
     - 3,666 and 2,102
     - 1.744 and 0.075
     - 3,666 and 2,102
     - 1.745 and 0.075
   * - Hold buffers
     - 514
     - 0.019
     - 481
     - 0.025
   * - Repair buffers (``rebuffer*``, ``load_slew*``, others)
     - 5,290
     - 4.524 (4.209, 0.228, 0.087)
     - 4,995
     - 4.329 (4.032, 0.189, 0.108)
   * - Data logic, registers (``u_buffer``, ``u_encoder``, ``u_packer``, ``u_capture``,
       counters, others)
     - 5,674
     - 14.611 (4.644, 3.997, 2.962, 1.589, 0.825, 0.594)
     - 5,674
     - 14.530 (4.596, 3.997, 2.958, 1.561, 0.825, 0.593)
   * - Data logic, gates (``u_packer``, comparators, top level, ``u_encoder``, others)
     - 15,724
     - 5.201 (2.078, 1.513, 0.871, 0.614, 0.125)
     - 15,700
     - 5.110 (1.975, 1.492, 0.910, 0.617, 0.116)
   * - Spares and their ties
     - 846
     - 0.304
     - 846
     - 0.305
   * - Decap, taps, fill and antenna diodes
     - 426,024
     - 0.000
     - 427,403
     - 0.000
   * - Total (sign-off ``power_mw``)
     -
     - 60.862
     - 
     - 59.539

The release 1.3 column is the base of release 1.3 (record 22), from the same script on the
sign-off folder of ``make record`` (``make power-breakdown``). The tree draws 0.96 mW less, the
repair buffers 0.20 mW less and the data cells 0.17 mW less, where the power recovery
downsized 2,334 cells; the SRAMs and the register clock pins are unchanged. ``make
power-breakdown-broken`` sees the script stop on the instance table without the ``u_buffer``
rows (``FAIL the classes sum to 54.811 mW, sign-off gives 59.539 mW`` in the run of record 22).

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
