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
       each printing ``FIGURE halt_latency_cycles``. The exact cycle in which a write of
       ``CTRL`` reaches ``core_halt`` and ``core_trig``, and a write of ``ENABLE`` = 0 swept
       one cycle a step across the end of a capture that a stop condition ended. A sweep
       drives, for every comparator, window and VALUE and MASK bit, a single-bit near miss and
       an unmasked difference.
   * - ``stop_full``
     - Stop-when-full, with and without a stop condition on the dropped bundle, and a drop in
       the last buffer word.
   * - ``ring_stop``
     - A wrapped stop far from a 4,096-cycle boundary, ending with a 300-cycle quiet run,
       decoded to absolute cycles.
   * - ``readback``
     - Reads swept across the cycle in which their word is written. A read issued to the
       SRAM in the cycle that writes its row gets a word from the SRAM model that fails the
       data check.
   * - ``settings``
     - Every setting refused with SLVERR while enabled, and a 64-bit value written in halves
       during capture never matching torn.
   * - ``events``
     - ``xtrig_out``, ``core_trig`` and each interrupt bit once per arming, write-one-to-clear
       and masking.
   * - ``resets``
     - Each reset alone in mid-traffic, an access in the first ``clk_cfg`` cycle after each,
       a minimum-length core reset while ``core_halt`` is 1 at both ``clk_cfg`` phases, and
       the edge at which each reset acts. A minimum-length configuration reset stops a
       stop-mode capture whose last record does not fit, and ``STATUS``, ``DROPPED``,
       ``WRITE_PTR`` and word 0 must show that record dropped whole.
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

In every run, a capture that a write of ``ENABLE`` = 0 ends must end with the bundle that
*keighley-trc interface*, section Sequencer (ENABLE latency), names for the edge at which
BVALID rose, and after such a write in ARMED ``core_halt`` must fall exactly two cycles after
that edge.

A minimum-length reset holds ``rst_core_n`` low for 8 ``clk_core`` cycles and ``rst_cfg_n``
for 5 ``clk_cfg`` cycles, in the bench and in the four-state reset simulation. Like the
packer, the model decides accept and drop on the ``STOP_WHEN_FULL`` that the capture was armed
with, so a configuration reset that clears the setting during the flush changes nothing.

Beside the bench, ``make xcheck`` runs a four-state reset simulation of the RTL in which no
control output may be unknown, and ``make scan-shift`` shifts a pattern through every chain
of the routed netlist.

SRAM model
----------

The bench, the gate-level runs of the sign-off command, the four-state reset simulation and
the scan shift simulation use the project's model of the SRAM macro
(``model/sky130_sram_2kbyte_1rw1r_32x512_8.v``) in place of the kit's. Its timing is that of
the kit's model: each port registers its inputs at the rising edge of its clock, its output
turns unknown 1 ns later, and the write and the read act at the falling edge, with the read
data 3 ns after it. The kit's model returns a defined word, and prints a warning, when port 1
reads the address that port 0 writes at the same rising edge. That read is undefined in the
macro, so the project's model returns an unknown word on ``dout1`` instead. A two-state
simulator has no X, so there the model returns the complement of the old word, with bit 0
inverted when the new word equals that complement. The word then differs from both the old
and the new data, and a read that races a write fails any data check.

Version 2
---------

The third revision's bench is ``tb/keighley_trc_tb.sv`` with ``eco/metal/bench.patch``, and its
model ``model/trc_model.sv`` with ``eco/metal/model.patch``. ``make metal-sources`` applies both,
with the RTL patch, to copies under ``build/metal_eco/src``, and ``design_metal_eco.json`` names
the copies. The patched bench keeps the twelve runs and every check above, and adds these to
existing runs:

