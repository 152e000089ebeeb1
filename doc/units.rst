keighley-trc units
==================

The block is one flat level, ``keighley_trc``, built from the units below. Each unit is one
module in ``rtl/``. Names ending in ``_q`` are flip-flop outputs.

.. list-table::
   :header-rows: 1

   * - Module
     - Domain
     - Function
   * - ``keighley_trc``
     - both
     - Top level: instances and wiring only
   * - ``trc_reset_sync``
     - each
     - Two-flop synchronous reset synchronizer; in scan mode the pin is passed through
   * - ``trc_clock_gate``
     - each
     - Wrapper of ``sky130_fd_sc_hd__sdlclkp_4``; the test enable is ``scan_en``
   * - ``trc_capture``
     - core
     - Two registered copies of ``core_obs``: one for the trigger, one for the encoder
   * - ``trc_comparator``
     - core
     - One masked comparator with its hit register
   * - ``trc_event_counter``
     - core
     - One 32-bit event counter with its *reached* output
   * - ``trc_sequencer``
     - core
     - Four-state sequencer, halt and trigger flops, trace flags, events to ``clk_cfg``
   * - ``trc_encoder``
     - core
     - Cycle counter, folding, delta and timestamp, record assembly
   * - ``trc_packer``
     - core
     - Fill pointer, record shifter, partial word, even and odd word lanes
   * - ``trc_buffer``
     - core
     - Write steering, the eight ``trc_sram``, boundary table, readback port
   * - ``trc_sram``
     - core
     - Wrapper of one ``sky130_sram_2kbyte_1rw1r_32x512_8``
   * - ``trc_axi_slave``
     - cfg
     - AXI4-Lite handshakes and responses, one transaction at a time
   * - ``trc_regs``
     - cfg
     - Register banks, status, interrupt, ``xtrig_in`` and ``xtrig_out`` flops, readback
       handshake

Pipeline
--------

A bundle at the pins in cycle 0 moves as follows.

.. list-table::
   :header-rows: 1

   * - Register loaded at the end of cycle
     - Unit
     - Content
   * - 0
     - ``trc_capture``
     - ``obs_trigger_q``, ``obs_encoder_q``
   * - 1
     - ``trc_comparator``, ``trc_sequencer``
     - hit registers; bundle summary (any issue, any stall)
   * - 2
     - ``trc_event_counter``, ``trc_sequencer``
     - counts, state, trace flags of the bundle
   * - 3
     - ``trc_sequencer``, ``trc_encoder``
     - ``core_halt``, ``core_trig``; the encoder's first stage with the bundle and its flags

The encoder delays the bundle by two cycles inside itself (cycles 1 and 2), so that the
bundle and the sequencer's flags for it meet in cycle 3.

Signals between units
---------------------

.. list-table::
   :header-rows: 1

   * - Signal
     - From
     - To
     - Meaning
   * - ``obs_trigger_q[159:0]``
     - capture
     - comparators, sequencer
     - Bundle in cycle 1
   * - ``obs_encoder_q[159:0]``
     - capture
     - encoder
     - Bundle in cycle 1
   * - ``hit[11:0]``
     - comparators
     - sequencer, counters
     - Hits of the bundle in cycle 2 (0 above ``NUM_COMPARATORS``)
   * - ``trace_valid``
     - sequencer
     - encoder
     - Registered in cycle 3: the bundle that left cycle 2 is traced
   * - ``trace_first``, ``trace_last``
     - sequencer
     - encoder
     - Registered with ``trace_valid``: first traced after arming, last traced
   * - ``arm``
     - sequencer
     - encoder, packer, buffer
     - One-cycle pulse when the state goes DISABLED to ARMED; clears pointers and table, and
       loads the packer's copy of ``stop_when_full``
   * - ``pack_full``
     - packer
     - sequencer
     - One-cycle pulse: a record was dropped in stop mode
   * - ``pack_done``
     - packer
     - sequencer
     - One-cycle pulse, once for each capture: the partial word has been written after the
       record marked last, or after a drop in stop mode. Records that arrive after it are
       discarded until the next ``arm``. The sequencer shows DONE or DISABLED only after it.
   * - ``record[247:0]``, ``record_length[7:0]``, ``record_valid``, ``record_last``
     - encoder
     - packer
     - One record a cycle, bit 0 first
   * - ``ev_trig``, ``ev_done``, ``ev_full``, ``ev_halt``
     - sequencer
     - regs
     - Events, each held for exactly two ``clk_core`` cycles
   * - ``xtrig_pulse``
     - regs
     - sequencer, counters
     - ``clk_cfg`` domain: 1 for the one ``clk_cfg`` cycle after a rising edge of ``xtrig_in``
       was sampled; the sequencer turns it into a one-cycle core event
   * - ``cfg_*``
     - regs
     - core units
     - Settings (comparators, counters, conditions, ``enable``, ``stop_when_full``)
   * - ``read_request``, ``read_address[11:0]``
     - regs
     - buffer
     - Readback request (level) and word address with slice
   * - ``read_acknowledge``, ``read_data[31:0]``
     - buffer
     - regs
     - Four-phase handshake: acknowledge rises with the data, falls after the request falls
   * - ``boundary_index[5:0]``, ``boundary_entry[31:0]``
     - regs, buffer
     - buffer, regs
     - Combinational read of one boundary entry
   * - ``status_*``
     - core units
     - regs
     - State, halt, full, wrapped, write pointer, dropped count, counts
   * - ``core_in_reset``
     - core reset synchronizer
     - regs
     - The core domain is in reset

Every unit has ``clk`` and a synchronous active-low ``rst_n`` from its domain's
``trc_reset_sync``. ``trc_clock_gate`` has the ports ``clk``, ``enable``, ``test_enable`` and
``gated_clk``.

Every signal between the domains leaves a flip-flop, or a register bank behind a mux, and
is timed as a single-cycle path at the ``clk_core`` edge that meets the next ``clk_cfg``
edge. The four-phase readback handshake and the two-cycle events need no knowledge of the
clocks' phase.
