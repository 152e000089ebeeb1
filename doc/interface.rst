keighley-trc interface
======================

This document gives what you can see of the trace unit at its ports and registers. It is
complete enough to build a testbench or a driver from. The derivation of sizes, budgets and
the floorplan is in the keighley-trc plan.

Revisions
---------

The block is built as three revisions, each a level of its own, with the same ports. Version 2
adds an interrupt that tells software when a ring capture begins to overwrite its oldest words
(see `Wrap interrupt`_). Where this document gives a field or a case for one version only, it
says so. Everything else holds for all three revisions.

.. list-table::
   :header-rows: 1

   * - Level
     - ``clk_core`` period
     - ``clk_cfg`` period
     - ``ID.VERSION``
   * - ``keighley_trc``
     - 12.5 ns (80 MHz)
     - 25 ns
     - 1
   * - ``keighley_trc_eco``
     - 12.02 ns (83.2 MHz)
     - 24.04 ns
     - 1
   * - ``keighley_trc_metal_eco``
     - 12.02 ns (83.2 MHz)
     - 24.04 ns
     - 2

A driver that serves every revision should read ``ID.VERSION`` and use the wrap interrupt only
when it reads 2.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``clk_core``
     - in
     - Core clock, 12.5 ns (80 MHz) or 12.02 ns (83.2 MHz) by revision. Times the observation
       bus, trigger, encoder, packer and buffer.
   * - ``clk_cfg``
     - in
     - Configuration clock, ``clk_core`` divided by two outside the block. Each rising edge of
       ``clk_cfg`` coincides with a rising edge of ``clk_core``.
   * - ``rst_core_n``
     - in
     - Reset of the ``clk_core`` domain, active low.
   * - ``rst_cfg_n``
     - in
     - Reset of the ``clk_cfg`` domain, active low.

Each reset pin passes through two flip-flops of its own clock, with no asynchronous clear,
before it reaches any other register. Both edges of a reset therefore act on the domain at a
clock edge: the domain enters reset at the second rising edge of its clock at which the pin
is sampled low, and leaves reset at the second rising edge at which the pin is sampled high.
Every other register of the domain is cleared synchronously by that output, so registers and
the outputs that leave them take their reset values one edge later, at the third rising edge
after the pin is sampled low. Clock gates stay
open while their domain is in reset, so every register sees the clear.

.. list-table:: Minimum reset lengths
   :header-rows: 1

   * - Reset
     - Minimum low time
     - Reason
   * - ``rst_core_n``
     - 8 ``clk_core`` cycles
     - 2 cycles of synchronizer, then 6 cycles that cover the longest transfer between the
       domains (a buffer read, 5 ``clk_core`` cycles) and the 2-cycle hold of an event.
   * - ``rst_cfg_n``
     - 5 ``clk_cfg`` cycles
     - 2 cycles of synchronizer, then 3 cycles in which the cleared enable reaches the core
       domain, the flush that it starts writes its last word, and the last event into the
       ``clk_cfg`` domain ends.

Both resets may act at once, in either order and with any overlap. A reset shorter than its
minimum has no defined effect. After power-up both resets must be low together, each for at
least its minimum length, before either is released, because until the core domain has been
reset its event registers hold random values that the configuration domain would take as
events (a false ``xtrig_out`` pulse or interrupt bit). After that first reset, either domain
may be reset alone.

Reset of the core domain alone
  While ``rst_core_n`` acts, ``core_obs`` is ignored, ``core_halt`` and ``core_trig`` are 0,
  the sequencer is disabled, the cycle counter is 0, the write pointer, fill position, full
  and wrapped flags, dropped count and event counters are 0, and every boundary entry is
  invalid. The SRAM contents are kept. ``STATUS.CORE_RESET`` is 1 from the third
  ``clk_core`` edge after ``rst_core_n`` is sampled low to the third edge after it is sampled
  high. The ``clk_cfg`` domain keeps running, and it clears ``CTRL.ENABLE`` at every
  ``clk_cfg`` edge at which it samples ``STATUS.CORE_RESET`` at 1, so capture stays off after
  the reset ends until software writes ``CTRL.ENABLE`` again. A buffer read completes with
  SLVERR and read data 0 if ``STATUS.CORE_RESET`` is 1 just before any ``clk_cfg`` edge after
  its address handshake, up to and including the edge at which ``s_axi_rvalid`` rises. A
  write of ``CTRL`` that sets ``ENABLE`` during a core reset completes with SLVERR and has no
  effect. Other register accesses complete normally, and ``IRQ_STATUS`` and ``IRQ_ENABLE``
  keep their values.

