22: release 1.3 build, make record on the three levels
======================================================

Release 1.3 rebuilds the three levels for the next full-layer stepping (*keighley-trc plan*,
section Release 1.3). This record is the ``make record`` run on the build of commit 03fb8e5,
which wrote every level's rows of ``runs/signoff.csv``; each level gave SIGNOFF PASS. The
synthesized netlist equals release 1.1's byte for byte (``make netlist-digest-check``, sha256
50cbd23b…), and both routed DEFs equal ``runs/release-1.3-layouts.sha256`` (sha256 06ecd2cc…;
the ECO repaired nothing, so they are the same file). The routed picture is ``22-routed.png``.

Goals
-----

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2
     - Goal
     - Release 1.3
     - Result
   * - Base power at the workload (sign-off ``power_mw``)
     - 60.862 mW
     - at most 59.0 mW
     - 59.539 mW
     - missed by 0.54 mW
   * - Tree power (tree cells by name)
     - 10.440 mW
     - at most 9.0 mW
     - 9.479 mW
     - missed by 0.48 mW
   * - Skew at ss outside the capture band, ``clk_core`` and ``clk_cfg``
     - 0.510, 0.454 ns
     - at most 0.40 ns
     - 0.448, 0.673 ns
     - missed
   * - Capture band against its clock's mean at ss
     - at the mean
     - stated, measured
     - -0.185 ns (aim 0.25 ns early)
     - measured; 0.065 ns short of the aim
   * - Mean insertion delay at ss
     - 2.643, 2.596 ns
     - at most 2.9 ns
     - 2.776, 2.719 ns
     - met
   * - The two trees' means (ss, tt, ff)
     - within 0.06 ns
     - within 0.1 ns
     - 0.056, 0.040, 0.018 ns
     - met
   * - Hold buffers
     - 514
     - at most 350
     - 481
     - missed
   * - Instances touched by the 83.2 MHz ECO
     - 0
     - at most 3%
     - 0 of 28,707
     - met

Every missed goal had at least three different builds behind it (record 21). The tree power
is bounded by the aim of the balancing, which the mean insertion delay goal holds, and by the
register clock pins' 1.745 mW; the best build reached 9.239 mW (build 19 of record 21, base
59.322 mW) with more skew. The skew of ``clk_core`` met the goal at 0.398 ns in build 12 at
0.35 mW more power, and ``clk_cfg``'s skew comes from the banks' gated leaves, which stay
``clkbuf_16`` behind a ``sdlclkp`` gate and arrive last, while the few registers on the root
net near the AXI pins arrive first. The hold buffers end mostly at the event counters, from
``clk_cfg`` bank registers through one gate, where the check between the clocks carries 0.15 ns
of uncertainty; no constraint was eased and the 0.05 ns margin stays.

Sign-off
--------

Timing at 12.5 and 25 ns (base) and 12.02 and 24.04 ns (ECO, metal ECO), TNS 0 everywhere:

.. list-table::
   :header-rows: 1

   * - Level
     - Setup at ss, func and shift (ns)
     - Hold at ss (ns)
     - Hold at ff, func and shift (ns)
     - Power (mW)
     - IR drop
     - DRC, LVS (s)
   * - ``keighley_trc``
     - +1.290, +20.215
     - +0.333
     - +0.055, +0.049
     - 59.54
     - 0.070% (1.27 mV)
     - 1,730, 991
   * - ``keighley_trc_eco``
     - +0.899, +20.215
     - +0.333
     - +0.055, +0.049
     - 61.11
     - 0.073% (1.31 mV)
     - 1,764, 1,041
   * - ``keighley_trc_metal_eco``
     - +0.901, +20.215
     - +0.333
     - +0.051, +0.050
     - 61.12
     - 0.073% (1.31 mV)
     - 1,815, 1,111

The base's setup slack is lower than release 1.2's (+2.014 ns), because the power recovery gave
the slack above its 1.1 ns floor back: 2,334 of 4,222 data cells above the floor were
downsized. Hold at ff in shift mode is +0.049 ns at sign-off against the flow's 0.05 ns margin.
The cells' area fell from 313,542 to 303,572 um2.

83.2 MHz ECO rounds
-------------------

.. list-table::
   :header-rows: 1

   * - Round
     - WNS at ss (ns)
     - TNS (ns)
     - Hold at ss, ff (ns)
     - Instances touched
   * - 1
     - +0.897
     - 0.000
     - +0.334, +0.053
     - 0 (nothing to repair)

Metal revision
--------------

The connection table was generated from ``eco/metal/description.tsv`` on this stepping's
83.2 MHz layout (78 rows). It took the same 23 spares in the same 8 clusters as release 1.2
(c021, c027, c028, c029, c037, c038, c039, c048): 6 ``and2``, 4 ``nor2``, 3 ``or2``, 3 ``mux2``,
2 ``inv``, 1 ``nand2``, 1 ``buf`` and 3 flip-flops, all on ``clk_cfg`` leaves. 62 nets were
rerouted, 54 changed and 8 moved aside, with 4,360.9 um of wire added; antennas took 6 metal
bridges on 7 nets and no diode. The metal stage's slew and load check found no pin over its
limit in either mode, and its timing at 12.02 ns was +0.898 ns setup, +0.334 and +0.051 ns
hold at ss and ff.

The first table of this stepping failed the equivalence proof of the metal revision at
``s_axi_rdata[9]``: the description named the read multiplexer's pin as ``u_axi_slave._2564_
A1``, which took the read term in release 1.1's layout, but the repairs of this stepping put that
term on ``A3`` and another net on ``A1``. The generator had checked every net and spare but not
which pin of an existing gate a row names. A gate's pin is now named by the synthesized net
that it takes (``=u_axi_slave._0793_``), and a row that names a gate's pin by its name fails.
With that, the proof gives EQUIVALENT, and ``make metal-table-broken`` fails on three broken
descriptions.

Checks beside sign-off
----------------------

* ``make netlist-digest-check`` passes, and ``netlist-digest-broken`` fails on the netlist with
  one ``nand2_1`` made ``nand2_2``.
* ``make layout-digest-check`` passes on both DEFs; ``layout-digest-broken`` and
  ``metal-digest-broken`` fail on the DEF with one cell moved by one site.
* ``make equivalence-metal``: EQUIVALENT; ``equivalence-metal-broken``: NOT-EQUIVALENT on the
  version-1 netlist (in about a minute with four cores; pinned to one core it had not decided
  after 45 minutes of its 60-minute budget).
* Mask comparison of the metal GDS against the 83.2 MHz GDS below ``mcon``: 25 layers the same;
  with one cell moved, 14 differ.
* ``make power-breakdown`` on the base's sign-off folder gives the release 1.3 column of record
  20, and ``power-breakdown-broken`` fails on the table without the ``u_buffer`` rows.

Weaknesses of the table generator, listed and not mended: it follows a net's source through
every buffer and inverter to the first logic driver, with the parity of the inversions, so two
nets from the same driver with the same parity are not told apart; each spare's anchor register
was chosen for its place; a cluster is ranked by the Manhattan distance from the register to
the cluster's centroid; and the renaming of nets between steppings was tried on this stepping
and on a DEF with renamed nets, not on a third layout.
