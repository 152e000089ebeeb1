keighley-trc integration notes
==============================

keighley-trc is delivered as one hard block, ``keighley_trc``, in sky130hd. It is a tall
rectangle of about 1,590 x 3,830 um (core, estimate until RTL freeze) with eight SRAM macros
along its east edge. Its long west edge faces the DSP core and carries the observation bus
and the debug outputs. The configuration port, interrupt, cross-trigger, clocks, resets and
scan ports are on the south edge. The block comes in two revisions, 80 MHz and 83.2 MHz. The
second is a timing ECO of the first with the same outline, pins, macros, power grid and
clock tree, so one chip floorplan serves both.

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
     - West, met3, bit order along the middle 800 um
     - ``clk_core``
   * - ``core_halt``, ``core_trig``
     - out
     - West, met3, beside ``core_obs``
     - ``clk_core``
   * - ``s_axi_*`` (AXI4-Lite, 32-bit data, 16-bit address)
     - in, out
     - South, met2
     - ``clk_cfg``
   * - ``irq``, ``xtrig_out``
     - out
     - South, met2
     - ``clk_cfg``
   * - ``xtrig_in``
     - in
     - South, met2
     - ``clk_cfg``
   * - ``clk_core``, ``clk_cfg``
     - in
     - South, met2
     -
   * - ``rst_core_n``, ``rst_cfg_n``
     - in
     - South, met2
     - asynchronous
   * - ``scan_en``, ``scan_mode``, ``scan_in[15:0]``, ``scan_out[15:0]``
     - in, out
     - South, met2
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
     - 4 ``clk_cfg`` cycles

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
   * - Whole block at 80 MHz, full trace rate
     - About 60 mW (estimate)
   * - Static IR drop allowed inside the block
     - 3% of the supply on each rail

The 3% is measured from the strap ends inward. The drop in the chip's grid up to those
ends adds to it, so the chip's own drop limit must leave the block its 3%.

Hand-off views
--------------

The Makefile builds the views below from a clean checkout, for each revision.

.. list-table::
   :header-rows: 1

   * - View
     - Content
   * - GDS
     - Full layout with the SRAM macros
   * - LEF
     - Outline, pins and routing obstructions
   * - Liberty
     - One timing view per corner (``ss_100C_1v60``, ``tt_025C_1v80``, ``ff_n40C_1v95``)
   * - Netlist
     - Routed gate-level Verilog with the scan chains
   * - SPEF
     - Extracted parasitics of the routed block, one file per RC corner (max, nominal,
       min)
   * - SDC
     - The block's constraints for ``func`` and ``shift``

Open items
----------

The block is not yet signed off, and no layout run has been made. Every figure in these
notes is the plan's, and those that rest on an estimate are marked. Measured figures will
come from the runs recorded in runs/ and will replace them here.

The outline width is set at RTL freeze, once the first synthesis fixes ``NUM_COMPARATORS``
(4 to 12). The edges, pin order and supply pins will not change with it.

When the views are first built, check two points that the tools do not: that the GDS has each
pin shape on the metal drawing layer as well as the pin layer, so that chip wires reach it,
and that the LEF gives each input pin an antenna gate area, since an abstract without one
lets the chip's router pass antenna faults that appear in the merged GDS.