Reset of the configuration domain alone
  While ``rst_cfg_n`` acts, every AXI ready and valid output is 0, so no transfer is
  accepted, and ``irq`` and ``xtrig_out`` are 0. Every register of the configuration domain
  returns to its reset value. A transaction that was in progress is lost, so the AXI master
  must be reset with the block. The core domain keeps running. ``CTRL.ENABLE`` is cleared at
  the third ``clk_cfg`` edge after the pin is sampled low, and this stops any capture in
  progress as a write of ``ENABLE`` = 0 that takes effect at that edge would (see
  `Sequencer`_). The settings are cleared at the same edge as ``ENABLE``, so the bundle that
  the sequencer sees together with the cleared ``ENABLE`` neither halts nor triggers. A
  capture armed in stop mode is flushed in stop mode although the reset clears
  ``STOP_WHEN_FULL``, so a last record that does not fit is dropped, and ``STATUS.FULL`` and
  ``DROPPED`` are set. ``STATUS.WRAPPED`` keeps its value, and in version 2 a wrap that came
  before the reset does not set ``IRQ_STATUS.WRAP`` again after it.

After either reset ends, an AXI access that starts in the first ``clk_cfg`` cycle is served
normally.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Dir
     - Clock
     - Description
   * - ``core_obs``
     - 160
     - in
     - ``clk_core``
     - Observation bus, one bundle each cycle (fields below)
   * - ``core_halt``
     - 1
     - out
     - ``clk_core``
     - Halt request to the core, a level from a flip-flop
   * - ``core_trig``
     - 1
     - out
     - ``clk_core``
     - Trigger pulse to the core's debug logic, one cycle, from a flip-flop
   * - ``s_axi_awaddr``, ``s_axi_araddr``
     - 16
     - in
     - ``clk_cfg``
     - AXI4-Lite byte addresses
   * - ``s_axi_awvalid``, ``s_axi_wvalid``, ``s_axi_bready``, ``s_axi_arvalid``, ``s_axi_rready``
     - 1
     - in
     - ``clk_cfg``
     - AXI4-Lite handshakes
   * - ``s_axi_awready``, ``s_axi_wready``, ``s_axi_bvalid``, ``s_axi_arready``, ``s_axi_rvalid``
     - 1
     - out
     - ``clk_cfg``
     - AXI4-Lite handshakes
   * - ``s_axi_wdata``, ``s_axi_rdata``
     - 32
     - in, out
     - ``clk_cfg``
     - Write and read data
   * - ``s_axi_wstrb``
     - 4
     - in
     - ``clk_cfg``
     - Byte strobes; only ``4'b1111`` is accepted
   * - ``s_axi_bresp``, ``s_axi_rresp``
     - 2
     - out
     - ``clk_cfg``
     - OKAY (0), SLVERR (2) or DECERR (3)
   * - ``irq``
     - 1
     - out
     - ``clk_cfg``
     - Interrupt, active high level, from a flip-flop
   * - ``xtrig_in``
     - 1
     - in
     - ``clk_cfg``
     - Cross-trigger input; each rising edge is one event
   * - ``xtrig_out``
     - 1
     - out
     - ``clk_cfg``
     - Cross-trigger output, one ``clk_cfg`` cycle high for each trigger
   * - ``scan_en``, ``scan_mode``
     - 1
     - in
     -
     - Scan shift enable and test mode, 0 in functional operation
   * - ``scan_in``, ``scan_out``
     - 16
     - in, out
     -
     - Scan chain ends. ``scan_out`` is 0 in the RTL; the chains are stitched in the layout.

