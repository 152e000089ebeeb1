keighley-trc plan
=================

keighley-trc is the trace unit of the eight-slot VLIW DSP core. It registers the core's
160-bit observation bus in each ``clk_core`` cycle, and a trigger of masked comparators,
event counters and a four-state sequencer decides which bundles are traced and when the core
is asked to halt. Each traced bundle becomes one record with a cycle delta, the records are
packed into 128-bit words, and the words are written into a 16 KB buffer of eight SRAM
macros. Software configures the unit and reads the buffer back over AXI4-Lite. What you see
at the ports and registers is specified in *keighley-trc interface*, and the modules and
their signals in *keighley-trc units*.

The block is one flat sky130hd level, ``keighley_trc``. It is signed off at 80 MHz, and the
routed database is then taken to 83.2 MHz by timing ECO for the next stepping of the core.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Base period
     - After ECO
     - Logic
   * - ``clk_core``
     - 12.5 ns (80 MHz)
     - 12.02 ns (83.2 MHz)
     - Capture, trigger, encoder, packer, buffer and both SRAM ports
   * - ``clk_cfg``
     - 25 ns
     - 24.04 ns
     - AXI4-Lite slave, register banks, ``irq``, ``xtrig_in``, ``xtrig_out``

``clk_cfg`` is ``clk_core`` divided by two outside the block, and each of its rising edges
coincides with a rising edge of ``clk_core``. The clocks are synchronous and are timed
together, with no clock groups. Every constraint file derives the ``clk_cfg`` period as twice
the ``clk_core`` period from one variable, so the ECO moves both. A path between the domains
is timed over one ``clk_core`` period, from a launch edge to the next edge of the capturing
clock, and needs no multicycle exception. The chip may skew the two clock ports by up to
0.1 ns in either direction, and each path between the clocks carries that 0.1 ns on top of
its uncertainty (see `Timing budgets`_).

A signal between the domains leaves a flip-flop or a register bank. An event from the core
domain is held for two ``clk_core`` cycles, which always span one ``clk_cfg`` edge, so
``clk_cfg`` samples it once. The readback uses a four-phase handshake. Neither needs to know
on which ``clk_core`` edge ``clk_cfg`` rises. The two trees are balanced against each other,
and a project script measures the skew between their sinks. Clock gates
(``sky130_fd_sc_hd__sdlclkp`` behind a wrapper) sit on the comparator banks, the register
banks and the SRAM port clocks.

.. list-table::
   :header-rows: 1

   * - Mode
     - ``scan_mode``, ``scan_en``
     - Clocks
     - Setup uncertainty
   * - ``func``
     - 0, 0
     - As above
     - 0.375 ns (``clk_core``), 0.75 ns (``clk_cfg``)
   * - ``shift``
     - 1, 1
     - Both ports 50 ns (20 MHz), in phase
     - 1.5 ns

Setup uncertainty is 3% of the period and hold uncertainty is 50 ps in both modes.

Resets
------

``rst_core_n`` resets the ``clk_core`` domain and ``rst_cfg_n`` the ``clk_cfg`` domain. Each
pin enters its domain through a synchronizer of two flip-flops with no asynchronous clear, so
both the assertion and the release of a reset act at a clock edge. Every other register is
cleared synchronously by the synchronizer's output, and clock gates are held open while
their domain is in reset so that the clear reaches all registers. The clock must therefore
run during reset. The minimum lengths (8 ``clk_core`` cycles and 5 ``clk_cfg`` cycles) and
the behaviour of each domain during a reset of the other are given in *keighley-trc
interface*, section Clocks and resets.

An earlier plan asserted the synchronizer outputs asynchronously. That was changed because a
clear asserted at an arbitrary time reaches the D inputs of the registers that feed the other
domain inside their setup window, and the other domain can then sample a half-cleared value.
With fully synchronous synchronizers each clear is an ordinary timed path.

The path from each reset pin to the first flip-flop of its synchronizer is bounded by a
``set_max_delay`` of one period of its own clock that ignores clock latency, and its hold
check is cut. These are
the only asynchronous inputs of the block. In ``scan_mode`` each synchronizer is bypassed and
its pin drives the clears directly, so that a tester controls them.

Trigger pipeline and halt latency
---------------------------------

A bundle at the pins in cycle 0 moves through the registers below. The debugger's skid
allowance limits the halt to 5 cycles after the matching bundle reaches the pins.

.. list-table::
   :header-rows: 1

   * - End of cycle
     - Registers loaded
   * - 0
     - Two capture copies at the pins, one for the trigger and one for the encoder
   * - 1
     - Comparator hits, bundle summary (any issue, any stall)
   * - 2
     - Counters, sequencer state and the bundle's trace flags
   * - 3
     - ``core_halt`` and ``core_trig``

``core_halt`` is therefore at the pins in cycle 4, one cycle inside the limit. The sequencer
decides on each counter's next value (the count plus this cycle's event, against the limit),
not on a registered limit flag, so a halt through a counter has the same latency as one
through a comparator. A cross-trigger event from ``xtrig_in`` enters the sequencer stage in
the first ``clk_core`` cycle after the ``clk_cfg`` edge that samples it.

The encoder holds the bundle for two cycles inside itself so that in cycle 3 it meets the
sequencer's flags for the same bundle. The bundle that starts capture is then the first
traced, and the one that stops it the last.

Records and throughput
----------------------

The record format is given in *keighley-trc interface*, section Record stream. Its longest
form is the sum of all fields:

.. list-table::
   :header-rows: 1

   * - Field
     - Bits
   * - Header
     - 8
   * - Delta
     - 32
   * - Timestamp
     - 48
   * - PC
     - 32
   * - Issue and retire masks
     - 16
   * - Operation classes, eight slots
     - 96
   * - Stall reason
     - 16
   * - Total
     - 248

The record bus between encoder and packer is 248 bits wide. The bound is loose, because a
delta never needs more than 16 bits inside a capture (a record is forced every 4,096
cycles), so the longest record in a capture is 232 bits. The argument below holds for any
record of 248 bits or less.

Let p (0 to 127) be the fill position of the partial word. A record of length L ends at bit
p + L of the stream window that starts with the partial word. Since p + L is at most
127 + 248 = 375, which is less than 3 x 128 = 384, at most two words complete in one cycle.
Two consecutive words go to different banks, because the bank is bit 0 of the word address,
and each bank's write port takes one word a cycle. The packer can therefore accept one
record in every cycle, and the core does not stall. A record is lost only in stop mode,
when the buffer is full.

The buffer holds 1,024 x 128 = 131,072 bits, about 655 cycles of 200-bit records. That is why
the first record after a start and the stop record carry a timestamp in addition to the one
in every 4,096th cycle.

The throughput figure ``records_per_cycle`` is measured by the testbench's sustained
full-rate run in ring mode. It counts the captured cycles whose record the packer accepted,
alone or folded into a run record, over all captured cycles, and must be at least 1.0. The
same run compares every word written with the reference model.

Packer
------

The only one-cycle recurrence that matters is the fill position:

.. code-block:: text

   p' = (p + L) mod 128
   n  = (p + L) div 128      (words completed, 0 to 2)

L comes from the encoder's output register, so the loop is an 8-bit adder and a 7-bit
register. The word address counter adds n in the same cycle and is shorter still.

The shift of each record by p is feed-forward. The record and the value of p that belongs
to it are registered together into the shifter stage, a barrel shifter of seven levels with
a 376-bit output. Each select bit of a level drives up to 376 muxes, so the pointer register
of that stage is kept in four copies per bit, each driving about 100 selects.

The merge stage ORs the shifted record into the partial word and keeps one of three 128-bit
slices as the new partial word, selected by the registered n. This is one level of logic.
Completed words leave in an even and an odd lane by word address parity. Each lane register
holds 128 data bits, the row address and a valid bit, and is registered again beside its
macros, so the 128-bit buses cross the floorplan in a full cycle.

When capture stops, the packer fills the partial word with zeros and writes it. It counts
the records that it could not take, and that count must stay zero except in stop mode.

The packer decides whether a record fits on the ``STOP_WHEN_FULL`` that it loads at
``arm``, not on the setting itself. A reset of the configuration domain alone clears the
setting at the same edge as ``ENABLE``, three cycles before the flush that it starts brings
the last record to the packer, and that record must still be dropped whole if it does not
fit.

Buffer memories
---------------

The buffer uses eight ``sky130_sram_2kbyte_1rw1r_32x512_8`` macros (512 x 32 bits,
683.10 x 416.54 um), which have a typical Liberty view only. Figures that rest on that view
are estimates, and sign-off derates the macros by 10% instead of 5%.

Bank b holds the words whose address has bit 0 equal to b. Each bank is four macros side by
side, and slice k holds bits 32k+31 to 32k of a word. Word w is in bank w[0], row w[9:1].

.. list-table::
   :header-rows: 1

   * - Port
     - Use
     - Clock
   * - 0 (read-write)
     - Writes only, the whole 32-bit slice (``wmask0`` all ones). ``dout0`` is unused.
     - ``clk_core``, gated to run only in cycles that write the bank
   * - 1 (read)
     - Readback
     - ``clk_core``, gated to run only for a readback

The Liberty charges 13.8 pJ on each edge of a port clock, rising and falling, whether or
not the port is selected. A free-running clock would cost 2 x 13.8 pJ x 80 MHz = 2.2 mW per
port, or 4.4 mW per macro. With the gates, port 0 runs only in cycles that write its bank
and port 1 is idle during capture, so a macro draws at most about 2.2 mW at 80 MHz and
2.3 mW at 83.2 MHz (typical model). This is inside the 2.5 mW per macro that the IR analysis
takes.

The address and mask pins (``addr0``, ``addr1``, ``wmask0``) carry a 0.04 ns maximum
transition that no sky130hd cell meets at the slow corner. A ``buf_16`` gives about
0.046 ns into the bare pin. The flow therefore reads a run-time copy of the macro Liberty
in which the limit on those pins is 0.15 ns, so that repair places a buffer within about
50 um of each pin (about 0.06 ns at the slow corner, an estimate). OpenSTA takes no
maximum transition on a single pin, so the SDC cannot carry that limit. Sign-off lists the
pins as macro pins with this reason and holds them to the SDC's limit of 1.5 ns, and the
tighter 0.15 ns is kept by the flow alone.

