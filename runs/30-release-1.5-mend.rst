30: the packer's stop mode held from arm, laid out on the five levels
=====================================================================

A reset of the configuration domain alone, of the minimum length, that stopped a stop-mode
capture 56 to 100 bits short of the end of word 1,023 let the flush pack the last record as in
ring mode: its tail went round into word 0, and ``STATUS`` read 0x10 with ``DROPPED`` 0 and
``WRITE_PTR`` 1. The reset clears ``CTRL.STOP_WHEN_FULL`` at the same ``clk_cfg`` edge as
``ENABLE``, and the last record of the flush reaches the packer three ``clk_core`` cycles later,
where it was judged on the live setting. The packer now loads the setting into a flip-flop at
``arm`` and decides accept and drop on that copy (commit 1e89fa8); the model does the same. No
other core-domain decision reads a setting after the last traced bundle. The minimum length of
``rst_cfg_n`` became 5 ``clk_cfg`` cycles, since with 4 the flush's last word moved the write
pointer after the configuration registers ran again and set ``IRQ_STATUS.WRAP`` in version 2.

The ``resets`` run's new case, on the old packer (both versions)::

    BENCH FAIL resets: configuration reset of a stop-mode capture near full: STATUS 00000010, expected 00000018 (DISABLED, FULL and WRAPPED)
    BENCH FAIL resets: ...: DROPPED: register 0018 reads 00000000, expected 00000001
    BENCH FAIL resets: ...: WRITE_PTR: register 0014 reads 00000001, expected 00000000
    BENCH FAIL resets: ...: word 0 reads 00000000000000000000070000000000, held 00044100000000100000000000635854 before the reset

On the mended packer the twelve runs passed on both versions, with 473 of 473 lines and 190 of
191 branches covered (475 lines in version 2), and every mutant draw caught 30 of 30 mutants;
the control mutants gave 20 of 20 in draws 1 and 2 and 19 of 20 in draw 3, whose survivor is
the one that ``doc/verification.rst`` explains. ``make xcheck`` passed its three cases.

Synthesis and the metal description
-----------------------------------

The mended RTL synthesizes to 21,488 cells (21,467 before); the packer has 4,004 against 4,030.
The flat mapping changed the register bank's and the AXI slave's gates too, so 15 names of
``eco/metal/description.tsv`` named other gates or none, and global route stopped on
``u_regs._0867_/X``. Each tapped net was found again by function: every net that the
description named in release 1.1's netlist was compared with the nets of the new netlist over
the same registers and ports, by a satisfiability check of the two cones, and the nets proved
equal are named now. Read data bit 4 is taken one level below the hold term, where the new
netlist still has the inverted read term, and the ``ID`` read decode is taken from the net
``_4353_``, proved equal to the nand2 and nor2 that the change built before.

The anchors that pick each spare had to follow the new layout:

.. list-table::
   :header-rows: 1

   * - Build
     - Metal table and stage
     - Result
   * - Anchors of release 1.3
     - the nearest flip-flop to ``u_regs.irq_status_q[0]`` is on a ``clk_core`` leaf
     - no table
   * - ``IRQ_STATUS[4]`` flip-flop beside its chain place
     - 21 spares in 9 clusters, terms 130 to 700 um apart; -0.144 ns at 12.02 ns, a
       ``nor2_2`` spare driving 0.230 pF at 3.87 ns slew on the way to ``u_regs.irq``
     - failed
   * - Anchors by function in this layout (kept)
     - 21 spares in 8 clusters (c012, c022, c023, c024, c025, c035, c036, c037); 50 nets changed,
       21 new, 54 rerouted, 4,503.9 um of wire added, no slew, load or antenna fault
     - +0.182 ns setup at ss, +0.047 ns hold at ff at 12.02 ns

Global route protects the drivers that the description taps, including the chain neighbours
of the spare flip-flops, so each change of the anchors laid the base and the 83.2 MHz revision
out again.

Layout builds
-------------

Flow figures at the end of each level's last stage (setup and hold at ss and ff, ns):