The AXI address has no protection or cache signals. Address bits [1:0] are ignored.

Observation bus
---------------

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - [31:0]
     - ``pc``
     - Bundle address
   * - [39:32]
     - ``issue``
     - Bit s is 1 when slot s issues an operation this cycle
   * - [47:40]
     - ``retire``
     - Bit s is 1 when slot s retires an operation this cycle
   * - [143:48]
     - ``opclass``
     - 12-bit operation class of slot s at bits [59+12s:48+12s]
   * - [159:144]
     - ``stall``
     - Stall reason, 0 when the core is not stalled

The bundle at ``core_obs`` during a ``clk_core`` cycle is sampled at the rising edge that
ends the cycle. In this document that cycle is the bundle's cycle 0, and the bundle's time is
the value of the cycle counter in that cycle. The cycle counter is 48 bits wide, is 0 in the
first cycle after the core reset ends (the cycle that starts at the edge where the domain
leaves reset) and counts every ``clk_core`` cycle after it.

Trigger
-------

Comparators
  There are ``NUM_COMPARATORS`` comparators (12 in this build). Comparator i looks at a 64-bit
  window of the bundle, bits [16w+63:16w] for ``WINDOW`` w from 0 to 6, and hits when it is
  enabled and ``((window ^ VALUE) & MASK) == 0``. A mask bit of 1 compares that bit.
  ``WINDOW`` = 7 never hits.

Events
  Each cycle the trigger forms a 32-bit event vector for the bundle in the sequencer stage.

  .. list-table::
     :header-rows: 1

     * - Bit
       - Event
     * - [11:0]
       - Comparator i hit (bits at and above ``NUM_COMPARATORS`` are 0)
     * - [19:16]
       - Counter j has reached its limit, including this cycle's count
     * - 24
       - Cross-trigger event from ``xtrig_in``
     * - 31
       - Always 1
     * - others
       - 0

Event counters
  There are four counters. Counter j counts its selected event while the sequencer is armed
  or capturing, stops at ``LIMIT`` and is cleared while the sequencer is disabled. Its
  *reached* event is 1 when ``COUNT`` plus this cycle's event is at least ``LIMIT``. A limit
  of 0 is therefore reached at once.

  .. list-table:: Counter event select (``CNT_EVENT``)
     :header-rows: 1

     * - Value
       - Event counted
     * - 0 to 11
       - Comparator hit of that number
     * - 16
       - Cross-trigger event
     * - 17
       - Bundle with at least one issue bit
     * - 18
       - Bundle with a nonzero stall reason
     * - 19
       - Every cycle
     * - others
       - Nothing

Cross-trigger event
  ``xtrig_in`` is sampled by ``clk_cfg``. When it is sampled 1 after a sample of 0, the
  sequencer sees the event bit 24 in the first ``clk_core`` cycle after that ``clk_cfg``
  edge, and in that cycle only.

Sequencer
---------

The sequencer has four states.

.. list-table::
   :header-rows: 1

   * - State
     - Code
     - Behaviour
   * - DISABLED
     - 0
     - Nothing is traced. Counters and ``core_halt`` are cleared.
   * - ARMED
     - 1
     - Waits for the start condition. Counters count.
   * - CAPTURE
     - 2
     - Every bundle is traced. Waits for the stop condition, a full buffer in stop mode, or
       ``ENABLE`` = 0.
   * - DONE
     - 3
     - Capture has stopped. Stays until ``ENABLE`` = 0.

A condition register (``COND_START``, ``COND_STOP``, ``COND_HALT``, ``COND_TRIG``) holds a
32-bit mask over the event vector. The condition holds for a bundle when any selected event
is 1.

* DISABLED goes to ARMED in the cycle after the sequencer sees ``CTRL.ENABLE`` at 1. Arming clears the buffer's write pointer, fill position, full and wrapped flags,
  dropped count and boundary table.