.. list-table::
   :header-rows: 1

   * - Check
     - Run
   * - ``ID.VERSION`` reads 2
     - every run at power-on, ``axi``
   * - ``IRQ_ENABLE[4]`` reads back, and refused writes of ``IRQ_STATUS`` and ``IRQ_ENABLE``
       with partial strobes change nothing
     - ``axi``
   * - ``WRAP`` is set at the first ``clk_cfg`` edge that sees ``STATUS.WRAPPED`` at 1, by
       single reads swept over repeated identical captures
     - ``events``
   * - A clear swept from two ``clk_cfg`` cycles before to two after the set edge: the set wins
     - ``events``
   * - Later wraps set nothing, and ``IRQ_ENABLE.WRAP`` masks ``irq``
     - ``events``, ``axi``
   * - A stop-when-full capture whose last word is word 1,023: ``WRAPPED`` 1, ``WRITE_PTR`` 0,
       no ``WRAP``, also after ``STOP_WHEN_FULL`` is cleared
     - ``stop_full``
   * - Arming again after a wrap sets ``WRAP`` at the next wrap
     - ``events``, ``resets``
   * - A core reset alone keeps ``WRAP`` and clears ``WRAPPED``
     - ``resets``
   * - A configuration reset alone after a wrapped ring capture: no new ``WRAP``, and ``irq``
       stays 0 with ``WRAP`` enabled, from the first ``clk_cfg`` cycle after the reset
     - ``resets``
   * - Both resets, then a new wrap
     - ``resets``
   * - A wrap at each of the third to seventh ``clk_cfg`` edges of a configuration reset of the
       minimum length: ``WRAP`` 0 and ``irq`` 0 during and after the reset, and the next
       arming sets ``WRAP`` again
     - ``resets``

Every check of ``IRQ_STATUS`` takes ``WRAP`` from the model, and the new checks compare the
model, the block and the outcome that the specification gives. The bench was also run on
stand-in versions of the register bank with six faults (the copy of ``WRAPPED`` given a
reset, ``WRAP`` set on the level of ``WRAPPED``, ``STOP_WHEN_FULL`` ignored, the clear winning
over the set, ``IRQ_ENABLE[4]`` unconnected, ``WRAP`` one edge late), and the runs meant for
each fault failed on it. The wrap during a configuration reset was run on three more stand-ins:
with the reset term of ``WRAP`` removed, the ``resets`` run failed; with the copy of
``WRAPPED`` frozen during the reset, and with the set winning over the reset, only the new
check failed.

Weaknesses of the version-2 bench:

* The model sets ``WRAP`` a few cycles before the block does, so the bench lets the model
  follow clears only where no wrap is near, and orders the clear itself in the sweep.
* The exact-edge check rests on identical captures wrapping at the same edge, which the bench
  checks, and on the read timing that the specification gives for ``STATUS`` and
  ``IRQ_STATUS``.
* The check at the seventh edge of a minimum-length configuration reset rests on the
  pipeline's timing: the last record or the flush sets ``WRAPPED`` in cycle 6 or 7, and both
  are seen at that edge. The bench checks only that the last traced bundle completes word
  1,023 and that ``WRAP`` and ``irq`` stay 0.

Known weaknesses
----------------

These were found by the mutant check's draws and by reading the bench. Each is left open
because no test at the ports can reach it under what the specification fixes.

* A lost reset of the halt flag in ``trc_sequencer`` cannot be seen at any port (draw 3,
  control mutant 99). A core reset alone clears ``CTRL.ENABLE`` well before the core domain
  leaves reset, and the disabled sequencer then clears the flag. The table follows a
  minimum-length core reset that starts while ``core_halt`` is 1. Edge 1 is the first
  ``clk_core`` edge that samples ``rst_core_n`` low, and edges 9 and 10 sample it high again.
  The case was traced in a simulation of the RTL with the flag's reset removed, at both
  ``clk_cfg`` phases.

  .. list-table::
     :header-rows: 1

     * - Edge
       - Core domain
     * - 2
       - The synchronizer output falls and the domain is in reset.
     * - 3
       - The state, ``core_halt`` and the halt event take their reset values, and
         ``STATUS.CORE_RESET`` is set. Without its reset the halt flag stays 1, because
         ``ENABLE`` is still 1.
     * - 4 or 5
       - The first ``clk_cfg`` edge after edge 3 clears ``CTRL.ENABLE``.
     * - 5 or 6
       - The sequencer sees ``ENABLE`` = 0 and clears the halt flag.
     * - 10
       - The domain leaves reset, and ``core_halt`` takes the flag, which is 0, at edge 11.

  From edge 3 to edge 10, ``core_halt``, ``STATUS.HALT`` and the halt event are held at 0 by
  their own resets, so the flag never reaches a port. Only a core reset that ends before the
  flag clears would show it, and a reset below its minimum length has no defined effect.
  ``ENABLE`` cannot stay 1 through a core reset either, because the configuration domain
  clears it, refuses a write that sets it, and clears it on its own reset. The ``resets`` run
  checks this case at both ``clk_cfg`` phases.
