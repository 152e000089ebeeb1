03: first route, GDS and whole sign-off at 12.5 ns
==================================================

The netlist of commit d6bac39 (the frozen RTL, 21,467 cells after synthesis, 5,674 flops) was
taken from placement through scan stitching, both clock trees, global and detailed route,
fill and the GDS merge (``make signoff``, 8 threads), and the whole sign-off ran on it in
both modes (about 28 minutes, most of it DRC).

.. code-block:: text

   PASS  slack        setup 1.867 ns at ss_100C_1v60, hold 0.325 ns (ss) and 0.103 ns (ff)
   PASS  routing      0 of 28053 signal nets open, 0 violations
   PASS  drc          ran 236 KLayout rules
   PASS  lvs          compared 465546 instances, 28134 nets and 319 ports
   PASS  ir           drop/VPWR 0.068167 % (at most 3), 1.23 mV
   PASS  power        59.3 mW on the run test=workload,seed=1, mode func, corner tt_025C_1v80
   PASS  clocks       slew 116.13 ps (at most 150); port skew 0.186 ns on clk_core at ss
   FAIL  record       runs/signoff.csv has no row for keighley_trc

.. list-table:: Timing through the stages (ns, TNS 0 at every point)
   :header-rows: 1

   * - Point
     - Setup, ss
     - Hold, ss
     - Setup, ff
     - Hold, ff
   * - After the trees, before repair
     - -1.329
     - -0.124
     - 3.428
     - -0.141
   * - After repair
     - 2.138
     - 0.345
     - 3.419
     - 0.067
   * - Global route
     - 0.914
     - 0.342
     - 3.372
     - 0.125
   * - Detailed route, sign-off
     - 1.867
     - 0.325
     - 3.371
     - 0.103

Before this run, three earlier sign-off runs on the same flow failed on items that the
configuration and the route stage then answered:

* ``structure``: the AXI address bits [1:0] are unread, as the specification says. They are
  listed under ``[[allow]]`` with that reason.
* ``crossings``: 7,378 paths between ``clk_core`` and ``clk_cfg`` had no entry. The clocks keep
  a fixed phase, so the configuration states ``related_clocks``, and the crossings left are
  the two reset synchronizers.
* ``sdc``: the scan ports had delays in ``func`` mode that no limit bounds. The configuration
  adds a 40% budget for them in that mode, the share that ``shift`` gives them.
* ``electrical``: two register nets detoured in detailed routing and broke the slew and
  capacitance limits. The route stage now repairs on extracted wires and routes again.

Global route first overflowed along the west edge of the SRAM column and in one channel.
Soft blockages over a 30 um strip along the column and over each channel, with the route
estimate's capacity reserve lowered to 0.20 on met1 and 0.05 on met2, left no overflow and
no router violation. The SRAM read and write registers therefore sit at the channel mouths,
not inside the channels as the plan describes, and only the pin buffers and clock gates are
in the channels. The reach checks on the SRAM pins still pass.

The clock report (``make clock-report``) at the slow corner:

.. code-block:: text

   clocks: clk_cfg    2075 registers, insertion delay 3.424 to 3.656 ns, mean 3.585 ns, skew 0.232 ns
   clocks: clk_core   3599 registers, insertion delay 3.390 to 3.672 ns, mean 3.525 ns, skew 0.281 ns
   clocks: SRAM clock pins: 16, latency 3.734 to 3.894 ns, +0.308 ns on average against the clk_core registers
   clocks: between the trees: clk_core registers clocked -0.060 ns against clk_cfg on average

The scan shift simulation (``make scan-shift``) passed all 16 chains (10 on ``clk_core`` of
up to 360 flops, 6 on ``clk_cfg`` of up to 346), and the four-state reset check passed.

The only miss was ``record``, which needs a committed ``runs/signoff.csv``; it is answered
by run 04.

Not checked: the 12.02 ns revision, and the equivalence tool on the routed netlist, which ended with no
answer (exit 2). The sign-off's ``equiv`` and ``rtl`` checks passed on the routed netlist.

.. image:: 03-routed.png

The picture is ``flow/picture.tcl`` run on ``build/route/keighley_trc.def``, reduced to 40%
with ImageMagick's ``convert -resize 40%``.