The read data (``dout1``) change after the falling edge of ``clk1``, 0.38 to 0.53 ns after
it in the typical view. They are registered at the next rising edge, so readback is a
half-cycle path (see `Timing budgets`_). ``dout1`` allows only 27.6 fF, so each bit's read
register or buffer is placed within about 100 um of its pin.

A readback moves from ``clk_cfg`` to ``clk_core`` as a level request, is issued on port 1 and
returns with a four-phase handshake (*keighley-trc units*, section Signals between units). A
read of the word that port 0 writes in the same cycle is issued one cycle later, because the
macro gives no defined read data for a row written in the same cycle.

Boundary table
--------------

After a wrap, a decoder needs a record boundary to start from. The buffer keeps 64 entries,
one for each group of 16 words. Entry g is cleared when the stream first places bits in word
16g, and is set by the first record that then starts anywhere in the group. It holds a valid
bit, the word index inside the group (4 bits) and the bit offset in that word (7 bits), which
are 12 bits and 768 flip-flops in all. The register view adds the group number to give the
full word address.

Because an entry records a start in any of its 16 words, a steady loop whose records never
start in a group's first word still leaves a valid entry in every group that holds a record
start. The decoding rule is given in *keighley-trc interface*, section Buffer.

Size
----

The first estimate, in cells after synthesis with eight comparators, is:

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells
   * - Capture
     - 400
   * - Comparators (8)
     - 6,000
   * - Counters and sequencer
     - 1,500
   * - Encoder
     - 3,000
   * - Packer
     - 6,000
   * - Buffer and boundary table
     - 2,000
   * - AXI slave and registers
     - 3,000
   * - Total
     - about 22,000

The planned size is 34,000 cells. ``NUM_COMPARATORS`` (4 to 12) is the only sizing
parameter, and it is set after the first synthesis to the value that comes nearest to
34,000. At about 750 cells per comparator, 12 comparators would give about 25,000 cells by
this estimate. If the first synthesis also falls short at 12, the planned size is corrected
in this plan, and no logic is added to reach it. Throughput does not depend on the
comparator count.

The first synthesis gave 18,768 cells at 8 comparators and 22,801 at 12 (520 cells per
comparator; runs/, record 01). ``NUM_COMPARATORS`` is therefore 12, and the planned size is
corrected to about 23,000 cells after synthesis. The area rests on the comparators (5,193
cells), the packer (4,338), the encoder (2,811) and the register banks (2,782).

The specification's ``cells`` setting is 46,000, twice the corrected planned size, because
synthesis settings alone move the count by half. Sign-off allows the synthesized netlist 1.5
times that setting.

Floorplan
---------

The core is a rectangle taller than wide. Its long west edge faces the DSP core, and the
eight macros form one column along the east edge.

Core height
  The column sets the height. Eight macros, seven channels of 55 um between them and a
  margin of 55 um at each end give 8 x 416.54 + 7 x 55 + 2 x 55 = 3,827 um. Rounded to
  whole rows, the core is about 3,830 um tall.

