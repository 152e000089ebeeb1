01: first synthesis and the comparator count
============================================

The whole RTL was synthesized at 12.5 ns for ss_100C_1v60 with every register kept (the
flow's synthesis step, ``make synth``), once with ``NUM_COMPARATORS`` at 8 and once at 12.
The count is taken from the flat netlist by module (``build/synth/cell_counts.txt``).

.. list-table::
   :header-rows: 1

   * - Module
     - Cells at 8
     - Cells at 12
   * - ``trc_comparator``
     - 3,115
     - 5,193
   * - ``trc_packer``
     - 3,994
     - 4,338
   * - ``trc_encoder``
     - 2,734
     - 2,811
   * - ``trc_regs``
     - 2,189
     - 2,782
   * - ``trc_buffer``
     - 2,250
     - 2,256
   * - ``trc_axi_slave``
     - 1,649
     - 2,172
   * - ``trc_event_counter`` (4)
     - 1,314
     - 1,499
   * - other
     - 1,523
     - 1,750
   * - Total
     - 18,768
     - 22,801

A comparator costs about 520 cells, so even 12 comparators leave the block near 23,000
cells, short of the 34,000 that the specification planned. ``NUM_COMPARATORS`` is set to 12,
the nearest setting, and the planned size in the plan is corrected to about 23,000 cells.
Nothing was added to reach the old figure. The netlist holds 5,602 registers, which fit the
16 scan chains of at most 500 flops.

The first estimate (22,000 at 8 comparators) put 6,000 cells in the packer and 6,000 in the
comparators. The packer came out smaller because its shifter is one 384-bit log shifter of
seven mux levels, and each comparator is a masked compare behind a seven-way window mux.
