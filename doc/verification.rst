keighley-trc verification
=========================

The self-checking testbench (``tb/keighley_trc_tb.sv``) drives ``keighley_trc`` through its
ports alone and checks it against the reference model (``model/trc_model.sv``), which was
written from *keighley-trc interface* before the RTL. The sign-off command runs each of its
twelve runs on the RTL, on the synthesized netlist and on the routed netlist, measures line
and branch coverage, and plants mutants. ``make test`` runs these checks on the RTL.

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - What it checks
   * - ``workload``
     - 260,000 cycles of full-rate trace in ring mode, about 156 wraps. Every word of the final
       buffer and about 3,000 words read during capture are compared with the model, and the
       buffer is decoded from the first valid boundary entry. Prints
       ``FIGURE records_per_cycle``. Its activity gives the power figure.
   * - ``halts``
     - Halts through each comparator, each counter on every event source and ``xtrig_in``,
       each printing ``FIGURE halt_latency_cycles``. A sweep drives, for every comparator,
       window and VALUE and MASK bit, a single-bit near miss and an unmasked difference.
   * - ``stop_full``
     - Stop-when-full, with and without a stop condition on the dropped bundle, and a drop in
       the last buffer word.
   * - ``ring_stop``
     - A wrapped stop far from a 4,096-cycle boundary, ending with a 300-cycle quiet run,
       decoded to absolute cycles.
   * - ``readback``
     - Reads swept across the cycle in which their word is written.
   * - ``settings``
     - Every setting refused with SLVERR while enabled, and a 64-bit value written in halves
       during capture never matching torn.
   * - ``events``
     - ``xtrig_out``, ``core_trig`` and each interrupt bit once per arming, write-one-to-clear
       and masking.
   * - ``resets``
     - Each reset alone in mid-traffic, an access in the first ``clk_cfg`` cycle after each,
       and the edge at which each reset acts.
   * - ``reset_sweep``
     - Minimum-length resets, alone and together, at every cycle of a buffer read and of an
       event between the clocks.
   * - ``steady_loop``
     - The 8, 8 and 4-slot start and the ten-bundle loop, with the boundary table compared
       entry by entry.
   * - ``axi``
     - Field masks, DECERR and SLVERR cases, partial strobes, a write and a read waiting
       together, random handshake order and held responses.
   * - ``records``
     - Start and stop on one bundle, idle and stall folding, 4,096-cycle timestamps, 8 and
       16-bit deltas at their boundaries, a stop that ends on a word boundary.

Beside the bench, ``make xcheck`` runs a four-state reset simulation of the RTL in which no
control output may be unknown, and ``make scan-shift`` shifts a pattern through every chain
of the routed netlist.

Known weaknesses
----------------

These were found by the mutant check's other draws and by reading the bench. Each is left
open because no test at the ports can reach it under what the specification fixes.

* The one-cycle hold of a readback that meets a write to the same row (``trc_buffer``) can
  be removed without a failing run. The specification fixes neither the delay from a bundle
  to its SRAM write nor the delay from the read handshake to the SRAM read, so the bench
  accepts the old or the new word with one clean switch point (draw 2, mutant 27; draw 3,
  mutant 95).
* A one-cycle later clear of ``core_halt``, the trigger flag and the counters when capture is
  disabled is not seen, because the cycle in which the sequencer sees ``ENABLE`` is not
  visible at the pins (draw 2, mutant 100; draw 3, mutant 5).
* A lost reset of the halt flag in ``trc_sequencer`` is not seen, because every legal core
  reset also disables the sequencer, which clears it (draw 3, mutant 99).
* The workload run compares the final buffer and a sample of the words written during
  capture, not every word, because an AXI read takes about 24 core cycles.
* The ``readback`` run assumes a fixed delay from the read handshake to the SRAM read, and
  the reset runs bound each AXI access to 2,000 cycles, which the specification does not.

The default draw catches 30 of 30 mutants and 20 of 20 control mutants, and the bench
covers 100% of the RTL's lines and 99.5% of its branches (run 03). The branch not reached is
the scan-mode bypass of ``trc_reset_sync``, which the scan shift simulation exercises on the
netlist.