* In ARMED, a bundle for which the start condition holds is the first traced, and the state
  becomes CAPTURE. If the stop condition holds for the same bundle, it is also the last
  traced, and the state becomes DONE.
* In CAPTURE, a bundle for which the stop condition holds is the last traced, and the state
  becomes DONE once its record and the partial word have been written. The flush ends in
  cycle 9 for a last traced bundle at the pins in cycle 0, and the state reads DONE from
  cycle 10. Bundles after the last traced one neither count, halt nor trigger, although the
  state reads CAPTURE during the flush.
* In ARMED or CAPTURE, the first bundle for which the halt condition holds sets
  ``core_halt``, which stays 1 until the sequencer is disabled. The first bundle for which
  the trigger condition holds fires the trigger once: ``core_trig`` is 1 for one cycle,
  ``xtrig_out`` is 1 for one ``clk_cfg`` cycle, and ``IRQ_STATUS.TRIG`` is set. Each fires at
  most once between arming and disabling.
* When the sequencer sees ``ENABLE`` = 0, the state becomes DISABLED. If it was CAPTURE, the
  bundle in the sequencer stage in that cycle is the last traced, exactly as for a stop
  condition, and the partial word is written before the state reads DISABLED.
* When the state becomes DONE, ``IRQ_STATUS.DONE`` is set.

Halt latency
  For a bundle at the pins in cycle 0, its capture register is loaded at the end of cycle 0,
  the comparator hits at the end of cycle 1, the counters and sequencer at the end of cycle
  2, and ``core_halt`` at the end of cycle 3. ``core_halt`` is therefore 1 at the pins in
  cycle 4, for a halt through a comparator or through a counter. For a halt through the
  cross-trigger, ``core_halt`` is 1 in the third ``clk_core`` cycle after the ``clk_cfg``
  edge that samples the rising edge of ``xtrig_in``. ``core_trig`` has the same latency.

ENABLE latency
  A write of ``CTRL`` takes effect at the ``clk_cfg`` edge at which ``s_axi_bvalid`` rises for
  it, not at the later edge of the response handshake, which ``s_axi_bready`` may delay. Here
  cycle 0 is the ``clk_core`` cycle that starts at that edge. The sequencer sees the new
  ``ENABLE`` in cycle 0, together with the bundle that was at the pins in cycle -2.
  After a write that sets ``ENABLE``, the state is ARMED from cycle 1, the bundle at the pins in
  cycle -1 is the first that counts, starts, halts or triggers, and a halt or trigger on it
  drives ``core_halt`` or ``core_trig`` to 1 in cycle 3. After a write that clears ``ENABLE``
  in ARMED or DONE, the bundle at the pins in cycle -2 neither counts, halts nor triggers, the
  state is DISABLED and the counters are 0 from cycle 1, and ``core_halt`` is 0 from cycle 2.
  In CAPTURE, unless the trace has already ended, that bundle still counts, halts and
  triggers, and it is the last traced. The state reads CAPTURE until the flush of the last
  record and the partial word ends. The state is DISABLED and the counters are 0 from the
  cycle after the later of cycle 0 and the last cycle of the flush, and ``core_halt`` is 0
  from the cycle after that. ``IRQ_STATUS.DONE`` is set only when the flush ended before
  cycle 0.

Record stream
-------------

Every traced bundle gives one record, unless it is folded into the run before it. Records
are appended to a bit stream with no gaps. Stream bit n is bit n mod 128 of stream word
n / 128, and a record's bit 0 is its lowest stream bit.

Folding
  A bundle is *quiet* when its ``issue`` and ``retire`` bits are all 0. A traced quiet
  bundle gives no record when the previous cycle's bundle was traced, was quiet, and had the
  same ``pc`` and ``stall``, unless it is the first or last traced, or its time has its low 12
  bits at 0. The record of the first quiet bundle of a run stands for the whole run: the run
  lasts until the cycle before the next record.

Timestamp
  A record carries the 48-bit time of its bundle when it is the first traced after arming,
  when it is the last traced, or when its time has its low 12 bits at 0. A run is never
  longer than 4,096 cycles.

