06: clock port position, judged at the tree stage
==================================================

Both trees had 3.4 to 3.7 ns of insertion delay at the slow corner in run 03, with the clock
ports on the south edge where the stock pin assignment had put them. Two positions were then
built from the same placement to the end of the tree stage (tree, balance buffers at the
roots, setup and hold repair at both corners), in two build folders side by side:

* west: ``clk_core``, ``rst_core_n``, ``clk_cfg`` and ``rst_cfg_n`` on met3 just below the
  observation bus, at y 1,512.5 to 1,497.3 um, beside the DSP core and its clock;
* south: the same four ports on met2 at x 410 to 430 um, between the scan and event groups
  of the south edge.

Each was measured with ``scripts/clock_report.tcl`` on the tree stage's DEF with wires
estimated from the placement, and from the tree stage's log.

.. list-table::
   :header-rows: 1

   * - Figure
     - West
     - South
   * - ``clk_core`` insertion delay, ss (ns)
     - 3.524 to 3.796, mean 3.616
     - 3.441 to 3.711, mean 3.581
   * - ``clk_cfg`` insertion delay, ss (ns)
     - 3.499 to 3.696, mean 3.560
     - 3.299 to 3.485, mean 3.352
   * - ``clk_core`` insertion delay, ff (ns)
     - 1.401 to 1.515
     - 1.384 to 1.510
   * - ``clk_cfg`` insertion delay, ff (ns)
     - 1.358 to 1.450
     - 1.297 to 1.373
   * - Skew within ``clk_core``, ss (ns)
     - 0.272
     - 0.270
   * - Mean ``clk_core`` against ``clk_cfg``, ss and ff (ns)
     - +0.057, +0.067
     - +0.229, +0.150 (over the 0.1 ns of the report)
   * - Balance buffers at the roots
     - 3 on ``clk_cfg``
     - 2 on ``clk_cfg``
   * - Hold buffers
     - 17
     - 113
   * - Before repair: setup ss, hold ss, hold ff (ns)
     - +0.725, -0.007, -0.069 (TNS -18.3)
     - +0.234, -0.005, -0.062 (TNS -19.1)
   * - After repair: setup ss, hold ss, hold ff (ns)
     - +2.382, +0.306, +0.050
     - +2.405, +0.306, +0.052

The port position moves the insertion delay little. Most of it is the depth of the trees
(3,599 and 2,075 registers behind up to nine levels of clock buffers at ss, about 0.35 ns a
level), not the trunk from the port. The west position balances the two trees within
0.07 ns at both corners, against 0.23 and 0.15 ns from the south, and needs 17 hold buffers
instead of 113, for the same slack after repair. The west position is kept, and the
integration notes give the clock ports there.

After routing, the west trees came out 0.112 ns apart at ss on the router's extraction
(``make clock-report``), since the balance at the tree stage rests on estimated wires. The
route stage now resizes the balance buffers on the router's extraction before its last
repair, which left -0.048 ns at ss, -0.006 ns at tt and -0.004 ns at ff by that extraction.
The views later took their parasitics from OpenROAD's extraction, which equals sign-off's
(run 07), and on it the same trees are +0.052, +0.067 and +0.046 ns apart, inside the
0.1 ns of the report at every corner.