* The disable sweep of the ``halts`` run takes the length of the flush after the last traced
  bundle from the first step that sets ``IRQ_STATUS.DONE``, and does not hold it to the
  specification's cycle 9 on its own.
* In the ``resets`` case of a configuration reset that stops a stop-mode capture, the last
  traced bundle's record is the one dropped, so the bench cannot see which bundle it was. The
  case takes it from the reset timing of the specification. Over the seeds run, the stream
  stood 76 to 100 bits short of the end of word 1,023 when the quiet run began; the shortest
  gap that the case allows, 56 bits, never came up.
* The other configuration-reset cases clear the model's settings after the flush, not at the
  edge at which the RTL clears them. None of them puts a halt or trigger condition on the last
  traced bundle, so a difference there would not show.
* The workload run compares the final buffer and a sample of the words written during
  capture, not every word, because an AXI read takes about 24 core cycles.
* The ``readback`` run assumes a fixed delay from the read handshake to the SRAM read, and
  the reset runs bound each AXI access to 2,000 cycles, which the specification does not.

Results
-------

``make test`` on commit bf6f098 at 2026-12-27 passed lock, design, bench, coverage and
mutants on both versions (the lock check in a worktree without the locked limits beside it
reported N/A there; the sign-off runs of record 30 passed it). The bench covers 100% of the
RTL's lines (473 of 473, 475 in version 2) and 99.5% of its branches (190 of 191). The branch
not reached is the scan-mode bypass of ``trc_reset_sync``, which the scan shift simulation
exercises on the netlist.

The mutant check was run for each draw with ``signoff run ... --only mutants``, the default
draw as part of ``make test`` and the others with ``--seed 2`` and ``--seed 3``, on both
versions. A mutant that a proof shows equivalent, or that sign-off sets aside because it
changes only a RAM's idle pins or scan mode, is replaced by another. Version 2 gave the same
counts in each draw.

.. list-table::
   :header-rows: 1

   * - Draw
     - Mutants caught
     - Control mutants caught
     - Survivors
   * - default
     - 30 of 30
     - 20 of 20
     - none
   * - 2
     - 30 of 30
     - 20 of 20 (2 proved equivalent)
     - none
   * - 3
     - 30 of 30 (2 proved equivalent, 2 set aside)
     - 19 of 20 (1 set aside)
     - control mutant 99, the lost reset of the halt flag (above)

The default draw's control mutant 95, which changes the condition under which the packer
loads its copy of ``STOP_WHEN_FULL``, is caught by the ``resets`` run.

With the kit's SRAM model and an earlier bench, draw 2 caught 29 of 30 and 19 of 20
(mutants 27 and 100 survived), and draw 3 caught 29 of 30 and 18 of 20 (mutants 5, 95 and 99
survived). Mutants 27 and 95, which remove or invert the hold of a readback that meets a
write to the same row, now fail the ``readback`` run on the SRAM model's unknown word.
Mutants 100 and 5, which clear ``core_halt`` one cycle late when a capture ends, now fail the
disable sweep of the ``halts`` run.

Each level's last sign-off (records 30 and 31) ran the gate-level runs (``gatesim``) on its
synthesized and routed netlists and passed them. ``make xcheck`` passed its three cases, and
``make scan-shift`` passed all 16 chains on the routed netlists of the base, the 83.2 MHz
revision and the metal revision (runs/, record 31).