.. list-table::
   :header-rows: 1

   * - Build
     - Base
     - 83.2 MHz ECO
     - Metal ECO
     - Grade
     - Derivative
     - Result
   * - 1, release 1.3's flow
     - +0.345
     - +0.177, no repair
     - no table
     - +0.020
     - +0.205
     - metal anchors
   * - 2, anchors in this layout
     - +0.357
     - +0.071, no repair
     - +0.075
     - same
     - 1 track of overflow
     - sign-off: clock pin slew, see below
   * - 3, bank leaves at 200 um, no met2 reserve in the derivative
     - +0.350
     - +0.182, no repair
     - +0.182
     - same DEF
     - +0.639
     - signed off below, but the derivative's clocks
   * - 4, the derivative's register leaves without ``clkdlybuf4s50_1`` (kept)
     - as build 3
     - as build 3
     - as build 3
     - as build 3
     - +0.601
     - signed off below

The base's setup slack at ss fell from release 1.4's +1.290 ns to about +0.35 ns, on the
``core_obs`` input paths. After the power recovery on the global routes, hold at ss on the
capture band's inputs was -0.322 ns (-0.158 ns on release 1.4's netlist, rebuilt for
comparison from commit f6b8d74), and the hold repair put two ``dlygate4sd3_1`` cells on the worst
inputs, where release 1.4's build had one::

    8.125   11.149 v input external delay
    1.194   12.373 v hold7849/X (sky130_fd_sc_hd__dlygate4sd3_1)
    1.266   13.640 v input108/X (sky130_fd_sc_hd__dlygate4sd3_1)
            13.640   data arrival time     (capture band leaf at 2.238 ns)
             0.262   slack (MET)          core_obs[52] -> u_capture.obs_trigger_q[52]

The internal paths keep over 0.7 ns (``clk_core`` to ``clk_core`` +0.700 ns at route). No
constraint or flow setting was changed for this, since the targets are met and this stepping
changes the design for the mend alone.

Build 2's derivative left one track of overflow in one gcell of the register bank at the
route stage's global route (capacity 13, usage 14 at 317 to 324 um, 1,332 to 1,339 um), with
and without the metal description's protected cells; routability-driven placement changed
nothing, since the placer already runs its routability passes. With no reserve on met2, as
the base keeps only small reserves for single tracks, it routed with no overflow.

Build 2's sign-off of the base and the 83.2 MHz revision failed the clock check: 165.39 ps at
tt on the 16 clock pins of ``clk_cfg_leaf_76``, a ``clkbuf_16`` leaf of ``u_regs.g_wide[55]``
over 228 x 221 um with 0.11 pF of wire. The leaf was at the largest size already. Its LVS
failed too, because the GDS and views had been written before the last anchor change rebuilt
the base; those runs were stopped. Build 3 cuts a bank's leaves at 200 um (19 leaves were
wider), and the project's clock report gives at most 0.140 ns at a clock pin at tt.