Delta
  Every record but the first after arming carries the difference d between its bundle's
  time and the previous record's, with or without a timestamp. The delta field is absent
  when d = 1, 8 bits for d < 256, 16 bits for d < 65,536 and 32 bits otherwise. Because a
  record is forced every 4,096 cycles, d never exceeds 4,096 and the 32-bit form does not
  occur in a capture. The first record after arming has no delta field. A timestamped record
  keeps its delta so that a quiet run just before it still has a known length, and a
  decoder can work back to absolute time from any timestamp.

.. list-table:: Record fields, from bit 0 up
   :header-rows: 1

   * - Field
     - Bits
     - Present
   * - header
     - 8
     - always
   * - delta
     - 0, 8, 16 or 32
     - per ``DSIZE``
   * - timestamp
     - 48
     - when ``TS`` = 1
   * - ``pc``
     - 32
     - always
   * - ``issue``, then ``retire``
     - 16
     - always
   * - ``opclass`` of each issuing slot, lowest slot first
     - 12 each
     - one per issue bit
   * - ``stall``
     - 16
     - when ``ST`` = 1

.. list-table:: Header
   :header-rows: 1

   * - Bits
     - Name
     - Meaning
   * - [1:0]
     - ``DSIZE``
     - Delta field size: 0, 8, 16 or 32 bits for codes 0 to 3
   * - 2
     - ``TS``
     - Timestamp present
   * - 3
     - ``ST``
     - Stall reason present; 1 when ``stall`` is nonzero
   * - 4
     - ``START``
     - First record after arming
   * - 5
     - ``STOP``
     - Last traced bundle
   * - [7:6]
     - ``KIND``
     - 1 for a record. A header byte of 0 is padding to the end of the word.

A record is at most 8 + 16 + 48 + 32 + 16 + 96 + 16 = 232 bits long in a capture, within the
248 bits that the packer is built for. When capture stops, the
partial word is filled with 0 and written, so a decoder that reads a zero header skips to the
next word.

Buffer
------

The buffer holds 1,024 words of 128 bits. Stream word k after arming is written to buffer
word k mod 1,024, in order, at most two words a cycle.

Ring mode (``CTRL.STOP_WHEN_FULL`` = 0)
  The write pointer wraps from 1,023 to 0, and ``STATUS.WRAPPED`` is set at the first wrap.
  No record is lost.

Stop mode (``CTRL.STOP_WHEN_FULL`` = 1)
  A record whose last bit would fall beyond word 1,023 is dropped whole. ``DROPPED`` counts
  it, ``STATUS.FULL`` and ``IRQ_STATUS.FULL`` are set, the partial word is written, and the
  state becomes DONE. ``STATUS.FULL`` and ``DROPPED`` change in cycle 7 for a dropped bundle at
  the pins in cycle 0, and the state reads DONE from cycle 10. After a dropped record the
  sequencer goes on as in CAPTURE for the next four bundles, but neither they nor any later
  bundle is traced. A stop condition on that same bundle is not recorded, since its record is
  the one dropped. When the last word written is word 1,023, the write pointer returns to 0
  and ``STATUS.WRAPPED`` is set, as at a wrap in ring mode.

``DROPPED`` is 0 after every capture in ring mode.

Write pointer
  ``WRITE_PTR`` gives the address of the next word to be written. After capture stops it
  points just past the last word written.

Boundary table
  The table has 64 entries, one for each group of 16 words (entry g covers words 16g to
  16g + 15). When the stream first places any bit in word 16g, entry g is cleared, and
  the first record that then starts anywhere in the group sets it with the address of its
  starting word and its bit offset in that word. When a record starts in the first word of a
  group, the clear and the set happen together and the set wins. All entries are cleared
  when the sequencer arms. A group whose words hold no record start, such as one inside a
  long record sequence of a steady loop, still gets an entry from the first record that
  starts in any of its 16 words.

