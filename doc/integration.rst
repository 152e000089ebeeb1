keighley-trc integration notes
==============================

keighley-trc is delivered as one hard block, ``keighley_trc``, in sky130hd. It is a tall
rectangle, die 1,529.96 x 3,835.20 um (core 1,509.72 x 3,813.44 um), with eight SRAM macros
along its east edge. Its long west edge faces the DSP core and carries the observation bus,
the debug outputs, and the clock and reset ports. The configuration port, interrupt,
cross-trigger and scan ports are on the south edge, west of the macros. The block comes in
three revisions: 80 MHz, 83.2 MHz, and 83.2 MHz with version 2 of the register interface.
The second is a timing ECO of the first with the same outline, pins, macros, power grid and
clock tree, and the third a change of the second in metal and vias alone, so one chip
floorplan serves all three, and the third shares the second's base layers.

The behaviour at the ports and registers is specified in *keighley-trc interface*, and the
derivation of the figures below in *keighley-trc plan*.

Ports and edges
---------------

.. list-table::
   :header-rows: 1

   * - Ports
     - Direction
     - Edge, layer
     - Clock
   * - ``core_obs[159:0]``
     - in
     - West, met3, bit order along the middle 800 um (y 1,518 to 2,318 um)
     - ``clk_core``
   * - ``core_halt``, ``core_trig``
     - out
     - West, met3, beside ``core_obs``
     - ``clk_core``
   * - ``clk_core``, ``rst_core_n``, ``clk_cfg``, ``rst_cfg_n``
     - in
     - West, met3, in this order from north to south just below ``core_obs[0]``, at y
       1,512.7, 1,507.9, 1,502.5 and 1,497.7 um (pin centres)
     - resets asynchronous
   * - ``s_axi_*`` (AXI4-Lite, 32-bit data, 16-bit address)
     - in, out
     - South, met2, x 470 to 780 um, channels AW, W, B, AR, R in that order
     - ``clk_cfg``
   * - ``xtrig_in``, ``xtrig_out``, ``irq``
     - in, out, out
     - South, met2, x 440 to 460 um
     - ``clk_cfg``
   * - ``scan_en``, ``scan_mode``, ``scan_in[15:0]``, ``scan_out[15:0]``
     - in, out
     - South, met2, x 30 to 400 um, in chain order
     - both, in ``shift``
   * - ``VPWR``, ``VGND``
     - supply
     - West and east, met5 strap ends
     -

``core_halt``, ``core_trig``, ``irq`` and ``xtrig_out`` come straight from flip-flops.
``xtrig_in`` is sampled by a ``clk_cfg`` flip-flop at its pin and must be launched from
``clk_cfg`` in the chip. If your cross-trigger source is on another clock, synchronize it
before the block.

Clocks
------

``clk_core`` runs at 80 MHz (12.5 ns) in the base revision and at 83.2 MHz (12.02 ns) in the
ECO revision. ``clk_cfg`` is ``clk_core`` divided by two in the chip, and each rising edge of
``clk_cfg`` must coincide with a rising edge of ``clk_core``. The block times the two clocks
as synchronous, with single-cycle paths between them.

The skew between the ``clk_core`` and ``clk_cfg`` ports must stay within 100 ps at every
corner, in either direction. The block's constraints already add 100 ps to the setup and
hold uncertainty of every path between the clocks, so you need not budget it again, but the
chip's clock tree must hold it.

Each clock port feeds a tree that is built inside the block, five stages deep to every
register (*keighley-trc plan*, sections Clock trees and Release 1.3). The insertion delay below
is the clock arrival at the block's registers, from the port, on the extracted routed block of
release 1.5 (``make clock-report``, runs/, record 31). The registers of the ``core_obs``
capture band are clocked a little before the rest of ``clk_core`` and are given apart. The SRAM
clock pins sit behind clock gates and are clocked before the registers.

.. list-table::
   :header-rows: 1

   * - Corner
     - ``clk_core`` min to max (ns)
     - ``clk_core`` capture band (ns)
     - ``clk_cfg`` min to max (ns)
     - SRAM clock pins (ns)
   * - ss_100C_1v60, max RC
     - 2.565 to 3.129 (mean 2.769)
     - 2.379 to 2.620 (mean 2.554)
     - 2.387 to 3.173 (mean 2.782)
     - 2.351 to 2.926
   * - tt_025C_1v80, nominal RC
     - 1.412 to 1.762 (mean 1.530)
     - 1.310 to 1.437 (mean 1.403)
     - 1.306 to 1.780 (mean 1.517)
     - 1.287 to 1.619
   * - ff_n40C_1v95, min RC
     - 0.917 to 1.149 (mean 0.997)
     - 0.855 to 0.935 (mean 0.913)
     - 0.861 to 1.176 (mean 0.993)
     - 0.826 to 1.034