Core width
  At RTL freeze the outline is set for 45% utilization, counting standard cells, taps and
  macros over the core area. The macros cover 8 x 683.10 x 416.54 um = 2.28 mm2. With the
  planned 0.45 mm2 of cells, the core is (0.45 + 2.28) / 0.45 = 6.07 mm2, and with the
  3,830 um height it is about 1,590 um wide. The width is recomputed from the cell area
  measured at the first global placement of the frozen netlist, and the die area then
  becomes a goal in the limits.

  The frozen core is 1,509.72 x 3,813.44 um (5.757 mm2) and the die 1,529.96 x 3,835.20 um
  (5.868 mm2). Utilization is given under two definitions, both measured by the floorplan
  check (``scripts/check_floorplan.tcl``), on the stitched placement of the frozen netlist
  (after global placement, repair and legalization) and on the routed block without its fill
  cells (runs/, record 07):

  .. list-table::
     :header-rows: 1

     * - Definition
       - Placed
       - Routed
     * - Standard cells, taps and macros over the core area (the specification's 45%)
       - 45.5%
       - 45.8%
     * - Standard cells and taps over the core less the macros and their 2 um halos
       - 10.0% (0.345 of 3.446 mm2)
       - 10.4% (0.358 of 3.446 mm2)

  The first figure is the one that the outline was set for. The macros take 2.28 of the
  5.76 mm2, so the standard cells fill about a tenth of the area left to them. The column
  sets the height and the macros most of the width, so the outline is kept.

Macro column
  The macros are placed in R0 from south to north in the order below, with their east edges
  30 um inside the core's east edge and their west edges at x of about 877 um. The two
  macros of each slice are neighbours, so the bank select for a readback sits in the channel
  between them, and both lanes run the full height of the column with equal length.

  .. list-table::
     :header-rows: 1

     * - Position from south
       - Bank, slice
       - Lower edge y (um, about)
     * - 0
       - 0, 0
       - 55
     * - 1
       - 1, 0
       - 527
     * - 2
       - 0, 1
       - 998
     * - 3
       - 1, 1
       - 1,470
     * - 4
       - 0, 2
       - 1,941
     * - 5
       - 1, 2
       - 2,413
     * - 6
       - 0, 3
       - 2,884
     * - 7
       - 1, 3
       - 3,356

Why R0 and the channels
  In R0, port 0's clock, chip select, write enable and ``addr0[8:2]`` leave the macro's west
  edge and face the logic. ``din0``, ``wmask0``, ``addr0[1:0]`` and ``addr1[8:7]`` leave its
  south edge, ``dout1``, ``clk1`` and ``addr1[1:0]`` its north edge, and ``addr1[6:2]`` and
  ``csb1`` its east edge. The ``dout1`` pins lie 143 to 531 um from the macro's west edge and
  ``clk1`` is 654 um from it. A register west of the column would put up to 530 um of wire on
  a ``dout1`` pin (about 45 to 90 fF against its 27.6 fF limit) and over 650 um between the
  ``clk1`` pin and its last buffer, which would break the 150 ps clock pin slew. Every channel,
  both end margins and a strip of 30 um east of the column therefore hold cell rows with taps
  and met4 straps. A channel holds the write registers and pin buffers of the macro above it,
  the read registers of the macro below it, and the port-1 clock gate and address buffers of
  both. The 55 um (20 rows) leave room for the roughly 80 horizontal nets that each channel
  carries (estimate) on met1 and met3. Rows narrower than 14 um beside a macro get no taps,
  which is why the east strip is 30 um.

Logic placement
  The capture flops are placed within 50 um of their pins. Comparators and the sequencer sit
  beside the capture band, the encoder and packer between it and the column at mid-height,
  and the AXI slave and register banks at the south, near their pins. The lanes run north
  and south on met2 and met4 west of the column and turn east into the channels.

Pins
  ``core_obs`` is placed in bit order on met3 along the middle 800 um of the west edge
  (y from about 1,518 to 2,318 um), with ``core_halt`` and ``core_trig`` beside it, at a
  pitch of 5 um. ``VPWR`` and ``VGND`` are the met5 strap ends on the west and east edges.
  The other ports stand in groups, each spread evenly over its own span on a routing track.
  Spans on the south edge are given in um from the die's west edge, and every one lies west
  of the column, which starts at 806.6 um.

  .. list-table::
     :header-rows: 1

     * - Group
       - Ports, in order
       - Edge, layer
       - Span (um)
     * - Clocks
       - ``clk_core``, ``rst_core_n``, ``clk_cfg``, ``rst_cfg_n`` (north to south)
       - West, met3
       - y 1,497.3 to 1,512.5, just below ``core_obs[0]``
     * - Scan
       - ``scan_en``, ``scan_mode``, then ``scan_in[k]`` and ``scan_out[k]`` for k = 0 to 15
       - South, met2
       - x 30 to 400
     * - Events
       - ``xtrig_in``, ``xtrig_out``, ``irq``
       - South, met2
       - x 440 to 460
     * - AXI
       - AW, W, B, AR, R channels, each bus in bit order
       - South, met2
       - x 470 to 780

  The AXI span is centred on the AXI flip-flops of the run-03 placement, which lay between
  x 470 and 790 um, and the event pins sit beside it, next to their flip-flops at x 470 to
  530 um. The scan chains are cut into strips by x and numbered from west to east when they
  are stitched, so the scan ports follow the strips in chain order. The clock ports were put
  beside the observation bus, where the DSP core's clock comes from, after both positions
  were built to the end of the tree stage (runs/, record 06). The floorplan check holds every
  port to its group's edge, layer, span and order.

Routing
  Signals use met1 to met5, and the routing top layer is met5. The macros block met1 to
  met4, so only met5 crosses them.

Power grid and IR drop
----------------------

The grid has met1 rails along the rows, met4 vertical straps (1.6 um wide at a 27.14 um
pitch) over all row regions, including the channels, margins and east strip, and met5
horizontal straps (1.6 um at a 27.2 um pitch) over the whole core. The met5 straps drop to
the macros' met4 ``vccd1`` and ``vssd1`` pins. The block's supply pins are the met5 strap
ends on the west and east edges, and the IR analysis is fed there alone.

Each macro is taken at 2.5 mW at full trace rate, which sign-off adds to what the workload's
activity gives. The static drop must stay within 3% of the supply on each rail, about 48 mV
at 1.60 V.

An estimate of the drop follows. The macros draw 20 mW and the logic about 40 mW (about
6,000 flip-flops at roughly 3 uW of clock pin power each, plus the tree and data), so the
block draws about 38 mA at 1.60 V. Each net has about 70 met5 straps of 28 ohm end to end
(0.0285 ohm/sq x 1,590 um / 1.6 um), so a strap carries about 0.54 mA. A strap fed from both
ends and loaded evenly drops I x R / 8, about 2 mV, and the met4 straps, vias and rails add a
few millivolts. The drop is therefore about a tenth of the limit. The macros sit next to the
east feed, which helps further.

Clock trees
-----------

Release 1.0 built both trees with the tree builder's stock settings and a skew bound alone.
Its trees had 710 buffers in up to nine levels, a mean insertion delay of 3.45 ns (``clk_core``)
and 3.40 ns (``clk_cfg``) at ss, and drew 8.45 mW at the workload (runs/, record 09). Because
the port budgets count from the mean arrival at the registers, the chip has to match that
delay at every corner, and the spread of 2.2 ns between ss and ff is what its own tree must
track. From release 1.1 the trees are built by the project's own script to the plan below.

Sinks
  The sinks, from the stitched placement of the frozen netlist, are listed below. The spare
  flip-flops are those of *Spare cells*. The registers lie in a region of about 800 x 1,400 um
  west of the column (x 10 to 800 um, y 1,080 to 2,500 um), in the channels between the
  macros (read and write registers), and along a strip to the AXI pins at the south edge
  (x 500 to 780 um).

  .. list-table::
     :header-rows: 1

     * - Clock
       - Registers on the root net
       - Bank clock gates (registers behind them)
       - SRAM clock gates
     * - ``clk_core``
       - 3,587, and about 60 spare flip-flops
       - 1 (12 comparator registers)
       - 16, one beside each ``clk0`` and ``clk1`` pin
     * - ``clk_cfg``
       - 283, and about 30 spare flip-flops
       - 56 (32 registers each, over up to 450 um)
       - none

  The write gates stand west of each macro at x 793 um, and the read gates in the channel
  above each macro at x 1,460 um. They span y 114 to 3,775 um, 3.7 mm of column.

Structure
  Every register is reached through five stages from the port, gated or not. A span is the
  longer side of a cluster's bounding box.

  .. list-table::
     :header-rows: 1

     * - Stage
       - Cell
       - Drives
       - Limits
     * - Root
       - ``clkbuf_16`` at the clock port
       - trunk buffers
       - all of them
     * - Trunk
       - ``clkbuf_16``, drawn 80% of the way from its branches to the root
       - branch buffers
       - at most 4, within 1,500 um
     * - Branch
       - ``clkbuf_16``
       - twig buffers, bank clock gates and SRAM clock gates
       - at most 6, within 700 um
     * - Twig, or bank clock gate
       - ``clkbuf_16``, or a copy of the gate as ``sdlclkp_4``
       - leaf buffers
       - at most 8 leaves within 350 um, or 3 leaves of one bank
     * - Leaf
       - ``clkbuf_16`` above 12 registers, ``clkbuf_8`` up to 12
       - registers, spare flip-flops
       - at most 12 registers within 140 um, or 20 registers within 200 um behind a bank gate

  Each stage's loads are cut into clusters across the longer side of their bounding box, in
  the ratio of the clusters needed on either side, until every cluster meets the stage's
  count and span, and the stage's buffer is placed at the cluster's centroid. A stage with one
  cluster still gets its buffer, so the depth stays five. The registers of a bank are cut into
  leaves of their own, and the bank's clock gate is copied for every three of those leaves.
  Each copy shares the gate's enable and test enable, and stands in for a twig, so a gated
  subtree adds no stage. A gate drives leaf buffers and never registers, because its output
  stage gave up to 266 ps of slew at tt on 10 registers in a trial (runs/, record 10). A bank's
  leaf spans at most 200 um, because a ``clkbuf_16`` leaf of 16 registers over 228 um reached
  165 ps at tt after routing (runs/, record 30). The SRAM
  clock gates stay in the 1.0 position beside their pins, because a gate west of the column
  would put 650 um of wire on a ``clk1`` pin, and hang on branches, so each SRAM clock pin is
  four stages and its gate from the port and is clocked a little before the registers, which
  helps hold at the SRAM inputs and the half-cycle read path. North of the logic the SRAM
  gates of one side lie about 470 um apart, so a branch span under that gives each of them a
  branch of its own. Trunks stand near the root, so
  the root net stays short and each long way to a distant group of branches is a net of its
  own. Spare flip-flops sit on the root net of their clock before the tree is built and so
  join ungated leaves.

Balance
  The clusters differ in load and distance, so the tree is balanced in three places. After it
  is built, each stage is sized from the trunks down: each buffer takes the size among
  ``clkbuf_4``, ``clkbuf_8`` and ``clkbuf_16``, and each bank gate between ``sdlclkp_2`` and
  ``sdlclkp_4``, that brings the mean late arrival of the registers below it closest to that of
  its clock at ss. A leaf of more than 12 registers stays ``clkbuf_16``, and only a leaf of at
  most 2 may take ``clkbuf_4``, which keeps the clock pin slew under 150 ps at tt. No size but
  the largest may leave a register clock pin over 0.24 ns of slew at ss, about 0.14 ns at tt,
  since a resize in the first repair round once gave 154 ps at tt behind a small leaf (runs/,
  record 14). A twig or leaf whose registers still arrive over 0.1 ns early gets a pad buffer
  in front of it, sized toward the mean, where that brings it closer. The earlier tree is then delayed at its root by
  balance buffers while each brings the means at least 10 ps closer. The global route stage sizes
  the stages and the balance buffers again on the global routes, and the first repair round after
  detailed routing does so once more on the parasitics extracted as sign-off extracts them. A
  resize moves a tree by a few tens of ps only, so where the means still lie more than 0.08 ns
  apart at ss that round adds one more balance buffer at the earlier tree's port. Every
  tree cell is dont_touch, so timing repair keeps the sizes.

Estimate
  At ss a ``clkbuf_16`` takes about 0.33 ns plus 0.7 ns for each pF of load, from the stage
  delays of the 1.0 tree (0.41 to 0.54 ns). Clock wires on met3 to met5 are taken at
  0.15 fF/um. A leaf carries up to 20 clock pins of about 1.7 fF and about 300 um of wire
  (0.08 pF), a twig 8 leaf inputs and about 600 um (0.15 pF), a branch 6 twigs and 1,500 um
  (0.27 pF), a trunk 3 branches and 2,000 um (0.33 pF), and the root up to four trunks close
  by (0.1 pF).

  .. list-table::
     :header-rows: 1

     * - Figure
       - Estimate
       - Target
       - Release 1.0
     * - Mean insertion delay at ss, both clocks
       - 0.07 (port) + 0.40 + 0.56 + 0.52 + 0.44 + 0.39 = 2.38 ns before balancing
       - at most 2.5 ns
       - 3.45 and 3.40 ns
     * - Tree buffers
       - about 240 register leaves and 150 bank leaves at 15 registers a leaf, 55 twigs,
         30 branches, 10 trunks, 2 roots and 30 pads, about 520
       - at most 450
       - 710
     * - Tree power at the workload
       - 9 to 10 mW
       - at most 6.5 mW
       - 8.45 mW
     * - Skew within each clock at ss
       - about 0.3 ns before routing
       - no worse than 0.315 ns
       - 0.315 ns
     * - Mean arrivals of the two trees
       - within 0.1 ns at every corner
       - within 0.1 ns
       - within 0.07 ns
     * - Hold buffers
       - under 270
       - at most 270
       - 270

  The buffer and power targets are out of reach with this structure. A leaf may carry at most about 20
  registers as ``clkbuf_16``, or 12 as ``clkbuf_8``, before the clock pin slew passes 150 ps
  at tt, and the cut leaves average about 15 registers, so the leaves alone are about 390
  with the banks' own. A bank gate cannot stand in for a leaf, since its output gave up to
  266 ps on 10 registers. That puts the count near 520, against 450. The power is the switched
  capacitance of each clock at its rate: at 1.8 V and 80 MHz, ``clk_core`` switches about
  6.2 pF of clock pins and 10 to 12 pF of leaf, twig and upper wire and buffer inputs, about
  4.5 mW, and the ``clkbuf_16`` leaves add about 14 uW of internal power each at 80 MHz, about
  3.5 mW for ``clk_core``. ``clk_cfg`` runs at 40 MHz with most of its registers behind gates
  that are closed in the workload and adds about 1 mW. That is 9 to 10 mW, against 6.5 mW;
  only ``clkbuf_8`` leaves of at most 12 registers would bring it down, at about 100 more
  leaves, which the buffer target forbids. Both trees have the same stages, so the balance
  buffers at the roots only trim the difference.

  Sign-off's per-instance power table of release 1.1 (runs/, record 17) bears this out. The
  527 tree buffers draw 10.44 mW, 6.10 mW of it switching their output nets and 4.34 mW inside
  the buffers. The 236 leaves of ``clk_core`` take 6.05 mW (3.15 mW switching the register
  clock pins and leaf wires, 2.90 mW inside the leaf buffers), its upper stages 3.42 mW, and
  the whole ``clk_cfg`` tree, whose bank gates are mostly closed in the workload, 0.96 mW. The
  ``clk_core`` leaves alone come within 0.5 mW of the 6.5 mW target.

  The built trees (runs/, record 10) show that the delay and skew targets also pull against
  each other on this floorplan. The latest registers sit in the strip east of the column and in
  the far channels, 1.5 mm and more from the root, and arrive at about 2.95 ns at ss however the
  stages are sized. Holding the skew to 0.315 ns means delaying every other register to within
  0.315 ns of them, which puts the mean near 2.8 ns; leaving the near registers early gave a mean
  of 2.54 and 2.45 ns with 0.63 and 0.96 ns of skew (build 3). The kept build balances toward the
  mean and ends at 2.64 and 2.59 ns with 0.51 and 0.45 ns of skew. The hold buffers follow the
  skew and the capture band: 107 of 509 chains start at ``core_obs`` inputs.

  Clocking the capture band early attacks those chains. With leaves and twigs of its own, fed
  straight from the trunks and balanced toward 0.2 ns before the mean, the band arrived 0.115 ns
  early at ss, the hold buffers fell to 322 and the skew to 0.42 and 0.44 ns, but the means rose
  to 2.79 and 2.81 ns, the tree buffers to 584 and the tree power to 10.85 mW, with 65 pad
  buffers in ``clk_core`` instead of 14 (runs/, record 14). That trades the delay, buffer
  and power targets for the skew and hold targets, so the trees stay as built above.

  A probe of the stock builder on the 1.0 stitched placement, with the SRAM gates left out,
  gave mean insertion delays of 2.6 to 4.8 ns at ss with wires estimated from the placement.
  Its top levels drove one or two buffers each over the whole span of the sinks, and its bank
  clock gates fed two more levels of their own. None of its settings for cluster size, cluster
  span and buffer distance reached the target, so the project's script builds the trees.

Timing around the tree
  The SRAM read data leaves the macro after the falling edge, so the read path has half a
  period, 5.64 ns at 12.02 ns (5.875 ns at 12.5 ns), against an access of 0.58 ns with its
  derate. The SRAM clock pins arrive slightly before the registers, so the read data leave
  earlier and that budget grows. Hold at the SRAM inputs is a register-to-pin path that shares
  only a branch or trunk with the SRAM gate, and the earlier SRAM clock adds to its margin; the
  flow repairs what is left with the 0.05 ns margin on extracted parasitics, in both modes. Ports are timed from the mean arrival, and sign-off holds every
  register on a port path within 500 ps of the mean (the block has macros), which the skew
  target keeps well inside. The tree is frozen in the ECO, so what the base leaves stands at
  12.02 ns. A buffer stage is about 2.7 times slower at ss than at ff, but the wire delay
  changes far less, so the ff insertion delay and the spread from ss to ff that a chip-level
  tree must track are measured, not scaled, and given in *keighley-trc integration*.

Decoupling cells
----------------

The rows hold no decoupling cells in release 1.0, so the only charge near the cells within a
cycle is the cells' own and that of the grid. From release 1.1 decap cells are placed after
global routing and before detailed routing.

Size
  Sign-off's power check gives 38.4 mW for the standard cells at the workload, about 150 pF
  switched per cycle at 1.8 V and 80 MHz, or 270 pC. The clock tree and the flip-flops are 60%
  of that power, and they switch within about a nanosecond of the clock edge, before the grid
  can deliver charge from the supply pins. The eight SRAM macros draw 25.6 mW at the workload
  (runs/, record 13), about 99 pF a cycle, most of it in the access that follows their clock
  edge, and half of it is counted at the edge. With the local droop held to 10% of the supply,
  the decap must hold (0.6 x 150 pF + 0.5 x 99 pF) x 1.8 V / 0.18 V = 1,400 pF. Each cell's
  capacitance is its gate area (poly over diffusion in the kit's layout) times 8.32 fF/um2,
  the oxide capacitance of the 4.148 nm gate oxide of the 1.8 V devices: 55.9 fF for
  ``decap_12``, 34.1 for ``decap_8``, 23.3 for ``decap_6``, 12.4 for ``decap_4`` and 7.0 for
  ``decap_3``. 1,400 pF is about 25,000 ``decap_12``, or 0.37 mm2, an eighth of the free
  sites. Only ``decap_12``, ``decap_8`` and ``decap_6`` are used, because the smaller ones add
  cells, and so DRC and LVS time, for little capacitance.

  Release 1.1 was first built with 750 pF, from half the cells' charge alone. The larger
  figure takes in the share of the tree and the flip-flops and the macros' own charge.

Placement
  The rows are cut into bins of 50 x 50 um. The capacitance is shared among the bins in
  proportion to their standard-cell area, which stands in for the charge switched there,
  and the free sites within 10 um of every non-leaf clock buffer and of every SRAM clock gate
  take decap first. No bin takes decap on more than 60% of the sites that its cells leave
  free, so at least 40% of the free sites in every bin, the channels included, stay plain fill
  for later ECO cells. Cells are named ``decap_*`` so that the ECO can find them.

Cost
  The kit's Liberty gives each decap cell 3.0 to 3.8 pW of leakage at ss and 3.2 pW at tt, so
  about 30,000 cells add about 100 nW. That figure leaves out the gate-oxide leakage, which the
  Liberty does not model. The decap adds devices but no nets, so DRC and LVS take somewhat
  longer, and both must stay within 1.5 times the run times of release 1.0 (1,301 s and
  775 s). The utilization figures leave decap and fill out.

Spare cells
-----------

Clusters of spare cells let a metal-only change build a small fix. Each cluster holds one of
each of ``nand2_2``, ``nor2_2``, ``inv_2``, ``buf_2``, ``mux2_1``, ``and2_2``, ``or2_2`` and a
scan flip-flop with reset (``sdfrtp_1``), and a ``conb_1`` tie cell. The spares are named
``spare_cNNN_KIND`` (for example ``spare_c007_mux2``) and the tie ``spare_tie_cNNN``, so that a
later change finds them by pattern.

Every input of a combinational spare is tied low. The flip-flop has D, SCD and SCE tied low,
RESET_B tied high and Q unloaded. It is clocked by the clock of the registers around it and
joins their leaf, and it is on no scan chain. It is not marked dont_touch, because the tree
builder and the repair steps would then skip its clock pin, and the combinational spares and
tie cells are.

The clusters sit at the centres of the squares of a 130 um grid, anchored at the core's
lower-left corner, that hold at least one register, so that every register lies within
92 um of a cluster (the rule is 100 um). A centre that falls on a macro or its halo moves to
the nearest free place outside it. The register map of the 1.0 placement gives 94 such
squares, more than the 60 to 80 of a count over the main region alone, because the channels
between the macros hold registers too. 94 clusters of nine cells are 846 cells, about 3% of
the placed cells, and add about 7,600 um2. The clusters are placed after the chains are
stitched and before the trees are built, only the new cells are legalized, and the distance
to every register is measured after legalization, at the stage and by the floorplan check on
the stitched and the routed layouts. The spare flip-flop's reset is tied inactive, so it
behaves as the synchronously reset registers of the design do once a fix connects it.

The floorplan check and the scan-chain check exempt exactly the cells that match
``spare_c*`` with every input but the clock on a tie cell's output and every output unloaded.
Decap, fill and taps count in neither utilization figure nor in the ECO's 3%, and spares count
as cells. The floorplan check also
counts the clusters, holds each to the full mix within 20 um, and holds every register to the
100 um rule. Both checks are seen to fail on a broken copy, one with a cluster removed and one
with a spare input untied.

Timing budgets
--------------

The slow corner is ss, 1.60 V, 100 C with extracted parasitics and 5% on-chip variation. The
macros use their typical view with 10% derate. Each budget below is the time left for the
block's logic and wire, after the outside delay and the setup uncertainty. Port budgets
count from the mean clock arrival at the block's registers.

.. list-table::
   :header-rows: 1

   * - Path
     - At 12.5 ns (ns)
     - At 12.02 ns (ns)
   * - ``core_obs`` pin to capture flop (outside 65%)
     - 4.375 - 0.375 = 4.0
     - 4.207 - 0.375 = 3.832
   * - Flop to ``core_halt``, ``core_trig`` (outside 65%)
     - 4.0
     - 3.832
   * - ``clk_core`` register to register (comparators, packer loop and shifter, lanes, SRAM
       write)
     - 12.5 - 0.375 = 12.125
     - 12.02 - 0.375 = 11.645
   * - SRAM read data, falling edge to the next rising edge
     - 6.25 - 0.375 = 5.875
     - 6.01 - 0.375 = 5.635
   * - ``clk_core`` to ``clk_cfg`` register
     - 12.5 - 0.85 = 11.65
     - 12.02 - 0.85 = 11.17
   * - ``clk_cfg`` to ``clk_core`` register
     - 12.5 - 0.475 = 12.025
     - 12.02 - 0.475 = 11.545
   * - ``clk_cfg`` register to register
     - 25 - 0.75 = 24.25
     - 24.04 - 0.75 = 23.29
   * - ``s_axi_*`` port to or from flop (outside 40%)
     - 15 - 0.75 = 14.25
     - 14.424 - 0.75 = 13.674
   * - ``irq``, ``xtrig_*`` to or from flop (outside 45%)
     - 13.75 - 0.75 = 13.0
     - 13.222 - 0.75 = 12.472
   * - Scan ports in ``shift`` (outside 40% of 50 ns)
     - 30 - 1.5 = 28.5
     - 28.5

A path between the clocks takes the setup uncertainty of its capturing clock plus the 0.1 ns
port skew, and a hold uncertainty of 0.05 + 0.1 = 0.15 ns. The ECO keeps the specification's
setup uncertainties of 0.375 ns and 0.75 ns, which are 14 ps and 29 ps above 3% of the
faster periods.

The tight budgets are at the west pins. At 12.02 ns the pin path has 3.83 ns for an input
buffer, under 50 um of wire and a scan flop's setup, and the comparators load only the
trigger copy of the capture register, not the pins. The SRAM read path has 5.64 ns for an
access of 0.53 ns (0.58 ns with the 10% derate) and under 100 um of wire. The packer's adder
loop and seven-level shifter are well inside 11.6 ns.

Test
----

The block has full scan. About 6,000 flip-flops are expected (estimate), in 16 chains of at
most 500 flip-flops. No chain mixes the two clocks, so shift paths stay within one clock
tree and need no lock-up latches. The chains are stitched by location after the first
global placement, and the number of chains on each clock follows the flip-flop count of each
domain. If synthesis gives more than 8,000 flip-flops, 16 chains cannot hold them, and the
scan ports in *keighley-trc interface* must be widened before the outline is frozen.

In ``shift`` both clock ports run at 20 MHz in phase, each clock gate is forced open by
``scan_en`` through its test enable, and the reset synchronizers pass their pins through. A
project script shifts a pattern through every chain. The SRAM macros are not on the chains.

Timing ECO
----------

The netlist freezes at 80 MHz, and the 80 MHz database is delivered as well. The
83.2 MHz revision is reached by timing ECO rounds on the routed database, with ``clk_core``
at 12.02 ns and ``clk_cfg`` at 24.04 ns. The outline, macros, pins, power grid and clock tree
stay frozen, and no function changes. A round may resize cells and add buffers, then route
the touched nets again, and at most 3% of the base database's instances may be added,
resized or moved across all rounds. Each round's WNS, TNS and instance count go into the run
table.

The ECO has a separate sign-off configuration with the same limits, the tighter periods, a
frozen table on the base routed database (ports, pins, outline, clock tree, logic and
placement) and the 3% goal. The table's start is the base database as ``make eco`` writes it
again from the base DEF with OpenROAD, because sign-off cannot read the router's own database
and stops when the start is a DEF equal to the ECO's. The check does not count decap as a
change, so the decap that a round clears needs no exception. The supply wiring is
not covered by that table, so a project script compares it and the macros with the base
database. A round takes the decap out while it repairs, puts back each decap cell that no new
or resized cell covers, and fills the rows again afterwards; decap, fill and taps count in
neither side of the 3%. To keep the ECO small, the base flow
repairs toward 12.02 ns wherever that costs no area.

``make eco`` runs the rounds on the base routed database, which make rebuilds from the frozen
RTL and scripts. Each round extracts the parasitics of its start at ss (maximum RC) and ff
(minimum RC), reads the constraints with ``clk_core`` at 12.02 ns, and stops when the setup
slack at ss and the hold slack at ss and ff all reach their repair margins (0 and 0.05 ns,
the base flow's hold margin). Otherwise it repairs setup by sizing and then by sizing and
buffers, and hold at the ends under the margin, with cell moves, rebuilt logic and buffer
removal left out. The cells of the start are locked while hold and slew are repaired,
because the hold repair otherwise moves cells beside its new buffers to make room (8 base
cells in a trial round, runs/, record 14), so the ECO repairs hold with buffers alone. Only
the changed cells are legalized, the other cells being locked, and only their nets are routed
again. Antennas are repaired and the rows filled again. At most
three rounds repair, and the stage fails if timing still misses after them. No RTL or test
patch is needed, since the function does not change. The rounds of the ECO revision are in
runs/, record 08.

``make eco-trial`` runs one round on the base at 12.02 ns with the hold margin raised to
0.15 ns, so that the round adds buffers, and counts what it touched. ``make eco-trial-dense``
first puts decap into every plain site of six or more, so that the new cells can only land on
decap, and fails unless the round clears decap under them and still routes clean.

Release 1.2: a metal-only revision
----------------------------------

Release 1.2 adds a third revision for the next stepping. It keeps the base layers of the
83.2 MHz revision and changes only metal and vias, to give version 2 of the interface:
``ID.VERSION`` reads 2, and the ``WRAP`` interrupt (``IRQ_STATUS[4]``, ``IRQ_ENABLE[4]``)
tells software that the ring has begun to overwrite its oldest words (*keighley-trc
interface*, section Version 2). The two revisions of release 1.1 stay exactly as they were
built.

.. list-table::
   :header-rows: 1

   * - Level
     - Clock
     - Function
     - Start
     - Signed off with
   * - ``keighley_trc``
     - 12.5 ns
     - version 1
     - synthesis
     - ``signoff/keighley_trc.toml``
   * - ``keighley_trc_eco``
     - 12.02 ns
     - version 1
     - routed ``keighley_trc``
     - ``signoff/keighley_trc_eco.toml`` (frozen logic and placement)
   * - ``keighley_trc_metal_eco``
     - 12.02 ns
     - version 2
     - routed ``keighley_trc_eco``
     - ``signoff/keighley_trc_metal_eco.toml`` (frozen ports, pins, pin order, outline,
       clock tree and base layers)

Sources
  The RTL, model, bench and scripts of release 1.1 are not edited, so that ``make`` rebuilds
  both 1.1 revisions unchanged, and the locked bench and model stay locked. Version 2 is the
  set of patches ``eco/metal/rtl.patch``, ``model.patch`` and ``bench.patch``, which ``make
  metal-sources`` applies to copies under ``build/metal_eco/src``. ``design_metal_eco.json``
  names the copies, and ``make test`` judges both versions. The patched bench keeps its twelve
  runs and every check, and adds the version and ``WRAP`` checks to existing runs.

Start
  ``runs/release-1.5-layouts.sha256`` holds the digests of the two routed DEFs of the current
  stepping (``make layout-digest`` writes it from the build of the release's commit; the ECO
  rounds repair nothing, so both DEFs are the same file). The metal stage stops unless the
  83.2 MHz DEF that it starts from has that digest, and ``make metal-digest-broken`` sees the
  check fail on a copy with one cell moved by one site. ``make layout-digest-check`` holds
  both rebuilt layouts to the digests in every sign-off run. The files of releases 1.1 and
  1.3 stay in runs/ as their record.

The change
  The difference between version 1 and version 2 is three registers of the ``clk_cfg``
  domain and the logic around them. The synthesized version-2 netlist is the reference, and
  ``eco/metal/connections.tsv`` maps the difference onto spare cells: one row a pin, giving
  the net that the pin is on after the change. The new logic takes its inputs from nets of
  the routed version-1 netlist whose function the equivalence proof confirms, such as the
  address decodes of ``IRQ_STATUS`` and ``IRQ_ENABLE``, the inverted write data bit 4 and the
  reset of the register bank.

  .. list-table::
     :header-rows: 1

     * - Function
       - Spares
     * - Copy of ``STATUS.WRAPPED``, loaded every cycle, never cleared
       - flop (c036)
     * - Wrap event: ``WRAPPED`` new, ``STOP_WHEN_FULL`` 0
       - nor2, and2 (c025)
     * - ``IRQ_STATUS[4]``: kept unless cleared by a write of 1, set by the event, cleared
         in reset
       - or2, and2, nor2 (c023), flop (c022), nor2 (c012)
     * - ``IRQ_ENABLE[4]``: loaded by a write, cleared in reset
       - mux2, and2, flop (c035)
     * - ``irq``: the fifth cause joins the other four
       - and2, or2 (c012)
     * - Read data bit 4: ``IRQ_STATUS[4]`` or ``IRQ_ENABLE[4]`` by address
       - mux2 (c023), mux2 (c024), inv (c025), and2 (c024)
     * - ``ID`` read: bit 8 cleared, bit 9 set
       - buf (c023), inv, and2, or2 (c037)

  That is 21 spares in 8 clusters: 6 and2, 3 nor2, 3 or2, 3 mux2, 2 inv, 1 buf and 3
  flip-flops. Each function's spares are taken near the registers that it serves, and the
  second nor2 of ``IRQ_STATUS[4]`` and the ``irq`` terms beside the ``irq`` flip-flop, which
  sits near its pin 290 um south of the register bank. The enable is selected in c023, beside
  the gate that decodes ``IRQ_ENABLE``, and the ``ID`` read decode, which the synthesized
  netlist already holds, is buffered there, because long branches loaded those outputs past
  their slew and load limits (runs/, record 18). The three flip-flops are spares already on
  ``clk_cfg`` leaves (c022, c035 and c036), so the clock tree is not touched and no register
  changes domain. Each is stitched by metal into a ``clk_cfg`` chain between two
  neighbouring registers, with its scan enable from the same ``scan_en`` net as the register
  behind it. Their resets stay tied off, and they are cleared through their data, as the
  registers beside them are. No spare was missing from the clusters around the register
  bank.

Metal stage
  ``make metal-eco`` moves the table's pins onto their nets in the DEF and takes the wires off
  every changed net (50 nets, 21 of them new). In a separate session of the router, read from
  that DEF, every other net is made special wiring with its shapes unchanged, its metal patches
  included, so that the router keeps its metal, and only the changed nets are routed. A signal
  net with wire over a pin of a changed net stays ordinary, so that the router may move it
  aside to reach the pin; clock nets are held wherever they lie. The routes of the changed
  nets, and of each net that the router did move aside, are then spliced into the DEF, which
  otherwise stays as it was, and the router's rule check must find no violation in the result.
  Antennas are cured by metal bridges alone, and the stage fails on a routing violation of a
  routed net, an antenna left or a cell added, so a diode is never placed. No cell is added,
  removed, resized or moved, and decap and fill stay.

  The stage then writes the database, the netlist, the GDS and the views, times both modes at
  ss and ff on extracted parasitics at 12.02 ns with no repair, and fails if any slack is
  negative or any pin over its slew, load or fanout limit. It reports the worst paths through
  each changed net and draws the changed nets.

Checks
  Beside sign-off, which holds the new level to its ``[frozen]`` table and to cell counts of
  zero added, removed, resized and moved, the project's checks are: the equivalence proof of
  the routed version-2 netlist against the version-2 RTL from a reset (``make
  equivalence-metal``, seen to fail on the version-1 netlist); the mask comparison of the new
  GDS with the 83.2 MHz revision's on every layer below ``mcon``; the supply wiring and macros
  against the base, as for the timing ECO; the floorplan and scan checks with the used spares
  read from the table as ordinary cells and registers; and the scan shift simulation through
  every chain of the new netlist.

Release 1.3: power recovery for the next stepping
-------------------------------------------------

Release 1.3 rebuilds the three levels of release 1.2 for the next full-layer stepping, which
may change every mask, so that the base draws less power at the workload. The function, the
RTL and the synthesized netlist stay exactly as frozen, and the outline, macros, pins, power
grid, decap plan and spare clusters keep their plan. What changes is the clock trees, the hold
repair and a power recovery step on the data cells.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1 and 1.2
     - Goal for 1.3
   * - Base power at the workload (sign-off ``power_mw``)
     - 60.86 mW
     - at most 59.0 mW
   * - Tree power (tree cells by name, sign-off's instance table)
     - 10.44 mW
     - at most 9.0 mW
   * - Skew at ss, each clock, registers outside the capture band
     - 0.510 and 0.454 ns
     - at most 0.40 ns
   * - Capture band's mean against its clock's mean at ss
     - at the mean
     - stated offset, measured
   * - Mean insertion delay at ss, each clock
     - 2.643 and 2.596 ns
     - at most 2.9 ns
   * - The two trees' means, every corner
     - within 0.06 ns
     - within 0.1 ns
   * - Hold buffers
     - 514
     - at most 350
   * - Instances touched by the 83.2 MHz ECO
     - 0
     - at most 3%

There is no goal on the number of tree buffers. Sign-off's clock pin slew limit (150 ps at tt)
and the project's own clock slew rule at ss stay as they are.

Where the power goes
  Sign-off's per-instance table of the release 1.2 base, summed by class with
  ``scripts/power_breakdown.py`` (runs/, record 20), puts 25.64 mW in the SRAMs, 14.61 mW
  in the data registers (mostly their own clock pins' internal power), 5.20 mW in the data
  gates, 4.52 mW in repair buffers, 10.44 mW in the clock trees and 0.02 mW in the 514 hold
  buffers. Of the tree's power 4.34 mW is drawn inside its cells and 6.10 mW switching its
  nets. The ``clk_core`` leaves take 6.05 mW, 2.90 mW of it inside 236 leaf buffers that are
  mostly ``clkbuf_16``, and the 3,666 ``clk_core`` register clock pins switch 1.74 mW, which no
  tree removes. The upper stages of ``clk_core`` take 3.42 mW, with 19.3 mm of their 41.5 mm of
  wire in the ten trunk nets, and the ``clk_cfg`` tree 0.96 mW, since most of its banks are
  gated off at the workload. Only the tree and the repair buffers leave room, so those are
  where this release works.

Estimate
  Inside power follows a buffer's size: about 14.2 uW for a ``clkbuf_16`` at 80 MHz, 7.0 uW
  for a ``clkbuf_8`` and 3.6 uW for a ``clkbuf_4`` (record 20's own cells). The estimate below
  was made before the first build, for leaves of at most ten registers within 120 um that
  start as ``clkbuf_4``:

  .. list-table::
     :header-rows: 1

     * - Part
       - Release 1.2 (mW)
       - Estimate (mW)
     * - ``clk_core`` register clock pins (floor)
       - 1.74
       - 1.74
     * - ``clk_core`` leaf wire and leaf inputs
       - 1.41
       - 1.30, shorter spans but more leaves
     * - ``clk_core`` leaf buffers, inside
       - 2.90
       - 1.66: 340 ``clkbuf_4`` at 3.7 uW, and a third of them raised to ``clkbuf_8``
         for balance
     * - ``clk_core`` upper stages
       - 3.42
       - 2.90, with the early subtrees' buffers downsized
     * - ``clk_cfg`` tree and the clock gates
       - 1.09
       - 0.98
     * - Total
       - 10.44 (with the pads)
       - 8.6

  The estimate assumes that balancing can slow an early subtree by making its buffers smaller.
  The builds showed that a lightly loaded buffer is no slower at a smaller size, because its
  own delay is mostly intrinsic and a larger input only loads the stage above, so more leaves
  were raised than assumed, and the upper stages kept more ``clkbuf_16`` cells.

Tree structure
  The five stages of release 1.1 stay (*Clock trees*), with these changes:

  .. list-table::
     :header-rows: 1

     * - Stage
       - Release 1.1
       - Release 1.3
     * - Leaf
       - ``clkbuf_16`` (``clkbuf_8`` up to 12 registers), at most 20 registers within 200 um
       - ``clkbuf_4`` at the start, at most 10 registers within 120 um; behind a bank gate
         unchanged
     * - Sizes that balancing may give
       - ``clkbuf_4``, ``clkbuf_8``, ``clkbuf_16``; pad buffers in front of early twigs and
         leaves
       - ``clkdlybuf4s50_1``, ``clkdlybuf4s25_1``, ``clkbuf_2``, ``clkbuf_4``, ``clkbuf_8``,
         ``clkbuf_16``; no pad buffers
     * - Capture band
       - on the ordinary leaves
       - leaves, twigs, branches and a trunk of its own under the root, five stages deep

  Balancing sizes the cells from the trunks down, each toward the size that brings its
  registers closest to an aim of 2.95 ns late arrival at ss on the parasitics of the stage. A
  cell's error is the larger of its registers' mean distance from the aim and the distance of
  its earliest and latest register beyond 0.18 ns on either side, so a late corner of a subtree
  is mended above it. A larger size is taken only where it comes at least 0.02 ns closer, so
  early subtrees end on small buffers or clock delay buffers, which draw little power. No size
  but the largest may leave a register clock pin over 0.21 ns of slew at ss, or another pin of
  the tree over 0.45 ns. On the routed block the slew at tt is about 0.65 of that at ss, and a
  ``clkbuf_2`` leaf of ten registers held to 0.24 ns on the global routes reached 0.157 ns at
  tt after routing, over sign-off's 150 ps (runs/, record 21), hence the 0.21 ns. The global route stage sizes the trees again on the global routes.
  The aim sets the trade between power and insertion delay: a later aim leaves more buffers
  small. The routed mean at ss comes out about 0.15 ns under the aim, because the aim is a
  late arrival and a mean reported midway between early and late arrivals is 2.5% lower.

Capture band
  The capture band is every register that takes ``core_obs`` through buffers, and every
  register that a band register feeds through buffers alone (577 registers: the trigger and
  encoder copies of the bus and the encoder's first rank). It is clocked 0.25 ns before its
  clock's aim at ss, so that the ``core_obs`` inputs, whose minimum outside delay is 0, meet
  hold without buffers. The band ends only where a path has logic: with only the input
  registers early, the direct copies from the encoder copy into the encoder's first rank
  needed about 150 hold buffers, and with the trigger copy alone in the band the inputs of the
  encoder copy needed about 260 (runs/, record 21). Sign-off holds every register on a port
  path within 500 ps of the mean, which the offset keeps well inside. The skew goal is
  measured over the other registers, and the band's offset is reported beside it.

Power recovery
  After setup repair on the global routes, each data cell is tried at the next smaller drive
  of its family, most slack first, and keeps it while every path through it keeps a setup
  slack of at least 1.1 ns at 12.5 ns and its output slew stays under 0.9 ns. The floor is set
  at the ECO's 12.02 ns: a ``clk_cfg`` path loses 0.93 ns there (0.96 ns of period, less the
  smaller uncertainty), and the global routes and the ECO's hold repair take up to 0.15 ns
  more, so no path that the recovery touches can fail the ECO's clock. Registers, clock
  cells, delay cells, hold buffers and spares are left alone, and the drivers of every net
  that version 2 taps are kept from downsizing, because the metal stage cannot resize a cell
  and a smaller driver would break its load limit (review L3). A design repair of slew,
  capacitance and fanout follows, and the base's last hold repair comes after both, so that
  the faster clock-to-output of smaller loads is repaired (review L5). The resizer's own
  power recovery (``repair_timing -recover_power``) moved about 400 buffers on this design
  and downsized nothing, so the flow does not use it.

Rebuilt levels
  The three levels of release 1.2 are rebuilt on the new base: the 80 MHz base, its 83.2 MHz
  timing ECO, and version 2 as a metal-only revision of the new 83.2 MHz database. The metal
  stage's connection table is no longer committed, since the physical flow names nets and
  clusters in order of creation and a rebuilt layout can keep a name and give it to another
  net (review L2). ``eco/metal/make_table.py`` generates it for each stepping from
  ``eco/metal/description.tsv``, which names each connection by function: a net by a pin of
  the synthesized netlist that it reaches, a pin of an existing gate by the synthesized net that
  it takes, a spare by the nearest cluster to a named register whose flip-flop is on the right
  clock, and a chain position by tracing the new chains. The script fails wherever a name
  resolves differently from its description. A gate's pin is not named by its name, because
  the repairs swap equal inputs: the read multiplexer ``u_axi_slave._2564_`` takes the read
  term on ``A1`` in release 1.1's layout and on ``A3`` in this one, and a table that kept
  ``A1`` failed the equivalence proof (runs/, record 22). The metal stage's
  start digest and the layout digest check in ``make signoff`` hold the layouts of this
  stepping (``runs/release-1.3-layouts.sha256``, written by ``make layout-digest`` from the
  recorded build), and release 1.1's digest file stays as its record. ``make
  netlist-digest-check`` holds the synthesized netlist to release 1.1's byte for byte
  (``runs/release-1.1-netlist.sha256``, written by ``make netlist-digest`` from a checkout of
  release 1.1). Releases 1.1 and 1.2 stay buildable from their own commits.

Release 1.4: a 100 MHz speed grade
----------------------------------

The next instrument's converter runs at 25 MS/s, so its chip needs the trace unit with
``clk_core`` at 100 MHz (10 ns) and ``clk_cfg`` at 50 MHz (20 ns). Release 1.4 adds that speed
grade as a fourth level, ``keighley_trc_100mhz``, implemented from synthesis up at 10 ns. It
drops into the same slot of the chip as the 80 MHz block, and the three released levels stay
exactly as release 1.3 built them.

What stays
  The outline (1,529.96 x 3,835.20 um), every pin with its side, order, layer and place, the
  macros' places and orientation, the power grid and its block pins, the decap plan (1,400 pF),
  the spare clusters' plan, the scan architecture (16 chains by clock, at most 500 flops), and
  every margin: setup uncertainty at 3% of each period, 50 ps of hold uncertainty, the 100 ps
  between the clock ports, 5% OCV with twice that on the SRAMs' own delays, the flow's 0.05 ns
  hold margin, the clock pin slew limits, and port budgets counted from the mean clock arrival
  at the registers. ``make grade-compare`` holds the grade's outline, pins, macros and supply
  wiring to the 80 MHz base's routed DEF, and fails on the grade with one pin moved by a track
  (``make grade-compare-broken``). The function is version 1: the grade runs the frozen RTL,
  and the locked bench and model check it without a patch.

What changes
  Everything that follows from the period. The constraints take each clock's setup uncertainty
  from ``CLK_CORE_SETUP_UNCERTAINTY`` and ``CLK_CFG_SETUP_UNCERTAINTY``, which default to
  0.375 and 0.75 ns, the figures that the 83.2 MHz levels keep as their limits require; only the
  grade's configuration and settings set 0.30 and 0.60 ns (review M2). Synthesis, placement,
  the trees, repair and routing run at 10 ns; each SRAM is taken at 3.125 mW for the IR
  analysis (2.5 mW at 80 MHz, scaled by the access rate), and the power workload runs at
  10 ns. The grade has its own design file (``design_100mhz.json``), sign-off configuration
  (``signoff/keighley_trc_100mhz.toml``, which includes its locked limits), settings
  (``grade/100mhz/settings.tcl``, read last by ``flow/settings.tcl``), make targets
  (``grade``, ``grade-checks``, ``grade-signoff``, ``grade-handoff`` and more) and build folder
  (``build/100mhz``). Make runs the project's own Makefile in the workspace
  ``build/100mhz/work``, whose build folder is the grade's, so every stage script serves both.

No metal description
  Version 2's description names gates and nets of the 80 MHz netlist, which in the grade's own
  synthesis name other gates or none, so the grade reads none: its settings leave
  ``metal_description`` empty and its global route protects no cell (review M3). Its spare
  clusters stay spare capacity; a metal revision of the grade would need a description
  resolved against its own netlist.

Budgets at 10 ns
  Each figure is the time left for the block's logic and wire after the outside delay and the
  setup uncertainty, before skew and OCV.

  .. list-table::
     :header-rows: 1

     * - Path
       - At 12.5 ns (ns)
       - At 10 ns (ns)
     * - ``core_obs`` pin to capture flop, flop to ``core_halt``, ``core_trig`` (outside 65%)
       - 4.375 - 0.375 = 4.0
       - 3.5 - 0.30 = 3.2
     * - ``clk_core`` register to register
       - 12.5 - 0.375 = 12.125
       - 10 - 0.30 = 9.7
     * - ``clk_core`` to ``clk_cfg`` register, at the coinciding edge
       - 12.5 - 0.75 - 0.1 = 11.65
       - 10 - 0.60 - 0.1 = 9.3
     * - ``clk_cfg`` to ``clk_core`` register
       - 12.5 - 0.375 - 0.1 = 12.025
       - 10 - 0.30 - 0.1 = 9.6
     * - ``clk_cfg`` register to register
       - 25 - 0.75 = 24.25
       - 20 - 0.60 = 19.4
     * - SRAM read data, falling edge to the next rising edge, less the macro
       - 6.25 - 0.375 = 5.875
       - 5.0 - 0.30 = 4.7 (review M6)
     * - ``s_axi_*`` port to or from flop (outside 40%)
       - 15 - 0.75 = 14.25
       - 12 - 0.60 = 11.4
     * - ``irq``, ``xtrig_*`` to or from flop (outside 45%)
       - 13.75 - 0.75 = 13.0
       - 11 - 0.60 = 10.4
     * - Scan ports in ``func`` (outside 40% of the ``clk_core`` period)
       - 7.5 - 0.375 = 7.125
       - 6.0 - 0.30 = 5.7
     * - Scan ports in ``shift`` (outside 40% of 50 ns)
       - 30 - 1.5 = 28.5
       - 28.5

  Internal paths lose 2.425 ns from 12.5 ns, and paths between the clocks 2.35 ns (review M5).
  Release 1.2's worst path at 12.5 ns (+2.014 ns) was the ``core_obs`` input path, and its
  83.2 MHz revision had +1.846 ns, what the pin budget takes away, so every internal and
  cross-clock path had about 9.8 ns with its skew; at 10 ns the worst were expected about
  0.1 ns short (review M4).

Trial
  Synthesis and placement of the frozen RTL at 10 ns with scan flops, clock gates, OCV and
  uncertainty in gave 21,485 synthesized cells (5,674 registers, 67 clock gates) and 26,442
  placed, and no path group short at placement with ideal clocks: the worst were
  ``clk_core`` to ``clk_core`` at +0.706 ns (the comparators' window compare from the
  trigger copy, then the packer's shifter) and ``clk_cfg`` to ``clk_core`` at +0.781 ns (from
  the ``clk_cfg`` window registers to the comparators' hit flops); the pins had +1.73 ns
  (outputs) and +2.49 ns (``core_obs``), the SRAM read data +2.01 ns (runs/, record 24).

Fixes
  The layout met 10 ns with release 1.3's flow and trees (build 1 of record 24: +0.248 ns at
  sign-off), but its trees broke sign-off's clock pin slew at tt (196.6 ps on 48 wide-bank
  registers) and the project's 0.1 ns between the trees, so the trees were rebuilt for skew and
  slew at 10 ns, in the grade's settings alone:

  - Leaves behind a bank gate take at most 10 registers within 150 um, a gate drives at most 2
    of them, and no tree pin may pass 0.30 ns at ss below the largest size: the slow pins sat
    on a ``clkbuf_16`` leaf of 16 registers over 849 um of wire behind a gate whose input had
    0.37 to 0.42 ns.
  - After routing, ``clk_core`` came 0.16 to 0.34 ns after ``clk_cfg``, and the root's balance
    buffers could not delay ``clk_cfg``, since a lightly loaded buffer is no later at a smaller
    size. The first balance buffer, which drives only the next one, may now take a clock delay
    buffer (``clock_balance_delay_buffers``, which the base leaves empty).
  - The trunks stay drawn 80% of the way from their branches to the root. A trunk near the west
    edge drives up to 3 mm of wire to the SRAM column at 0.9 ns of slew, and trunks drawn 40% or
    60% of the way gave 0.23 ns more setup; but their trees came up to 0.4 ns after the balancing
    aim, every tree cell was raised toward it, and power rose to 78.1 to 78.7 mW, over the goal.
    The grade keeps +0.08 ns at 76.4 mW instead (runs/, record 24, builds 7 to 10).

  No register group is clocked early or late beyond release 1.3's capture band, which keeps its
  0.25 ns aim; its measured offset is given below. No path group needed an RTL change, so the
  grade has no patch, and its halt latency stays at release 1.3's (review M7).

Power recovery
  The grade runs the recovery above a floor of 0.25 ns at ss on the global routes, derived at
  10 ns: the grade has no timing ECO to leave room for, the routes and the last hold repair
  took up to 0.15 ns of the 80 MHz block's slack, and 0.1 ns is added for the difference
  between the router's parasitics and sign-off's.

Power
  At release 1.3's energy per cycle (59.54 mW at 80 MHz) the grade would draw 74.4 mW at
  100 MHz; the goal allows 5% for the larger cells that speed needs.

.. list-table::
   :header-rows: 1

   * - Figure of the grade
     - Goal
   * - Setup at ss with OCV, ``func`` at 10 and 20 ns, and ``shift``
     - slack at least 0, TNS 0
   * - Hold at ss and ff, both modes
     - slack at least 0
   * - Power at the workload at 10 ns (sign-off ``power_mw``)
     - at most 78.0 mW
   * - Static IR drop per rail, macros at 3.125 mW
     - at most 3%
   * - Die area; pins, macros, supply wiring
     - the 80 MHz block's
   * - Records per cycle; halt latency
     - 1.0; 4 cycles, 3 through ``xtrig_in``
   * - Max transition, clock pin slew
     - 1.5 ns; sign-off's limit (150 ps at tt) and the project's rule at ss

Sign-off, hand-off and release
  ``make signoff`` signs off and hands off the three released levels first, and then builds,
  checks, signs off and hands off the grade: the floorplan, pin and scan check, the comparison
  with the base, the clock report at every corner with clock pin slew, the shift simulation
  through every chain, the equivalence of the routed netlist with the RTL, and the power
  breakdown. The grade's flow keeps its best routed database, GDS and views when 10 ns is
  missed: it routes with no slack floor and its repair rounds keep their result on a miss
  (review M1). A miss stands in ``signoff/pending`` and gives SIGNOFF OPEN, which stops neither
  the other levels' sign-off nor their hand-off. ``make release`` puts the grade under the
  release bars only when no row of it is pending, and otherwise signs it off without them and
  says so. CI runs the early sign-off check on the grade's synthesized netlist. ``make
  handoff`` writes its netlist, GDS, LEF, Liberty, SPEF, SDC, and timing and IR reports into
  ``build/handoff/100mhz``.

Released levels
  The synthesized netlist keeps release 1.1's digest, the base and 83.2 MHz DEFs release 1.3's,
  and the metal revision's routed DEF and the synthesized version-2 netlist now have digests
  too (``runs/release-1.3-metal.sha256``, written by ``make metal-release-digest`` from the
  build of release 1.3's commit 0b5d341), so that a shared script or constraint that moves any
  of them is caught. Each digest check is seen to fail once: on a netlist with one gate a size
  larger, and on a layout with one cell moved by a site.

Result
  ``make release`` from a clean checkout of commit 6213aca gave SIGNOFF PASS on the base, the
  83.2 MHz ECO, the metal ECO and the grade under the release bars, with nothing pending and
  every digest matching (runs/, record 26). The grade meets each goal of the table above:
  setup +0.081 ns at ss, hold +0.290 ns at ss and +0.052 ns at ff, 76.386 mW, IR drop 0.0925%.

Release 1.5: a compact derivative
---------------------------------

The cost-reduced instrument's chip leaves the trace unit a slot about as tall as it is wide,
east of the core. Release 1.5 adds that derivative as a fifth level, ``keighley_trc_compact``:
the base's synthesized netlist laid out again from the floorplan on in at most 3.9 mm2. It
keeps version 1's function, the base's clocks (12.5 and 25 ns, shift at 50 ns), modes,
margins, port budgets and ports, each port's edge, layer and order, and the same eight macros.
Release 1.5 also carries the packer's mend (see `Packer`_), so the RTL, the synthesized
netlist and every level's layout are new, as the end of this section describes.

What stays
  The netlist (the derivative runs no synthesis: ``make compact-synth`` copies the base's,
  held to release 1.5's digest, with the synthesis stages that the equivalence reads), the scan
  architecture (16 chains by clock, at most 500 flops, stitched by placement), the decap plan's
  1,400 pF, the spare rule, the power grid's layers and widths, pin layers (met3 west, met2
  south) and the pin order within each group, every timing margin, and the tree rules (clock
  pin slew, the trees' means within 0.1 ns at every corner). The derivative reads the base's
  metal description, since its netlist is the base's, so the same cells stay protected from
  the power recovery.

What changes
  The floorplan. The eight macros form two columns of four along the east edge. Each row holds
  one slice of both banks, bank 0 in the inner column and bank 1 in the outer one, so each
  row's write and read bits of each lane stay in that row. Both columns stand in R0: a macro's
  port-0 pins (write clock, enable and row) lie on its west side and face the logic band or the
  gap, where the column's clock gates stand, its port-1 row and select pins face east, and its
  data pins lie on the south (``din0``) and north (``dout1``) edges, into the channels. Every
  top edge keeps the 6.9 um grid rule. The scripts place the array from the settings
  ``macro_columns``, ``macro_column_gap`` and ``macro_orients`` (one column in R0 for the base,
  whose DEF keeps its digest), and the floorplan check holds each macro's bank and slice to its
  row and column. The derivative has its own settings (``derivative/compact/settings.tcl``,
  read last by ``flow/settings.tcl``), sign-off configuration
  (``signoff/keighley_trc_compact.toml``, which includes its locked limits), make targets
  (``compact``, ``compact-checks``, ``compact-signoff``, ``compact-handoff`` and more) and build
  folder (``build/compact``); make runs the project's Makefile in the workspace
  ``build/compact/work``, as for the speed grade.

Outline
  The core's height follows from four rows at the base's pitch of 469.2 um (68 grid steps, so
  channels of 52.66 um) and margins of at least 55 um: 1,936.64 um, 1,958.40 um of die. The
  core's width is set by the logic band west of the array, which holds every cell but the pin
  buffers, clock gates and repair buffers: 1,941.20 um, so the die is 1,961.44 x 1,958.40 um
  (3.841 mm2), with a band of about 473 um west of the array's 30 um strip.

  .. list-table::
     :header-rows: 1

     * - Part of the width
       - um
     * - Core margin
       - 10.12
     * - Logic band, with the strip along the array
       - 473.34
     * - Inner column, gap, outer column
       - 683.10 + 50.14 + 683.10
     * - East strip
       - 30.36
     * - Core margin
       - 10.12

Track budget
  Every net that reaches a macro crosses the inner column's west edge, on met3 (and met1) in
  the three channels and two margins, or on met5 over the inner macros, since the macros block
  met1 to met4. At the trial's outline that edge has 400 free met3 tracks in 270 um of channels
  and margins, 42 met5 tracks there, and 244 met5 tracks over the macros with the base's strap
  pitch, 686 in all without met1, against 675 to 720 nets on the global routes
  (``make compact-track-budget``; runs/, record 27).

Grid pitch
  Each 1.6 um met5 strap takes two of the four met5 tracks in its 13.6 um of the base's 27.2 um
  pitch, so the straps take half the met5 tracks over the array. At a pitch of 54.4 um they
  take a quarter: 366 free tracks over the inner column and 62 in the channels and margins,
  828 with met3, so the crossing nets use 87% of the tracks rather than 105%. The base's IR drop
  was 0.070%; with half the horizontal straps the derivative's is 0.184% (3.3 mV, run 28), far
  inside 3%. Every strap still reaches both die edges, where the supply pins are.

Channel width
  The channels keep the base's 52.66 um. One more grid step (59.56 um) adds 10 met3 tracks to
  each channel and 20.7 um to the core's height (0.04 mm2), but the trial's channel overflow
  came from cells placed in them, not from the routes that cross: once placement kept out of
  the channels their overflow fell to a single gcell, and an outline with 59.56 um channels
  still overflowed, in the band (record 27).

Trial and fixes
  At the limit's outline (1,991.34 x 1,958.40 um) the first floorplan placed with +2.697 ns
  at ss (the base +2.534 ns) but overflowed by 1,473 gcell edges after the trees, 1,155 of them
  on met1 in the inner channels and the gap: with only the channel mouths kept clear, the
  placer drew the logic that joins both banks (the AXI read multiplexer, the packer and their
  repair buffers) into the middle of the array. The fixes, each judged at global route:

  - Placement keeps out of every channel of both columns and out of the gap. The SRAM pin
    buffers, clock gates and repair buffers still go there.
  - The met5 straps at 54.4 um, as derived above.
  - The south pin groups move under the band, in the base's order (scan 20 to 180 um, events
    195 to 215 um, AXI 230 to 440 um). Pins under the array's south margin drew the AXI
    routes through it, and it overflowed.

  With these, the outline stepped down. 3.80 mm2 stopped detailed routing on 2 tracks in the
  band beside the strip, 3.75 mm2 had no room for compact spare clusters, and 3.70 mm2
  overflowed by 3,769 tracks. The smallest outline that routed with no overflow, 3.841 mm2,
  is frozen (record 27).

Power recovery
  The derivative runs the recovery above a floor of 0.25 ns at ss on the global routes: it has
  no timing ECO to leave room for (the base's 1.1 ns keeps 0.93 ns for the ECO's 12.02 ns), the
  routes and the last hold repair took up to 0.15 ns of the base's slack, and 0.1 ns is added
  for the difference between the router's parasitics and sign-off's.

Closure
  The trees are rebuilt for the derivative's sinks by the base's tree settings. With the east
  strip open, 88 of the outer column's read registers stood there, and the routed trees gave
  176 ps of clock pin slew at tt on 16 register-bank pins, over sign-off's 150 ps. The speed
  grade's gated leaves brought it to 154 ps at 0.5 mW more; keeping placement out of the east
  strip as well (``array_margin_keepout {east}``) brought it to 142 ps, with 0.230 ns at ss
  (the base 0.224 ns), the two trees' means within 0.04 ns at every corner, and setup +0.560 ns
  at ss. Kept out of the south and north margins too, the band overflowed even at 3.9 mm2.

  Power is missed: 60.86 mW at the workload against the base's 59.54 mW limit, after three
  attempts aimed at it (the recovery floor above, the east strip kept clear of registers, and
  a recovery output slew of 1.2 ns instead of 0.9 ns, which gave 60.63, 60.86 and 60.95 mW).
  The expected saving did not come. Against the base (``make compact-power-breakdown``, run 28)
  the repair buffers draw 0.67 mW more, the trees 0.33 mW and the data logic 0.30 mW: the nets
  that cross the inner column to the outer one, bank 1's 128 write data bits among them, run
  about 900 um further than in the base, and the trees cannot shrink, since the register pins
  and the leaves are the same (the register clock pins take 1.741 mW against the base's
  1.745 mW) and the balancing aim holds the insertion delay. The miss stands in
  ``signoff/pending`` (runs/, records 27 and 28).

.. list-table::
   :header-rows: 1

   * - Figure of the derivative
     - Goal
   * - Setup at ss with OCV, ``func`` at 12.5 and 25 ns, and ``shift``
     - slack at least 0, TNS 0
   * - Hold at ss and ff, both modes
     - slack at least 0
   * - Die area
     - at most 3.9 mm2, aiming at 3.7 mm2
   * - Global-route overflow; DRC, LVS
     - none; clean
   * - Power at the workload (sign-off ``power_mw``)
     - at most 59.54 mW, aiming at 58.5 mW (review N1)
   * - Static IR drop per rail, macros at 2.5 mW
     - at most 3%
   * - Ports and directions; each pin's edge, layer and order; macro masters and count
     - the 80 MHz block's
   * - Each macro's bank and slice by row and column
     - as planned
   * - Decap; spare clusters
     - 1,400 pF; every register within 100 um of one
   * - Records per cycle; halt latency
     - 1.0; 4 cycles, 3 through ``xtrig_in``
   * - Max transition; clock pin slew
     - 1.5 ns; sign-off's limit (150 ps at tt) and the project's rule at ss

Sign-off, hand-off and release
  ``make signoff`` builds all five levels, runs the project's own checks on each, signs the
  five off with a log each in ``build/signoff``, and then writes every hand-off. The levels
  are signed off one after another by default; ``SIGNOFF_PARALLEL`` and ``SIGNOFF_CORES`` run
  them side by side at a pinned core count, but five side by side on three cores each ran out
  of the machine's 47 GB, when the kernel killed a routing check's process at 8.7 GB. On the derivative the checks are the floorplan, pin and scan check against
  its own targets and its failure on a broken floorplan, the comparison with the base
  (``make compact-compare``, which fails on a pin moved to another edge and on two macros
  swapped), the clock report at every corner, the shift simulation through every chain, the
  routed netlist's equivalence with the RTL, the decap report, and the power breakdown by
  class against the base's. A miss of the derivative or the grade stands in
  ``signoff/pending`` and gives SIGNOFF OPEN, which stops neither the other levels' sign-off
  nor their hand-off. ``make release`` puts the derivative under the release bars only when
  no row of it is pending. CI takes the derivative through scan stitching and runs its
  floorplan check, the check's failure on a broken floorplan and the early check on the
  stitched DEF. ``make handoff`` writes its netlist, GDS, LEF, Liberty, SPEF, SDC, and timing
  and IR reports into ``build/handoff/compact``.

Mended stepping
  The packer's mend changes the synthesized netlist (21,480 cells against 21,467), so every
  level is laid out again from it with release 1.4's flow, except that a bank's clock leaves
  are cut at 200 um (see `Clock trees`_), and that the derivative keeps no global-route reserve
  on met2 and no ``clkdlybuf4s50_1`` on its register leaves, whose slow output gave 154.6 ps of
  clock pin slew at tt near the south pins. The metal change's description names the nets and gates of the new netlist, found by
  function, and takes its spares near the registers that each function serves in the new
  layout (see `Release 1.2: a metal-only revision`_). On the new placement the base's trees
  drew 9.99 mW and the block 60.51 mW, over release 1.3's 9.48 and 59.54 mW, so the base's
  trees take register leaves of 12 within 140 um, branches within 700 um and trunks of up to
  4, and the first repair round after routing adds a balance buffer where the trees' means lie
  more than 0.08 ns apart (see `Clock trees`_, and runs/, record 31). The grade and the
  derivative keep their own trees of release 1.5's first build. The 83.2 MHz ECO needs no
  repair. The digests of the new netlist, the base and 83.2 MHz DEFs, the metal revision's DEF and
  version-2 netlist and the grade's DEF are in ``runs/release-1.5-*.sha256``, written by their
  generators from the build; those of releases 1.1, 1.3 and 1.4 stay in runs/ as their record,
  and each of those releases builds from its own commit. Each digest check is seen to fail
  once on a layout with one cell moved by a site or a netlist with one gate a size larger.

Result
  Sign-off with ``--record`` gives SIGNOFF PASS on the base (+0.786 ns setup at ss, +0.049 ns
  hold at ff, 59.47 mW), the 83.2 MHz ECO (+0.306 ns, 61.04 mW) and the metal ECO
  (+0.306 ns, 61.04 mW) on the layout of runs/, record 31, and on the grade (+0.023 ns, 75.32 mW
  against its 78.0 mW goal; record 30). The derivative routes in 3.841 mm2 with no overflow and
  meets every goal of the table above but power: setup +0.602 ns at ss, hold +0.283 ns at ss and
  +0.051 ns at ff, IR drop 0.159%, DRC and LVS clean, 1,400 pF of decap and every register within
  92.2 um of a spare cluster (record 30). Its power of 60.71 mW stands in ``signoff/pending``, so
  its sign-off gives SIGNOFF OPEN. Against the base of record 30, which had the same netlist and
  trees, its repair buffers on the nets that cross the inner column draw 0.40 mW more and its
  data logic 0.16 mW more, while its trees draw 0.38 mW less. The 3.7 mm2 aim is missed,
  for the reasons given under Trial and fixes. ``make release`` from a clean checkout has not
  yet been run for release 1.5.