Decoding a stopped buffer
  If ``STATUS.WRAPPED`` is 0, decode from word 0, bit 0, up to ``WRITE_PTR``. Otherwise scan
  the entries in ring order, starting with the group that holds ``WRITE_PTR``, and start at
  the first valid entry whose word address is at or after ``WRITE_PTR`` in ring order, where
  an entry of that same group counts only if its address is not below ``WRITE_PTR``. Decode
  from there round to ``WRITE_PTR``. The records before the first timestamp are tied to
  absolute time by working back from the next timestamp with their deltas.

Readback
  A read of byte address A in the window 0x4000 to 0x7FFC returns bits [32s+31:32s] of
  buffer word A[13:4], with s = A[3:2]. Readback is allowed during capture. The data reflect
  every write up to the ``clk_core`` cycle in which the read is issued to the SRAM. A read
  of a word in the same SRAM row that is written in that cycle is issued one cycle later and
  returns the new data.

Register map
------------

All registers are 32 bits. Fields not named read as 0 and ignore writes.

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Fields
   * - 0x0000
     - ``ID``
     - RO
     - [31:16] 0x5452, [15:8] version (1 or 2, see `Revisions`_), [4:0] ``NUM_COMPARATORS``
   * - 0x0004
     - ``CTRL``
     - RW
     - [0] ``ENABLE``, [1] ``STOP_WHEN_FULL`` (a setting)
   * - 0x0008
     - ``STATUS``
     - RO
     - [1:0] sequencer state, [2] ``HALT``, the level of ``core_halt``, [3] ``FULL``,
       [4] ``WRAPPED``, [5] ``CORE_RESET``
   * - 0x000C
     - ``IRQ_STATUS``
     - RW1C
     - [0] ``TRIG``, [1] ``DONE``, [2] ``FULL``, [3] ``HALT``, [4] ``WRAP`` (version 2)
   * - 0x0010
     - ``IRQ_ENABLE``
     - RW
     - [4:0], as ``IRQ_STATUS``
   * - 0x0014
     - ``WRITE_PTR``
     - RO
     - [9:0] next word address
   * - 0x0018
     - ``DROPPED``
     - RO
     - [15:0] dropped records, stops at 0xFFFF
   * - 0x0020 to 0x002C
     - ``COND_START``, ``COND_STOP``, ``COND_HALT``, ``COND_TRIG``
     - RW setting
     - Event masks
   * - 0x0040 + 16j
     - ``CNT_EVENT``
     - RW setting
     - [4:0] event select, counter j = 0 to 3
   * - 0x0044 + 16j
     - ``CNT_LIMIT``
     - RW setting
     - [31:0]
   * - 0x0048 + 16j
     - ``CNT_COUNT``
     - RO
     - [31:0]
   * - 0x0100 + 32i
     - ``CMP_CTRL``
     - RW setting
     - [0] enable, [6:4] ``WINDOW``, comparator i
   * - 0x0104 + 32i, 0x0108 + 32i
     - ``CMP_VALUE_LO``, ``CMP_VALUE_HI``
     - RW setting
     - ``VALUE`` [31:0] and [63:32]
   * - 0x010C + 32i, 0x0110 + 32i
     - ``CMP_MASK_LO``, ``CMP_MASK_HI``
     - RW setting
     - ``MASK`` [31:0] and [63:32]
   * - 0x0400 + 4g
     - ``BOUNDARY``
     - RO
     - [31] valid, [25:16] word address, [6:0] bit offset, entry g = 0 to 63. An invalid
       entry reads 0.
   * - 0x4000 to 0x7FFC
     - buffer
     - RO
     - Readback

Every register resets to 0. ``irq`` is 1 while ``IRQ_STATUS & IRQ_ENABLE`` is nonzero. In
version 1, bit 4 of ``IRQ_STATUS`` and of ``IRQ_ENABLE`` reads as 0 and ignores writes, so
both registers have four bits there.