The ``clk_core`` means include the capture band. The means of the two trees lie within
0.02 ns of each other at every corner (``clk_core`` earlier by 0.013 ns at ss, later by
0.013 ns at tt and 0.004 ns at ff). The mean moves by 1.772 ns (``clk_core``) and 1.789 ns
(``clk_cfg``) from ss to ff,
which the chip's own tree has to track. The chip's clock tree should treat each port as a sink
with this delay behind it. The ECO revision and the metal revision keep the trees unchanged.
Release 1.3 and 1.4 (commits 0b5d341 and 6213aca) had means of 2.776 and 2.719 ns at ss,
releases 1.1 and 1.2 (commits 9444084 and fcb6bfd) 2.643 and 2.596 ns, and release 1.0
(commit 59d216b) 3.448 and 3.396 ns.

The Liberty views carry the insertion delay in every arc from a clock port. For example the
arc from ``clk_core`` to ``core_halt`` in the slow view (``keighley_trc_slow.lib``) of release
1.5 gives a rise delay of 3.877 ns at a clock slew of 0 ns and the smallest load (1.2 fF), of
which about 2.8 ns is the tree and the rest the flip-flop and the output buffer (release 1.3:
3.580 ns, release 1.1: 3.463 ns, release 1.0: 4.154 ns). The views are written with the
extracted parasitics read ahead of the constraints, as sign-off reads them (runs/, records 12
and 31):