The derivative's first sign-off on build 3 failed the clock check: 154.58 ps at tt on 18
clock pins, the worst ``u_regs.xtrig_out`` behind ``clk_cfg_leaf_20``, a ``clkdlybuf4s50_1``
leaf of two registers near the south pins that balancing took to delay them, at 0.250 ns at ss
after routing. That run was stopped. A tighter balancing bound (``clock_sink_slew`` 0.18 ns in
the derivative's settings) left the two trees' means 0.228 ns apart at ss and was not kept.
Without ``clkdlybuf4s50_1`` among the derivative's register leaf sizes, the clock report gave
at most 0.146 ns at a clock pin at tt, and the means lie within 0.017 ns at every corner; the
route stage ended at +0.601 ns.

Sign-off
--------

``make record SIGNOFF_PARALLEL=3 SIGNOFF_CORES=5``, started at 21:00 on commit 96aea11 on build
3, signed off the base, the 83.2 MHz ECO and the metal ECO side by side and then the grade, and
wrote their rows to ``runs/signoff.csv``. Its run of the derivative was stopped for build 4, so
its last step, the derivative's power breakdown, failed on the missing table. The derivative
on build 4 was then signed off alone with ``signoff run signoff/keighley_trc_compact.toml
--record -j 6`` (commit 4b9e642), as ``make compact-record`` does, and its breakdown run with
``make compact-power-breakdown``.

::

    SIGNOFF PASS keighley_trc: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS keighley_trc_eco: 30 passed; not applicable: rebuilt, levels, faults, record
    SIGNOFF PASS keighley_trc_metal_eco: 30 passed; not applicable: rebuilt, levels, faults, record
    SIGNOFF PASS keighley_trc_100mhz: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    OPEN  goals        3 of 4 items passed, 0 s
            fail power_mw: 60.706 (at most 59.54) [open: ...]
    SIGNOFF OPEN keighley_trc_compact (not signed off): 28 passed; open: goals; not applicable: frozen, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Level
     - Setup at ss, ``func`` (ns)
     - Hold at ss, ff (ns)
     - Power (mW)
     - IR drop
     - Clock pin slew at tt
     - DRC, LVS (s)
   * - ``keighley_trc``
     - +0.352 (release 1.4: +1.290)
     - +0.273, +0.051
     - 60.509 (59.539)
     - 0.072% (1.30 mV)
     - 140.2 ps
     - 2,386, 1,515
   * - ``keighley_trc_eco``
     - +0.184 (+0.899)
     - +0.273, +0.051
     - 62.120 (61.11)
     - 0.075% (1.35 mV)
     - 140.2 ps
     - 2,503, 1,548
   * - ``keighley_trc_metal_eco``
     - +0.183 (+0.901)
     - +0.273, +0.048
     - 62.127 (61.12)
     - 0.075% (1.35 mV)
     - 140.2 ps
     - 2,465, 1,586
   * - ``keighley_trc_100mhz``
     - +0.023 (+0.081)
     - +0.276, +0.051
     - 75.319 (76.386)
     - 0.089% (1.59 mV)
     - 133.9 ps
     - 2,519, 1,388
   * - ``keighley_trc_compact``
     - +0.602 (+0.562)
     - +0.283, +0.051
     - 60.706 (60.864)
     - 0.159% (2.87 mV)
     - 146.2 ps
     - 1,273, 797

Every level's bench passed on the RTL and in the gate-level runs, with 473 of 473 lines (475 in
version 2), 190 of 191 branches, 30 of 30 mutants and 20 of 20 control mutants in the default
draw, 1.0 records per cycle and a halt latency of 3 to 4 cycles. The 83.2 MHz ECO touched 0 of
28,452 instances; the metal ECO kept every cell and the 25 layers below ``mcon`` of the
83.2 MHz revision.

The base's power at the workload rose from 59.54 to 60.51 mW: the trees draw 9.99 mW
(release 1.3: 9.48 mW), with the bank leaves cut at 200 um, and the repair buffers 4.63 mW. The
derivative draws 0.197 mW more than this base: trees -0.376 mW, repair buffers +0.399 mW,
data logic +0.157 mW (``make compact-power-breakdown``).

Project checks
--------------

Run on build 3 for the base, the 83.2 MHz and metal revisions and the grade, and on build 4
for the derivative, each passed and each broken trial failed as it must: the floorplan, pin
and scan check on the placed and routed base (86 spare clusters, farthest register 91.9 um)
with its five broken floorplans, the clock report at every corner, the decap report
(1,399.99 pF), ``make xcheck``, the shift simulation through all 16 chains of the three
revisions' netlists, the ECO's instance, macro and supply checks and two trial ECO rounds, the
equivalence of the routed base and of the routed version-2 netlist (EQUIVALENT, and
NOT-EQUIVALENT on the version-1 netlist), the metal table's three broken descriptions, the
mask comparison (25 layers equal, and 14 differing on a moved cell), every digest check against
``runs/release-1.5-*.sha256`` with its broken copy, the grade's checks and comparison with the
base, and the derivative's checks and comparison (89 clusters, farthest register 92.2 um).
The floorplan check's capture flop distance now follows hold delay cells: on the derivative it
had failed on ``hold9117``, a hold cell 50 um from ``core_obs`` in front of flops within reach.

``.ci/run`` with an empty HOME on clean clones passed on commit 4b9e642 in 829 s and on commit
95ffc85, which adds the floorplan check's capture fault, in 754 s.

What failed or went unchecked
-----------------------------

- ``make release`` from a clean checkout was not run for this stepping.
- The sign-offs of build 2 were stopped, after the base's and the 83.2 MHz revision's clock
  and LVS checks had failed (above); the metal revision's run of build 2 did not finish.
- The base's setup slack fell to +0.352 ns on the ``core_obs`` inputs, and the grade's stands at
  +0.023 ns; neither was acted on, since both meet their targets.
- The comparison of the old and new netlists that found the metal description's nets again
  was a one-off script outside the repository; the proof of the routed version-2 netlist
  against the version-2 RTL checks its result.
- The derivative's power stays in ``signoff/pending``.