Responses
  * Settings (marked *setting*) change only while ``CTRL.ENABLE`` is 0 and the sequencer
    state is DISABLED. A write to a setting at any other time completes with SLVERR and
    changes nothing. A write of ``CTRL`` that changes ``STOP_WHEN_FULL`` while either
    condition fails is refused the same way, so a 64-bit value written in two halves is never
    seen torn.
  * A write of ``CTRL`` that sets ``ENABLE`` while ``STATUS.CORE_RESET`` is 1 completes with
    SLVERR and no effect.
  * A write to a read-only register or to the buffer window, or with ``s_axi_wstrb`` other
    than ``4'b1111``, completes with SLVERR and no effect.
  * An address outside the map, including comparator registers at and above
    ``NUM_COMPARATORS`` and the holes between registers, gives DECERR on read and write,
    whatever the strobes.
  * A buffer read that meets a core reset completes with SLVERR and read data 0 (see
    `Clocks and resets`_).
  * Whether a write is refused is judged on the values held just before the ``clk_cfg`` edge
    at which ``s_axi_bvalid`` rises for it.

Order of requests
  The slave serves one transaction at a time. It chooses the next transaction at the first
  ``clk_cfg`` edge at which it is idle and samples a valid, a write before a read. A request
  first sampled at a later edge waits. Write address and data may arrive in either order or
  together. The slave may hold any ready low for any number of cycles, and a response may take
  any number of cycles. A write takes effect before its response is valid, so a read that
  follows it sees the new value. A read of ``STATUS`` or ``IRQ_STATUS`` returns the value that
  the register holds in the ``clk_cfg`` cycle that ends at the edge at which ``s_axi_rvalid``
  rises for it.

Cross-trigger and interrupt outputs
  A trigger, a halt, a stop and a full buffer each give one event to the configuration
  domain. Each event is held in the first two ``clk_core`` cycles of what it reports, from the
  cycle in which ``core_trig`` or ``core_halt`` rises, in which ``STATUS.FULL`` first reads 1,
  or in which the state first reads DONE. Its ``IRQ_STATUS`` bit is set at the ``clk_cfg``
  edge that ends one of those two cycles, and ``xtrig_out`` rises at the edge that sets
  ``TRIG``. Each event happens at most once between arming and disabling.

Interrupt status
  A cause sets its bit of ``IRQ_STATUS`` at a ``clk_cfg`` edge, and the bit stays 1 until
  software clears it. A write of ``IRQ_STATUS`` clears each bit written as 1 and leaves the
  others. Like every register write, it takes effect at the ``clk_cfg`` edge at which
  ``s_axi_bvalid`` rises for it. When a cause sets a bit at the same edge at which a write
  clears it, the set wins and the bit stays 1. ``irq`` is loaded at the same edges as the
  two registers, so it rises at the edge that sets an enabled bit.

Wrap interrupt
--------------

In version 2, ``IRQ_STATUS.WRAP`` tells software that a ring capture has begun to overwrite
its oldest words, so that you can read the buffer out or stop the capture in time. It is set
only in ring mode (``CTRL.STOP_WHEN_FULL`` = 0), and it is cleared, enabled into ``irq`` and
reset like the other four bits.

The configuration domain keeps a copy of ``STATUS.WRAPPED`` to find the wrap. The copy is
loaded at every ``clk_cfg`` edge, also while either domain is in reset, and has no reset.
``WRAP`` is set at a ``clk_cfg`` edge at which ``STATUS.WRAPPED`` is 1, the copy is 0 and
``CTRL.STOP_WHEN_FULL`` is 0, which is the first ``clk_cfg`` edge that sees ``WRAPPED`` at 1
after it was 0. ``WRAPPED`` is set at a ``clk_core`` edge, so ``WRAP`` follows one or two
``clk_core`` cycles later, at the next ``clk_cfg`` edge. ``irq`` rises at that same edge when
``IRQ_ENABLE.WRAP`` is 1. A read of ``STATUS`` whose ``s_axi_rvalid`` rises at that edge is
therefore the first to return ``WRAPPED`` at 1, and a read of ``IRQ_STATUS`` returns ``WRAP``
at 1 from the next ``clk_cfg`` edge on. Only arming and a core reset clear ``WRAPPED``, so
``WRAP`` is set at most once between one arming and the next.

