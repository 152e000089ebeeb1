02: first placement at 12.5 ns
==============================

The netlist of run 01 (12 comparators) was taken through floorplan, power grid, scan flop
swap, global placement, repair and detailed placement (``make place``, 8 threads). The core
width is derived from the cell area for 45% utilization of cells, taps and macros.

.. code-block:: text

   worst setup slack 2.482 ns at ss_100C_1v60
   total negative slack 0.000 ns
   core 1511.1 x 3813.4 um, 5.762 mm2
   cells 27667, 288379 um2; taps 57793 um2; macros 2276308 um2
   utilization 45.5%

The worst path runs from a trigger copy of the capture register through the window mux and
the 64-bit masked compare to a comparator's hit register (``trc_comparator``, 9.29 ns of
9.29 + 2.48). The next are the SRAM half-cycle read paths into the read-data registers
beside each macro (``trc_sram``, about 2.7 ns of slack), ``core_halt`` and ``core_trig`` at
the west pins (2.89 ns), and the event counters' carry chains (3.0 ns). Nothing limits the
block at 12.5 ns, and the 0.48 ns that the 12.02 ns revision takes leaves about 2 ns.

.. list-table:: Placement density against the route estimate
   :header-rows: 1

   * - Density
     - Overflowing gcells
     - WNS (ns)
   * - 0.5
     - 1,685
     - about +3.1
   * - 0.4
     - 326 (613 tracks)
     - +2.48

The first attempt, at a target density of 0.5, packed the logic into about a fifth of the
core and the route estimate overflowed at the mouths of the channels between the macros. At
0.4 the overflow fell by a factor of five for about 0.6 ns of slack, which the block can
spare. The remaining hot spot (114% at 800, 1449 um) lies at a channel mouth beside the
macros of slice 1.

The AXI slave and register banks were placed near the middle of the logic rather than at
the south edge, where the plan puts them, because nothing holds them there. Their paths run
at ``clk_cfg`` (25 ns) and are not critical.

Not checked in this run: hold, the clock tree, routing and every sign-off check beyond
``--early`` (which passed: lock, exceptions, constrained, sdc and taps).

.. image:: 02-placement.png

The picture is ``build/place/keighley_trc.png`` from ``flow/picture.tcl`` (``make place``),
reduced to 40% with ImageMagick's ``convert -resize 40%``.