.. code-block:: text

   pin("core_halt") {
     direction : output;
     timing() {
       related_pin : "clk_core";
       timing_type : rising_edge;
       cell_rise(template_5) {
         values("3.87709,4.29976,5.10042,7.3971", ...

Both clocks are constrained with a 50% duty cycle. The read data of the buffer macros are
captured half a ``clk_core`` cycle after its falling edge, so a large duty-cycle error at
chip level shortens that path (its budget is in *keighley-trc plan*, section Timing
budgets).

Both clocks must run while their domain is in reset, because the resets act at clock edges.
In scan shift both ports must receive the same 20 MHz clock in phase, so the chip's divider
for ``clk_cfg`` has to be bypassed in test.

Port budgets
------------

The input and output delays below are the share of the period that the chip may use outside
the block. They count from the mean clock arrival at the block's registers, not from its
clock ports, so the block's clock insertion delay shifts them. The Liberty views must carry
that delay in their arcs, so that chip timing on those views accounts for it. The minimum
outside delay is 0, and the block meets hold with it.

.. list-table::
   :header-rows: 1

   * - Ports
     - Outside, share of the period
     - At 12.5 and 25 ns
     - At 12.02 and 24.04 ns
   * - ``core_obs``, ``core_halt``, ``core_trig``
     - 65% of ``clk_core``
     - 8.125 ns
     - 7.813 ns
   * - ``s_axi_*``
     - 40% of ``clk_cfg``
     - 10.0 ns
     - 9.616 ns
   * - ``irq``, ``xtrig_in``, ``xtrig_out``
     - 45% of ``clk_cfg``
     - 11.25 ns
     - 10.818 ns
   * - All ports in ``shift``
     - 40% of 50 ns
     - 20 ns
     - 20 ns

The block assumes that each input is driven by a ``sky130_fd_sc_hd__buf_2`` and that each
output sees 10 fF. A weaker driver or a longer wire at the chip must fit in the outside share
above, so place your driver or receiver close to the pin. The 65% on the west edge is large
because the DSP core launches the observation bus late in writeback and samples the halt in
issue. The block's side of those paths is only a buffer and a flip-flop placed within 50 um
of the pin.

Resets
------

``rst_core_n`` and ``rst_cfg_n`` are active low and asynchronous to the block. Each passes
through two flip-flops of its own clock, with no asynchronous clear, so both its assertion
and its release take effect at clock edges and you need not synchronize them in the chip.
Each reset must stay low for at least its minimum length:

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum low time
   * - ``rst_core_n``
     - 8 ``clk_core`` cycles
   * - ``rst_cfg_n``
     - 5 ``clk_cfg`` cycles

At power-up, hold both resets low together, each for at least its minimum length, before
you release either. Until the ``clk_core`` domain has been reset once, its event registers
hold random values, which the ``clk_cfg`` domain would take as a trigger or an interrupt
cause. After that, either reset may be asserted alone, and both may overlap in any order.
During a reset of the
``clk_cfg`` domain alone the AXI slave accepts nothing and a transaction in progress is lost,
so reset the AXI master with it. After a reset of the ``clk_core`` domain alone, capture stays
off until software sets ``CTRL.ENABLE`` again. A reset shorter than its minimum, a glitch
included, has no defined effect. The full behaviour is given in *keighley-trc
interface*, section Clocks and resets.

Scan
----

The block has full scan in 16 chains of at most 500 flip-flops, and each chain is clocked by
one of the two clocks. Which chains belong to which clock is fixed when the chains are
stitched.

.. list-table::
   :header-rows: 1

   * - Mode
     - ``scan_mode``
     - ``scan_en``
     - Clocks
   * - Functional
     - 0
     - 0
     - ``clk_core`` and ``clk_cfg`` as above
   * - Shift
     - 1
     - 1
     - Both ports 20 MHz, in phase

In ``shift`` each clock gate inside the block is forced open, and the reset synchronizers
pass their pins straight to the registers, so the tester controls the resets. The SRAM
macros are not on the chains and have no built-in self-test, so their contents can be tested
only in functional mode through capture and readback.

Power
-----

``VPWR`` and ``VGND`` are the ends of the block's met5 straps on its west and east edges.
Connect the chip grid at both edges, because the block's IR analysis is fed there and only
there. The macro supplies are connected inside the block.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Each SRAM macro at full trace rate
     - 2.5 mW, eight macros
   * - Whole block at 80 MHz, full-rate workload (runs/, record 12)
     - 60.9 mW (estimate, since the SRAMs have a typical view only); 58.4 mW in release 1.0
   * - Whole block at 83.2 MHz, full-rate workload (runs/, record 12)
     - 62.5 mW (estimate, as above); 59.9 mW in release 1.0
   * - Static IR drop measured, each rail
     - 0.073% at 80 MHz, 0.076% at 83.2 MHz
   * - Static IR drop allowed inside the block
     - 3% of the supply on each rail

The 3% is measured from the strap ends inward. The drop in the chip's grid up to those
ends adds to it, so the chip's own drop limit must leave the block its 3%.

Hand-off views
--------------

``make signoff`` builds the three revisions from a clean checkout, signs each off, and then
``make handoff`` gathers the views and reports of each into its own folder,
``build/handoff/base`` (80 MHz), ``build/handoff/eco`` (83.2 MHz) and
``build/handoff/metal_eco`` (83.2 MHz, version 2). None of them is
committed. A revision's folder is written only from a sign-off of that very layout: the
script compares the DEF and GDS that sign-off read with the ones built.

.. list-table::
   :header-rows: 1

   * - View
     - Content and how it is made
   * - ``keighley_trc.v``
     - Routed gate-level netlist with the scan chains, without taps and fill, written by the
       router from the routed database
   * - ``keighley_trc.gds``
     - Full layout, the routed DEF merged with the kit's cell and SRAM layouts in KLayout
       (``flow/gds_merge.py``)
   * - ``keighley_trc.lef``
     - Abstract with the outline, pins and routing obstructions, written by the router
   * - ``lib/keighley_trc_{slow,typical,fast}.lib``
     - Timing model of each corner (ss_100C_1v60, tt_025C_1v80, ff_n40C_1v95), each written in
       a session of its own from the routed database and that corner's SPEF, with the
       constraints less their input driving cells
   * - ``spef/keighley_trc_{slow,typical,fast}.spef``
     - Parasitics of the routed block at maximum, nominal and minimum RC, extracted by OpenROAD
       with the kit's rules and via resistances (``flow/extract.tcl``)
   * - ``keighley_trc.sdc``
     - The block's constraints in ``func`` mode as the router reads them, at the revision's
       period
   * - ``timing/MODE_CORNER_{setup,hold}.rpt``, ``timing/MODE_CORNER.sdc``
     - Sign-off's setup and hold reports and the constraints it applied, in ``func`` and
       ``shift`` at each corner
   * - ``ir/VPWR.log``, ``ir/VGND.log``
     - Sign-off's static IR-drop analysis of each rail at the workload's power

The revisions differ as follows. Everything else (outline, pins, macros, power grid and clock
tree) is the same, which the ECOs' sign-off (their frozen tables), ``make eco-check`` and ``make
metal-eco-check`` compare with the base.

.. list-table::
   :header-rows: 1

   * - Item
     - Base (80 MHz)
     - ECO (83.2 MHz)
     - Metal ECO (83.2 MHz, version 2)
   * - ``clk_core``, ``clk_cfg`` periods in the SDC and the timing models
     - 12.5 and 25 ns
     - 12.02 and 24.04 ns
     - 12.02 and 24.04 ns
   * - Cells
     - routed base database
     - the same cells: the ECO rounds find nothing to repair at 12.02 ns (runs/, records 11
       and 30). In release 1.0 one hold buffer was added and one buffer resized.
     - the same cells and places as the ECO, with 21 spare cells joined to the logic by metal
   * - ``ID.VERSION``
     - 1
     - 1
     - 2
   * - ``IRQ_STATUS[4]``, ``IRQ_ENABLE[4]`` (``WRAP``)
     - read 0, writes ignored
     - read 0, writes ignored
     - the wrap interrupt, which also drives ``irq`` (*keighley-trc interface*, section
       Version 2)
   * - Scan chains
     - as stitched
     - as stitched
     - three ``clk_cfg`` chains one register longer each
   * - Power and IR drop
     - workload at 12.5 ns
     - workload at 12.02 ns
     - workload at 12.02 ns

The 100 MHz speed grade
-----------------------

Release 1.4 adds a fourth level, ``keighley_trc_100mhz``, for a chip that runs ``clk_core`` at
100 MHz (10 ns) and ``clk_cfg`` at 50 MHz (20 ns). It is a full-layer design of its own,
implemented from synthesis up at 10 ns, with the 80 MHz block's outline, pins (side, order,
layer and place), macros, power grid and block supply pins, so it drops into the same slot of
the chip: ``make grade-compare`` holds them equal to the base's routed DEF. Its function is
version 1, the same RTL as the 80 MHz block, and its scan chains follow the same plan (16
chains by clock, at most 500 flops), traced again on its own netlist. Its hand-off views are in
``build/handoff/100mhz`` after ``make handoff``.

The grade's trees are built for skew at 10 ns, so its insertion delay differs from the base's
(``make grade-checks``, clock report on the extracted routed grade, runs/, record 30):

.. list-table::
   :header-rows: 1

   * - Corner
     - ``clk_core`` min to max (ns)
     - ``clk_core`` capture band (ns)
     - ``clk_cfg`` min to max (ns)
     - SRAM clock pins (ns)
   * - ss_100C_1v60, max RC
     - 2.576 to 3.031 (mean 2.781)
     - 2.517 to 2.706 (mean 2.626)
     - 2.445 to 3.220 (mean 2.851)
     - 2.337 to 2.669
   * - tt_025C_1v80, nominal RC
     - 1.423 to 1.673 (mean 1.534)
     - 1.384 to 1.485 (mean 1.439)
     - 1.328 to 1.790 (mean 1.542)
     - 1.265 to 1.453
   * - ff_n40C_1v95, min RC
     - 0.925 to 1.092 (mean 1.000)
     - 0.905 to 0.969 (mean 0.940)
     - 0.876 to 1.186 (mean 1.012)
     - 0.815 to 0.937

The ``clk_core`` means include the capture band. The means of the two trees lie within
0.07 ns of each other at every corner (``clk_core`` earlier by 0.070 ns at ss, 0.007 ns at tt
and 0.011 ns at ff). The mean moves by 1.781 ns (``clk_core``) and 1.839 ns (``clk_cfg``) from
ss to ff, against 1.783 and 1.777 ns in the 80 MHz block. The largest clock pin slew is
0.215 ns at ss and 0.134 ns at tt. The arc from ``clk_core`` to
``core_halt`` in the grade's slow view gives a rise delay of 4.032 ns at a clock slew of 0 ns
and the smallest load (3.905 ns in the 80 MHz block).

Port budgets at 100 MHz, counted from the mean clock arrival at the grade's registers as in the
80 MHz block:

.. list-table::
   :header-rows: 1

   * - Ports
     - Outside, share of the period
     - At 10 and 20 ns
   * - ``core_obs``, ``core_halt``, ``core_trig``
     - 65% of ``clk_core``
     - 6.5 ns
   * - ``s_axi_*``
     - 40% of ``clk_cfg``
     - 8.0 ns
   * - ``irq``, ``xtrig_in``, ``xtrig_out``
     - 45% of ``clk_cfg``
     - 9.0 ns
   * - ``scan_in``, ``scan_out`` in ``func``
     - 40% of ``clk_core``
     - 4.0 ns
   * - All ports in ``shift``
     - 40% of 50 ns
     - 20 ns

Setup uncertainty inside the grade is 3% of its periods (0.30 and 0.60 ns), hold uncertainty
50 ps, and paths between the clocks carry the same 100 ps between the clock ports, which the
chip's tree must hold. Each SRAM is taken at 3.125 mW for the grade's IR analysis. The
grade has no metal revision: its spare clusters are spare capacity, and version 2's metal
change belongs to the 80 MHz netlist.

The compact derivative
----------------------

Release 1.5 adds a fifth level, ``keighley_trc_compact``, for a chip that leaves the trace unit
a slot about as tall as it is wide. It is the 80 MHz block's netlist laid out again, with the
same function (version 1), clocks, modes, port budgets and ports, each port on the base's edge
and layer and in the base's order, and the same eight SRAMs, in two columns of four along the
east edge. ``make compact-compare`` holds its ports, pin edges, layers and order and its macros
to the base's routed DEF. Its hand-off views are in ``build/handoff/compact`` after ``make
handoff``.

.. list-table::
   :header-rows: 1

   * - Item
     - Compact derivative
     - 80 MHz block
   * - Die
     - 1,961.44 x 1,958.40 um (3,841,284 um2)
     - 1,529.96 x 3,835.20 um
   * - Core
     - 1,941.20 x 1,936.64 um, 10.12 and 10.88 um inside the die
     - 1,509.72 x 3,813.44 um
   * - SRAM array
     - two columns of four, x 483.46 and 1,216.70 um, rows from y 67.26 um at a 469.2 um pitch
     - one column of eight at x 806.38 um
   * - ``core_obs``, ``core_halt``, ``core_trig`` (met3, west)
     - bit 0 at y 581.7 um up to bit 159 at 1,376.7 um (5 um pitch), then ``core_halt`` and
       ``core_trig``
     - the same order in the middle 800 um of the west edge
   * - ``clk_core``, ``rst_core_n``, ``clk_cfg``, ``rst_cfg_n`` (met3, west)
     - from y 574.1 um down at a 5 um pitch, below the observation bus
     - the same, below the observation bus
   * - Scan, event and AXI groups (met2, south)
     - 20 to 180 um, 195 to 215 um, 230 to 440 um
     - 30 to 400 um, 440 to 460 um, 470 to 780 um
   * - Supply pins (met5)
     - at both ends of every horizontal strap, 54.4 um pitch
     - at both ends of every horizontal strap, 27.2 um pitch

Insertion delay of the derivative's trees (``make compact-checks``, clock report on the extracted
routed block, runs/, record 30):

.. list-table::
   :header-rows: 1

   * - Corner
     - ``clk_core`` min to max (ns)
     - ``clk_core`` capture band (ns)
     - ``clk_cfg`` min to max (ns)
     - SRAM clock pins (ns)
   * - ss_100C_1v60, max RC
     - 2.450 to 2.986 (mean 2.705)
     - 2.382 to 2.690 (mean 2.578)
     - 2.282 to 3.056 (mean 2.703)
     - 2.174 to 2.614
   * - tt_025C_1v80, nominal RC
     - 1.363 to 1.685 (mean 1.496)
     - 1.330 to 1.493 (mean 1.433)
     - 1.251 to 1.688 (mean 1.479)
     - 1.184 to 1.420
   * - ff_n40C_1v95, min RC
     - 0.899 to 1.101 (mean 0.977)
     - 0.868 to 0.971 (mean 0.935)
     - 0.822 to 1.118 (mean 0.964)
     - 0.764 to 0.914

The means of the two trees lie within 0.02 ns at every corner (``clk_core`` later by 0.002,
0.017 and 0.013 ns at ss, tt and ff). The largest clock pin slew is 0.242 ns at ss and 0.146 ns
at tt. The port budgets are the 80 MHz block's (section Port budgets), counted from the mean
clock arrival at the derivative's registers, which lies within 0.09 ns of the base's at each
corner (``clk_core`` 0.083 ns and ``clk_cfg`` 0.069 ns earlier at ss). The derivative reads the
base's metal description, so its spare clusters and the cells
that version 2's change taps are the base's, by name; a metal revision of the derivative would
still need its own routed change.

Open items
----------

Chip-level timing on these views has not been run. The block holds 86 clusters of spare cells
(``spare_c*``, each with a tie cell ``spare_tie_c*``) and 1,400 pF of decap cells
(``decap_*``) for later fixes; a metal-only change finds them by those names (*keighley-trc plan*, sections
Decoupling cells and Spare cells). The metal revision uses 21 of the 688 spares. The Liberty views are OpenROAD timing
models of the routed block, whose arcs were not compared with flat timing of the block at a
top level. The SRAM macros have a typical Liberty view only, so every figure that rests on
their timing is an estimate.

When you merge the GDS, check that each pin shape is on the metal drawing layer as well as
the pin layer, so that chip wires reach it, and give each input pin of the LEF an antenna
gate area, since the abstract has none and an abstract without one lets the chip's router
pass antenna faults that appear in the merged GDS.