.. list-table:: Wrap interrupt cases (version 2)
   :header-rows: 1

   * - Case
     - Outcome
   * - First wrap of a ring capture
     - ``WRAP`` is set at the first ``clk_cfg`` edge that sees ``STATUS.WRAPPED`` at 1, and
       ``irq`` rises at that edge if ``IRQ_ENABLE.WRAP`` is 1.
   * - Later wraps of the same capture
     - Nothing is set. A ``WRAP`` that software has cleared stays 0 until a wrap after the next
       arming.
   * - Write of 1 to ``IRQ_STATUS.WRAP`` at the edge that sets it
     - The set wins. ``WRAP`` is 1 after the edge and ``irq`` rises if it is enabled.
   * - Write of 1 to ``IRQ_STATUS.WRAP`` after it was set
     - ``WRAP`` is 0 and stays 0, although ``WRAPPED`` is still 1.
   * - Refused write of ``IRQ_STATUS`` or ``IRQ_ENABLE``, for example one with
       ``s_axi_wstrb`` other than ``4'b1111``
     - SLVERR and no effect. ``WRAP`` and ``IRQ_ENABLE.WRAP`` keep their values.
   * - Stop-mode capture whose last word written is word 1,023
     - ``STATUS.WRAPPED`` is 1 and ``WRITE_PTR`` is 0, but ``WRAP`` is not set, then or after a
       later write of ``CTRL`` that clears ``STOP_WHEN_FULL``.
   * - Arming again after a wrap
     - Arming clears ``WRAPPED``, and the copy follows at the next ``clk_cfg`` edge, so the next
       wrap sets ``WRAP`` again.
   * - Core reset alone
     - ``WRAPPED`` is cleared. ``WRAP`` and ``IRQ_ENABLE.WRAP`` keep their values. The next
       wrap, after the next arming, sets ``WRAP``.
   * - Configuration reset alone
     - ``WRAP`` and ``IRQ_ENABLE.WRAP`` return to 0 and ``irq`` is 0. ``WRAPPED`` keeps its
       value. A wrap that came before the reset does not set ``WRAP`` after it, although
       ``WRAPPED`` is still 1, because the copy has loaded ``WRAPPED`` during the reset.
   * - Both resets
     - ``WRAP``, ``IRQ_ENABLE.WRAP`` and ``WRAPPED`` are 0 after the resets, and ``WRAP`` stays
       0 until a wrap after the next arming.
   * - Wrap while the configuration domain is in reset
     - Nothing is set, during the reset or after it.

Cases where requests meet
-------------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - Readback of a row written in the same cycle
     - The read is issued one cycle later and returns the new word.
   * - Two words complete in one cycle
     - Both are written in that cycle, one to each bank (consecutive words differ in bit 0).
   * - Stop and full on the same bundle
     - The record is dropped, ``FULL`` is set, the state becomes DONE, and no stop record is
       written.
   * - Start and stop on one bundle
     - That bundle is the only one traced. Its record has ``START``, ``STOP`` and a timestamp.
   * - Halt and trigger conditions on one bundle
     - Both act in the same cycle.
   * - An ``IRQ_STATUS`` bit set and cleared at the same ``clk_cfg`` edge
     - The set wins and the bit stays 1.
   * - ``ENABLE`` cleared in the same cycle as a stop condition
     - The bundle is the last traced and the state becomes DISABLED. ``IRQ_STATUS.DONE`` is
       not set, since the state never reads DONE.
   * - Setting write while enabled
     - SLVERR, no change.
   * - AXI read and write waiting together
     - The write is served first if both valids are sampled at the first edge at which the
       slave is idle. A request first sampled at a later edge waits.
   * - Core reset during a buffer read
     - The read completes with SLVERR.
   * - Both resets together
     - Each domain acts as for its own reset. The configuration domain leaves reset with
       ``ENABLE`` at 0, so the core domain stays disabled.
